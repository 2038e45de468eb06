# ctt_chan: synthesis with OpenROAD-flow-scripts, then the stages in
# flow/ctt_chan. A stage reruns when the content of one of its inputs
# changes (flow/scripts/signature.sh), not when a date does.

CORES ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow
CHAN_BUILD ?= build/ctt_chan

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin; the others are placed only by the scan and clock scripts.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  OPENROAD_EXE=$(shell command -v $(OPENROAD)) YOSYS_EXE=$(shell command -v $(YOSYS)) \
  NUM_CORES=$(CORES) "DONT_USE_CELLS=$(SYNTH_DONT_USE)"
SIGNATURE = flow/scripts/signature.sh

# Runs a step with its log in LOGS and prints its time: $(call timed,LOGS,NAME,COMMAND)
define timed
@mkdir -p $(1); start=$$(date +%s); echo "== $(2)"; \
	if $(3) > $(1)/$(2).log 2>&1; then \
	  echo "== $(2): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(1)/$(2).log; echo "== $(2) failed after $$(( $$(date +%s) - start )) s, see $(1)/$(2).log"; exit 1; \
	fi
endef

.PHONY: FORCE
FORCE:

# ctt_chan synthesis
chan_config = flow/ctt_chan/config.mk
chan_rtl := $(shell $(MAKE) --no-print-directory -s -f $(chan_config) -f flow/scripts/print.mk print-VERILOG_FILES)
chan_orfs = $(ORFS) DESIGN_CONFIG=$(abspath $(chan_config)) WORK_HOME=$(abspath $(CHAN_BUILD)/orfs)
chan_orfs_results = $(CHAN_BUILD)/orfs/results/asap7/ctt_chan/base

$(CHAN_BUILD)/synth.sig: FORCE
	@$(SIGNATURE) $@ $(chan_config) flow/ctt_chan/synth_names.tcl constraints/ctt_chan.func.sdc $(chan_rtl) \
	  -- $(SYNTH_DONT_USE)

$(CHAN_BUILD)/synth.v: $(CHAN_BUILD)/synth.sig
	$(call timed,$(CHAN_BUILD)/logs,synth,$(chan_orfs) clean_synth synth)
	@mkdir -p $(CHAN_BUILD)/reports
	cp $(CHAN_BUILD)/orfs/reports/asap7/ctt_chan/base/synth_stat.txt $(CHAN_BUILD)/reports/synth_stat.txt
	cp $(chan_orfs_results)/1_2_yosys.v $@

# ctt_chan stages: $(call chan_stage,NAME,SCRIPT,INPUT,MORE_INPUTS)
chan_common = flow/ctt_chan/settings.tcl flow/scripts/libraries.tcl flow/scripts/stage.tcl \
  constraints/ctt_chan.func.sdc
chan_openroad = CHAN_BUILD=$(CHAN_BUILD) CORES=$(CORES) $(OPENROAD) -exit -no_init -threads $(CORES)

define chan_stage
$(CHAN_BUILD)/$(1).sig: $(3) FORCE
	@$(SIGNATURE) $$@ $(3) flow/ctt_chan/$(2).tcl $(chan_common) $(4)

$(CHAN_BUILD)/$(1).odb: $(CHAN_BUILD)/$(1).sig
	$$(call timed,$(CHAN_BUILD)/logs,$(1),$(chan_openroad) flow/ctt_chan/$(2).tcl)
endef

$(eval $(call chan_stage,2_floorplan,floorplan,$(CHAN_BUILD)/synth.v))
$(eval $(call chan_stage,2_scan,scan_swap,$(CHAN_BUILD)/2_floorplan.odb,flow/scripts/scan.tcl))
$(eval $(call chan_stage,2_pdn,pdn,$(CHAN_BUILD)/2_scan.odb))
$(eval $(call chan_stage,3_gpl,global_place,$(CHAN_BUILD)/2_pdn.odb))
$(eval $(call chan_stage,3_scan,scan_stitch,$(CHAN_BUILD)/3_gpl.odb,flow/scripts/scan.tcl))
$(eval $(call chan_stage,3_place,place,$(CHAN_BUILD)/3_scan.odb))
$(eval $(call chan_stage,4_cts,cts,$(CHAN_BUILD)/3_place.odb,flow/scripts/clock_balance.tcl))
$(eval $(call chan_stage,4_hold,hold,$(CHAN_BUILD)/4_cts.odb))
$(eval $(call chan_stage,5_grt,global_route,$(CHAN_BUILD)/4_hold.odb))
$(eval $(call chan_stage,5_route,route,$(CHAN_BUILD)/5_grt.odb))
$(CHAN_BUILD)/5_eco_hold.sig: $(CHAN_BUILD)/5_route.odb FORCE
	@$(SIGNATURE) $@ $(CHAN_BUILD)/5_route.odb flow/ctt_chan/eco_hold_list.tcl flow/scripts/extraction.tcl $(chan_common)

$(CHAN_BUILD)/5_eco_hold.txt: $(CHAN_BUILD)/5_eco_hold.sig
	$(call timed,$(CHAN_BUILD)/logs,5_eco_hold,$(chan_openroad) flow/ctt_chan/eco_hold_list.tcl)

$(CHAN_BUILD)/5_eco.sig: $(CHAN_BUILD)/5_eco_hold.txt
$(eval $(call chan_stage,5_eco,eco,$(CHAN_BUILD)/5_route.odb,$(CHAN_BUILD)/5_eco_hold.txt flow/scripts/eco_route.tcl))
$(eval $(call chan_stage,5_eco2,eco_timing,$(CHAN_BUILD)/5_eco.odb,flow/ctt_chan/eco_hold_list.tcl flow/scripts/extraction.tcl flow/scripts/eco_route.tcl))
$(eval $(call chan_stage,6_final,final,$(CHAN_BUILD)/5_eco2.odb,flow/scripts/extraction.tcl))

# GDS of the routed partition
include flow/scripts/gds.mk
$(CHAN_BUILD)/final.gds: $(CHAN_BUILD)/6_final.odb flow/scripts/write_gds.py flow/scripts/gds.mk
	$(call timed,$(CHAN_BUILD)/logs,gds,$(call write_gds,$(CHAN_BUILD)/final.def,ctt_chan,$(gds_platform)/lef/fakeram_256x64.lef $(gds_platform)/lef/fakeregfile_128x64.lef,,$@))

.PHONY: chan-synth chan-floorplan chan-gpl chan-place chan-cts chan-hold chan-grt chan-route chan-eco chan-final chan-gds
chan-synth: $(CHAN_BUILD)/synth.v
chan-floorplan: $(CHAN_BUILD)/2_pdn.odb
chan-gpl: $(CHAN_BUILD)/3_scan.odb
chan-place: $(CHAN_BUILD)/3_place.odb
chan-cts: $(CHAN_BUILD)/4_cts.odb
chan-hold: $(CHAN_BUILD)/4_hold.odb
chan-grt: $(CHAN_BUILD)/5_grt.odb
chan-route: $(CHAN_BUILD)/5_route.odb
chan-eco: $(CHAN_BUILD)/5_eco2.odb
chan-final: $(CHAN_BUILD)/6_final.odb
chan-gds: $(CHAN_BUILD)/final.gds

# CI: through global placement and scan stitch, then constraints, memories and
# supplies in both modes
.PHONY: chan-gpl-check
chan-gpl-check: $(CHAN_BUILD)/3_scan.odb
	$(call timed,$(CHAN_BUILD)/logs,gpl_check_func,CHECK_MODE=func $(chan_openroad) flow/ctt_chan/gpl_check.tcl)
	$(call timed,$(CHAN_BUILD)/logs,gpl_check_shift,CHECK_MODE=shift $(chan_openroad) flow/ctt_chan/gpl_check.tcl)

# Floorplan and scan rules on the placed design, and their self-test on a
# floorplan whose bank B is turned to face the die edge
.PHONY: chan-floorplan-check floorplan-check-selftest
chan-floorplan-check: $(CHAN_BUILD)/3_scan.odb
	FLOORPLAN_DB=$(CHAN_BUILD)/3_scan.odb $(chan_openroad) scripts/check_floorplan.tcl

floorplan-check-selftest:
	@mkdir -p $(CHAN_BUILD)/logs
	@if FLOORPLAN_DEF=tests/cases/floorplan_turned_bank/ctt_chan.def $(chan_openroad) scripts/check_floorplan.tcl \
	    > $(CHAN_BUILD)/logs/floorplan_selftest.log 2>&1; then \
	  echo "the floorplan check passed a floorplan with bank B turned"; exit 1; \
	fi
	@grep -A2 "FAIL memory places and orientation" $(CHAN_BUILD)/logs/floorplan_selftest.log
	@grep -q "bank B .* is MY" $(CHAN_BUILD)/logs/floorplan_selftest.log
	@echo "the floorplan check failed the turned bank, as it must"

# Early sign-off of the placed partition
.PHONY: chan-early
chan-early: $(CHAN_BUILD)/3_scan.odb
	signoff run signoff/ctt_chan.toml --early $(CHAN_BUILD)/3_scan.odb --out build/early/chan -j $(CORES)

# Layout picture of the placed partition
runs/ctt_chan_place.png: $(CHAN_BUILD)/3_place.odb flow/ctt_chan/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ $(chan_openroad) flow/ctt_chan/picture.tcl

# Layout picture of the routed partition
runs/ctt_chan_final.png: $(CHAN_BUILD)/6_final.odb flow/ctt_chan/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=$(CHAN_BUILD)/6_final.odb $(chan_openroad) flow/ctt_chan/picture.tcl

.PHONY: chan-picture
chan-picture: runs/ctt_chan_place.png runs/ctt_chan_final.png
