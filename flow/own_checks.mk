# Own checks of the targets that signoff doesn't measure, and their self-tests

CHECKS ?= build/checks
CHECK_CHAN_ODB ?= $(firstword $(wildcard build/ctt_chan/6_final.odb) build/ctt_chan/3_place.odb)
CHECK_TOP_ODB ?= $(firstword $(wildcard build/ctt_top/6_final.odb) build/ctt_top/3_place.odb)
CHECK_CHAN_FLOORPLAN ?= build/ctt_chan/2_scan.odb
CHECK_CORNER ?= slow
own_openroad = openroad -no_init -exit -threads 3

.PHONY: own-checks own-checks-selftest idle-power scan-shift cell-share floorplan-figures
.PHONY: idle-power-selftest scan-shift-selftest cell-share-selftest floorplan-figures-selftest

own-checks: idle-power scan-shift cell-share floorplan-figures

own-checks-selftest: idle-power-selftest scan-shift-selftest cell-share-selftest floorplan-figures-selftest

idle-power:
	POWER_OUT=$(CHECKS)/idle-power CORNER=$(CHECK_CORNER) bash scripts/idle_power.sh $(CHECK_CHAN_ODB) $(CHECK_TOP_ODB)

scan-shift:
	SCAN_OUT=$(CHECKS)/scan-shift bash scripts/scan_shift.sh $(CHECK_CHAN_ODB) $(CHECK_TOP_ODB)

cell-share:
	OUT=$(CHECKS)/cell-share CHAN_ODB=$(CHECK_CHAN_ODB) TOP_ODB=$(CHECK_TOP_ODB) $(own_openroad) scripts/cell_share.tcl

floorplan-figures:
	OUT=$(CHECKS)/floorplan-figures CHAN_FLOORPLAN=$(CHECK_CHAN_FLOORPLAN) CHAN_ODB=$(CHECK_CHAN_ODB) \
	  TOP_ODB=$(CHECK_TOP_ODB) $(own_openroad) scripts/floorplan_figures.tcl

# Each self-test gives its check a bad input, and passes when the check fails it
# The workload run given as the idle one
idle-power-selftest:
	@mkdir -p $(CHECKS)
	@if POWER_OUT=$(CHECKS)/idle-power-selftest IDLE_TEST=workload CORNER=$(CHECK_CORNER) \
	    bash scripts/idle_power.sh $(CHECK_CHAN_ODB) $(CHECK_TOP_ODB) > $(CHECKS)/idle-power-selftest.log 2>&1; then \
	  echo "idle-power passed the workload run as idle"; exit 1; fi
	@grep "of the workload's" $(CHECKS)/idle-power-selftest/summary.txt
	@grep -x "idle-power: FAIL" $(CHECKS)/idle-power-selftest/summary.txt
	@echo "idle-power failed the workload run as idle, as it must"

# A chain whose last flop has its scan enable tied low
scan-shift-selftest:
	@mkdir -p $(CHECKS)
	@if SCAN_OUT=$(CHECKS)/scan-shift-selftest bash scripts/scan_shift.sh tests/cases/scan_shift_enable/ctt_chan.def \
	    > $(CHECKS)/scan-shift-selftest.log 2>&1; then \
	  echo "scan-shift passed a chain with a flop out of shift"; exit 1; fi
	@grep "FAIL" $(CHECKS)/scan-shift-selftest/summary.txt
	@echo "scan-shift failed the chain with a flop out of shift, as it must"

# Three of five cells SLVT
cell-share-selftest:
	@mkdir -p $(CHECKS)
	@if OUT=$(CHECKS)/cell-share-selftest CHAN_ODB=tests/cases/cell_share_slvt/ctt_chan.def \
	    $(own_openroad) scripts/cell_share.tcl > $(CHECKS)/cell-share-selftest.log 2>&1; then \
	  echo "cell-share passed 60% SLVT"; exit 1; fi
	@grep "FAIL" $(CHECKS)/cell-share-selftest/summary.txt
	@echo "cell-share failed 60% SLVT, as it must"

# Partitions 14 um apart, and a floorplan far below its utilization
floorplan-figures-selftest:
	@mkdir -p $(CHECKS)
	@if OUT=$(CHECKS)/floorplan-figures-selftest EXTRA_LEF=tests/cases/floorplan_wide_channel/ctt_chan.lef \
	    CHAN_FLOORPLAN=tests/cases/floorplan_wide_channel/ctt_chan.def TOP_ODB=tests/cases/floorplan_wide_channel/ctt_top.def \
	    $(own_openroad) scripts/floorplan_figures.tcl > $(CHECKS)/floorplan-figures-selftest.log 2>&1; then \
	  echo "floorplan-figures passed 14 um channels"; exit 1; fi
	@grep "FAIL" $(CHECKS)/floorplan-figures-selftest/summary.txt
	@echo "floorplan-figures failed the wide channels and the empty floorplan, as it must"
