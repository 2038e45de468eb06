# Release 1.1: ECO stages on the databases that the release 1.0 flow builds.
# The 1.0 stages, their scripts and rtl/ and tb/ stay as they are, so make
# rebuilds the 1.0 databases unchanged. The 1.1 sources are rtl/ and tb/
# with the patches in eco/1.1 applied, and the 1.1 stages read the 1.0
# databases and write into folders of their own.

RELEASE_1_1_SOURCES ?= build/1.1
CHAN_1_1_BUILD ?= build/ctt_chan_1_1
CHAN_1_1_VIEWS ?= build/chan_views_1_1
TOP_1_1_BUILD ?= build/ctt_top_1_1
release_1_1_patches = eco/1.1/rtl.patch eco/1.1/tb.patch

# A make that names the 1.1 folder as TOP_BUILD (the top's synthesis below)
# gets the stages of flow/top.mk for it, so these rules stay out of its way
ifneq ($(abspath $(TOP_BUILD)),$(abspath $(TOP_1_1_BUILD)))

.PHONY: release-1.1-sources top-1.1-synth top-1.1-spares top-1.1-eco top-1.1-final top-1.1-gds release-1.1

release-1.1-sources:
	@flow/scripts/release_sources.sh $(RELEASE_1_1_SOURCES) $(release_1_1_patches)

# The top's new RTL through the 1.0 synthesis, unchanged
$(TOP_1_1_BUILD)/synth.v: release-1.1-sources
	@$(MAKE) --no-print-directory top-synth TOP_BUILD=$(TOP_1_1_BUILD) RTL_DIR=$(abspath $(RELEASE_1_1_SOURCES)/rtl)

top-1.1-synth: $(TOP_1_1_BUILD)/synth.v

# Top stages after the functional ECO (5_function, flow/release_top.mk).
# The 1.0 scripts run again on the 1.1 folders: each reads its input from
# TOP_BUILD under the name that the 1.0 flow gives it, and the partition's
# 1.1 layout and views.
top_1_1_common = flow/ctt_top/settings.tcl flow/scripts/libraries.tcl flow/scripts/stage.tcl \
  constraints/ctt_top.func.sdc $(CHAN_1_1_VIEWS)/ctt_chan.lef \
  $(CHAN_1_1_VIEWS)/ctt_chan_slow.lib $(CHAN_1_1_VIEWS)/ctt_chan_fast.lib
# The router's result depends on its thread count, so each ECO stage runs at
# the count that built the release
top_1_1_stage_openroad = TOP_BUILD=$(TOP_1_1_BUILD) CHAN_BUILD=$(CHAN_1_1_BUILD) CHAN_VIEWS=$(CHAN_1_1_VIEWS) CORES=8 \
  $(OPENROAD) -exit -no_init -threads 8

# Spare cells in the top's free sites
$(TOP_1_1_BUILD)/5_route.sig: $(TOP_1_1_BUILD)/5_function.odb FORCE
	@$(SIGNATURE) $@ $< flow/ctt_top/eco_spares.tcl flow/scripts/spares.tcl flow/scripts/eco_route.tcl $(top_1_1_common)

$(TOP_1_1_BUILD)/5_route.odb: $(TOP_1_1_BUILD)/5_route.sig
	$(call timed,$(TOP_1_1_BUILD)/logs,5_route,$(top_1_1_stage_openroad) flow/ctt_top/eco_spares.tcl)

# Clock balance and hold across the hierarchy, as in release 1.0, since the
# new registers load the top's clk_half leaves
$(TOP_1_1_BUILD)/5_eco.sig: $(TOP_1_1_BUILD)/5_route.odb $(CHAN_1_1_BUILD)/6_final.odb FORCE
	@$(SIGNATURE) $@ $(TOP_1_1_BUILD)/5_route.odb flow/ctt_top/eco.tcl flow/ctt_top/eco_hold_list.tcl \
	  flow/scripts/extraction.tcl flow/scripts/eco_route.tcl flow/ctt_top/eco_flat_hold_list.tcl \
	  flow/ctt_top/eco_clock_balance.tcl flow/ctt_top/eco_chan_netlist.tcl scripts/timing_session.tcl \
	  scripts/icg_liberty.sh constraints/ctt_top.shift.sdc $(CHAN_1_1_BUILD)/6_final.odb $(CHAN_1_1_BUILD)/6_final.spef \
	  $(top_1_1_common)

$(TOP_1_1_BUILD)/5_eco.odb: $(TOP_1_1_BUILD)/5_eco.sig
	$(call timed,$(TOP_1_1_BUILD)/logs,5_eco,$(top_1_1_stage_openroad) flow/ctt_top/eco.tcl)

# Slew repair of the ECO's nets, fill, the database, netlist and parasitics
# for sign-off
$(TOP_1_1_BUILD)/6_final.sig: $(TOP_1_1_BUILD)/5_eco.odb FORCE
	@$(SIGNATURE) $@ $< $(TOP_1_1_BUILD)/5_eco.spef flow/ctt_top/eco_final.tcl flow/scripts/spares.tcl \
	  flow/scripts/eco_route.tcl $(top_1_1_common)

$(TOP_1_1_BUILD)/6_final.odb: $(TOP_1_1_BUILD)/6_final.sig
	$(call timed,$(TOP_1_1_BUILD)/logs,6_final,$(top_1_1_stage_openroad) flow/ctt_top/eco_final.tcl)

# GDS with the partition's 1.1 layout in its four places
top_1_1_macro_lefs = $(gds_platform)/lef/fakeram7_256x32.lef $(gds_platform)/lef/fakeram_256x64.lef \
  $(CHAN_1_1_VIEWS)/ctt_chan.lef

$(TOP_1_1_BUILD)/final.gds: $(TOP_1_1_BUILD)/6_final.odb $(CHAN_1_1_BUILD)/final.gds flow/scripts/write_gds.py flow/scripts/gds.mk
	$(call timed,$(TOP_1_1_BUILD)/logs,gds,$(call write_gds,$(TOP_1_1_BUILD)/final.def,ctt_top,$(top_1_1_macro_lefs),ctt_chan=$(CHAN_1_1_BUILD)/final.gds,$@))

top-1.1-spares: $(TOP_1_1_BUILD)/5_route.odb
top-1.1-eco: $(TOP_1_1_BUILD)/5_eco.odb
top-1.1-final: $(TOP_1_1_BUILD)/6_final.odb
top-1.1-gds: $(TOP_1_1_BUILD)/final.gds

# Both levels of release 1.1 to GDS
release-1.1: $(CHAN_1_1_BUILD)/final.gds $(TOP_1_1_BUILD)/final.gds

# Layout picture of the routed top of release 1.1, its spares and the
# functional ECO's cells marked
runs/ctt_top_spares.png: $(TOP_1_1_BUILD)/6_final.odb flow/ctt_top/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=$< $(top_1_1_stage_openroad) flow/ctt_top/spares_picture.tcl

.PHONY: top-1.1-picture
top-1.1-picture: runs/ctt_top_spares.png

endif
