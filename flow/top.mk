# ctt_top: synthesis with OpenROAD-flow-scripts and the partitions as black
# boxes, the partition's views, then the stages in flow/ctt_top. A stage reruns
# when the content of one of its inputs changes (flow/scripts/signature.sh).

CORES ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow
CHAN_BUILD ?= build/ctt_chan
TOP_BUILD ?= build/ctt_top
CHAN_VIEWS ?= build/chan_views
SIGNATURE ?= flow/scripts/signature.sh
# The partition stage that the views come from, the routed one unless set.
# "provisional" gives an abstract of the planned outline, for work on the top
# before the partition has a floorplan.
CHAN_VIEW_STAGE ?= 6_final

top_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
top_openroad = TOP_BUILD=$(TOP_BUILD) CHAN_BUILD=$(CHAN_BUILD) CHAN_VIEWS=$(CHAN_VIEWS) CORES=$(CORES) $(OPENROAD) -exit -no_init -threads $(CORES)

# Runs a step with its log in LOGS and prints its time: $(call top_timed,LOGS,NAME,COMMAND)
define top_timed
@mkdir -p $(1); start=$$(date +%s); echo "== $(2)"; \
	if $(3) > $(1)/$(2).log 2>&1; then \
	  echo "== $(2): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 $(1)/$(2).log; echo "== $(2) failed after $$(( $$(date +%s) - start )) s, see $(1)/$(2).log"; exit 1; \
	fi
endef

.PHONY: FORCE
FORCE:

# Ports of the partition, cut from its RTL, for the top's synthesis
$(CHAN_VIEWS)/ctt_chan_ports.sv: rtl/ctt_chan.sv FORCE
	@mkdir -p $(CHAN_VIEWS)
	@{ sed -n '/^module ctt_chan/,/^);/p' rtl/ctt_chan.sv; echo; echo endmodule; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ctt_top synthesis. The stock flow's last synthesis step links the netlist in
# OpenROAD, which needs the partition's abstract, so the flow stops at the
# Yosys netlist.
top_config = flow/ctt_top/config.mk
top_synth_rtl := $(shell $(MAKE) --no-print-directory -s -f $(top_config) -f flow/scripts/print.mk \
  CHAN_VIEWS=$(abspath $(CHAN_VIEWS)) print-VERILOG_FILES)
top_synth_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  OPENROAD_EXE=$(shell command -v $(OPENROAD)) YOSYS_EXE=$(shell command -v $(YOSYS)) \
  NUM_CORES=$(CORES) "DONT_USE_CELLS=$(top_dont_use)" \
  DESIGN_CONFIG=$(abspath $(top_config)) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
  CHAN_VIEWS=$(abspath $(CHAN_VIEWS))
top_synth_results = $(abspath $(TOP_BUILD)/orfs/results/asap7/ctt_top/base)

$(TOP_BUILD)/synth.sig: $(CHAN_VIEWS)/ctt_chan_ports.sv FORCE
	@$(SIGNATURE) $@ $(top_config) constraints/ctt_top.func.sdc $(top_synth_rtl) -- $(top_dont_use)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sig
	$(call top_timed,$(TOP_BUILD)/logs,synth,$(top_synth_orfs) clean_synth $(top_synth_results)/1_2_yosys.v)
	@mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/orfs/reports/asap7/ctt_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(top_synth_results)/1_2_yosys.v $@

# Partition views: the LEF abstract, and a Liberty model for each of the slow,
# typical and fast corners in each mode (ctt_chan_CORNER.lib in func,
# ctt_chan_shift_CORNER.lib in shift), each written in a session of its own
# from the partition's SDC of that mode without its port drivers
$(CHAN_VIEWS)/ctt_chan.%.views.sdc: constraints/ctt_chan.%.sdc FORCE
	@mkdir -p $(CHAN_VIEWS)
	@grep -v '^set_driving_cell' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

chan_view_sdcs = $(CHAN_VIEWS)/ctt_chan.func.views.sdc $(CHAN_VIEWS)/ctt_chan.shift.views.sdc

ifeq ($(CHAN_VIEW_STAGE),provisional)
$(CHAN_VIEWS)/views.sig: $(CHAN_VIEWS)/ctt_chan_ports.sv FORCE
	@$(SIGNATURE) $@ $(CHAN_VIEWS)/ctt_chan_ports.sv flow/ctt_top/chan_provisional.tcl -- $(CHAN_VIEW_STAGE)

$(CHAN_VIEWS)/ctt_chan.lef: $(CHAN_VIEWS)/views.sig
	$(YOSYS) -q -p "read_slang $(CHAN_VIEWS)/ctt_chan_ports.sv; write_verilog -noattr $(CHAN_VIEWS)/ctt_chan_ports.v"
	rm -f $(CHAN_VIEWS)/ctt_chan_*.lib
	$(call top_timed,$(CHAN_VIEWS)/logs,provisional,$(top_openroad) flow/ctt_top/chan_provisional.tcl)
else
chan_view_db = $(CHAN_BUILD)/$(CHAN_VIEW_STAGE).odb

chan_view_spef = $(wildcard $(CHAN_BUILD)/$(CHAN_VIEW_STAGE).spef)

$(CHAN_VIEWS)/views.sig: $(chan_view_db) $(chan_view_sdcs) FORCE
	@$(SIGNATURE) $@ $(chan_view_db) $(chan_view_spef) $(chan_view_sdcs) flow/ctt_top/chan_views.tcl -- $(CHAN_VIEW_STAGE)

chan_view_session = VIEW_MODE=$(1) VIEW_CORNER=$(2) CHAN_DB=$(chan_view_db) $(top_openroad) flow/ctt_top/chan_views.tcl

# The slow func session writes the LEF and the clock arrivals, and runs last,
# so that a session that fails leaves no LEF and the views are made again
$(CHAN_VIEWS)/ctt_chan.lef: $(CHAN_VIEWS)/views.sig
	@rm -f $@
	$(call top_timed,$(CHAN_VIEWS)/logs,views_shift_slow,$(call chan_view_session,shift,slow))
	$(call top_timed,$(CHAN_VIEWS)/logs,views_shift_typical,$(call chan_view_session,shift,typical))
	$(call top_timed,$(CHAN_VIEWS)/logs,views_shift_fast,$(call chan_view_session,shift,fast))
	$(call top_timed,$(CHAN_VIEWS)/logs,views_typical,$(call chan_view_session,func,typical))
	$(call top_timed,$(CHAN_VIEWS)/logs,views_fast,$(call chan_view_session,func,fast))
	$(call top_timed,$(CHAN_VIEWS)/logs,views_slow,$(call chan_view_session,func,slow))
endif

# ctt_top stages: $(call top_stage,NAME,SCRIPT,INPUT,MORE_INPUTS)
top_common = flow/ctt_top/settings.tcl flow/scripts/libraries.tcl flow/scripts/stage.tcl \
  constraints/ctt_top.func.sdc $(CHAN_VIEWS)/ctt_chan.lef \
  $(CHAN_VIEWS)/ctt_chan_slow.lib $(CHAN_VIEWS)/ctt_chan_fast.lib

define top_stage
$(TOP_BUILD)/$(1).sig: $(3) FORCE
	@$$(SIGNATURE) $$@ $(3) flow/ctt_top/$(2).tcl $(top_common) $(4)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sig
	$$(call top_timed,$(TOP_BUILD)/logs,$(1),$(top_openroad) flow/ctt_top/$(2).tcl)
endef

$(eval $(call top_stage,2_floorplan,floorplan,$(TOP_BUILD)/synth.v $(CHAN_VIEWS)/ctt_chan.lef))
$(eval $(call top_stage,2_scan,scan_swap,$(TOP_BUILD)/2_floorplan.odb,flow/scripts/scan.tcl))
$(eval $(call top_stage,2_pdn,pdn,$(TOP_BUILD)/2_scan.odb))
$(eval $(call top_stage,3_gpl,global_place,$(TOP_BUILD)/2_pdn.odb))
$(eval $(call top_stage,3_scan,scan_stitch,$(TOP_BUILD)/3_gpl.odb,flow/scripts/scan.tcl))
$(eval $(call top_stage,3_place,place,$(TOP_BUILD)/3_scan.odb))
$(eval $(call top_stage,4_cts,cts,$(TOP_BUILD)/3_place.odb,$(CHAN_VIEWS)/ctt_chan_slow.clocks))
$(eval $(call top_stage,5_route,route,$(TOP_BUILD)/4_cts.odb))
# The ECO times the top across the hierarchy with the routed partition's
# netlist and parasitics, so it depends on them too
$(eval $(call top_stage,5_eco,eco,$(TOP_BUILD)/5_route.odb,flow/ctt_top/eco_hold_list.tcl flow/scripts/extraction.tcl flow/scripts/eco_route.tcl \
  flow/ctt_top/eco_flat_hold_list.tcl flow/ctt_top/eco_clock_balance.tcl flow/ctt_top/eco_chan_netlist.tcl \
  scripts/timing_session.tcl scripts/icg_liberty.sh constraints/ctt_top.shift.sdc $(CHAN_BUILD)/6_final.odb $(CHAN_BUILD)/6_final.spef))
$(eval $(call top_stage,6_final,final,$(TOP_BUILD)/5_eco.odb))

# GDS, with the routed partition's layout in each of the four places
include flow/scripts/gds.mk
CHAN_GDS ?= $(CHAN_BUILD)/final.gds
top_macro_lefs = $(gds_platform)/lef/fakeram7_256x32.lef $(gds_platform)/lef/fakeram_256x64.lef \
  $(CHAN_VIEWS)/ctt_chan.lef

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/6_final.odb $(CHAN_GDS) flow/scripts/write_gds.py flow/scripts/gds.mk
	$(call top_timed,$(TOP_BUILD)/logs,gds,$(call write_gds,$(TOP_BUILD)/final.def,ctt_top,$(top_macro_lefs),ctt_chan=$(CHAN_GDS),$@))

# The partition's GDS, for flow/flow.mk once it includes flow/scripts/gds.mk:
#   $(CHAN_BUILD)/final.gds: $(CHAN_BUILD)/6_final.odb flow/scripts/write_gds.py flow/scripts/gds.mk
#   	$(call timed,$(CHAN_BUILD)/logs,gds,$(call write_gds,$(CHAN_BUILD)/final.def,ctt_chan,$(gds_platform)/lef/fakeram_256x64.lef $(gds_platform)/lef/fakeregfile_128x64.lef,,$@))

# Layout pictures of the placed and the routed top
runs/ctt_top_place.png: $(TOP_BUILD)/3_place.odb flow/ctt_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ $(top_openroad) flow/ctt_top/picture.tcl

runs/ctt_top_final.png: $(TOP_BUILD)/6_final.odb flow/ctt_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=$(TOP_BUILD)/6_final.odb $(top_openroad) flow/ctt_top/picture.tcl

.PHONY: top-synth chan-views top-floorplan top-gpl top-place top-cts top-route top-eco top-final top-gds top-picture top-early
top-synth: $(TOP_BUILD)/synth.v
chan-views: $(CHAN_VIEWS)/ctt_chan.lef
top-floorplan: $(TOP_BUILD)/2_pdn.odb
top-gpl: $(TOP_BUILD)/3_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/final.gds
top-picture: runs/ctt_top_place.png runs/ctt_top_final.png

top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/ctt_top.toml --early $(TOP_BUILD)/synth.v --out build/early/top -j $(CORES)
