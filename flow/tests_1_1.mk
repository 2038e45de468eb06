# Release 1.1: saturation of EXPIRY_COUNT_N on ctt_regs alone, and its self-test.
# The block's bench would need 65,535 expiries of one host for it, about
# 467,000 clk_root cycles, so the counter is started near its limit here.

.PHONY: expiry-saturation expiry-saturation-selftest expiry-saturation-build

SATURATION_OUT ?= build/1.1/expiry_saturation
saturation_sim = $(SATURATION_OUT)/obj/ctt_regs_saturation_tb

expiry-saturation-build:
	flow/scripts/release_sources.sh build/1.1 eco/1.1/rtl.patch eco/1.1/tb.patch
	@mkdir -p $(SATURATION_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(SATURATION_OUT)/obj --top-module ctt_regs_saturation_tb -o ctt_regs_saturation_tb \
	  build/1.1/rtl/ctt_pkg.sv build/1.1/rtl/ctt_regs.sv build/1.1/tb/ctt_regs_saturation_tb.sv \
	  > $(SATURATION_OUT)/build.log 2>&1 || { tail -20 $(SATURATION_OUT)/build.log; exit 1; }

expiry-saturation: expiry-saturation-build
	@$(saturation_sim) > $(SATURATION_OUT)/run.log 2>&1 || { grep "FAIL" $(SATURATION_OUT)/run.log; exit 1; }
	@grep "^EXPIRY SATURATION PASS" $(SATURATION_OUT)/run.log

# The counts expected to stop at 0xFFFE: the run must fail on its checks
expiry-saturation-selftest: expiry-saturation-build
	@if $(saturation_sim) +limit=65534 > $(SATURATION_OUT)/selftest.log 2>&1; then \
	  echo "expiry-saturation passed counts that stop at 0xFFFF against a limit of 0xFFFE"; exit 1; fi
	@grep -m 3 "^EXPIRY SATURATION FAIL at" $(SATURATION_OUT)/selftest.log
	@echo "expiry-saturation failed against a limit of 0xFFFE, as it must"
