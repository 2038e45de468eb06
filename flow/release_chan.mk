# ctt_chan release 1.1: spare cells on the routed database of release 1.0,
# then fill, GDS and views by the stages of release 1.0. A stage reruns when
# the content of one of its inputs changes (flow/scripts/signature.sh).

CHAN_1_0_BUILD ?= build/ctt_chan
CHAN_1_1_BUILD ?= build/ctt_chan_1_1
CHAN_1_1_VIEWS ?= build/chan_views_1_1

chan_1_1_common = flow/ctt_chan/settings.tcl flow/scripts/libraries.tcl flow/scripts/stage.tcl \
  constraints/ctt_chan.func.sdc
# The router's result depends on its thread count, so each ECO stage runs at
# the count that built the release
chan_1_1_openroad = CHAN_BUILD=$(CHAN_1_1_BUILD) CORES=4 $(OPENROAD) -exit -no_init -threads 4

# A make that names the 1.1 folder as CHAN_BUILD (the views below) gets the
# stages of flow/flow.mk for it, so these rules stay out of its way
ifneq ($(abspath $(CHAN_BUILD)),$(abspath $(CHAN_1_1_BUILD)))

# Spares. The database of release 1.0 is only read: it stands in the
# signature, not as a prerequisite, so that no rule here can remake it.
$(CHAN_1_1_BUILD)/5_eco2.sig: FORCE
	@$(SIGNATURE) $@ $(CHAN_1_0_BUILD)/5_eco2.odb flow/ctt_chan/eco_spares.tcl flow/scripts/spares.tcl \
	  flow/scripts/eco_route.tcl flow/ctt_chan/eco_hold_list.tcl flow/scripts/extraction.tcl $(chan_1_1_common)

$(CHAN_1_1_BUILD)/5_eco2.odb: $(CHAN_1_1_BUILD)/5_eco2.sig
	$(call timed,$(CHAN_1_1_BUILD)/logs,5_eco2,CHAN_START_DB=$(CHAN_1_0_BUILD)/5_eco2.odb \
	  $(chan_1_1_openroad) flow/ctt_chan/eco_spares.tcl)

# Fill, database, DEF, netlist and parasitics by the stage of release 1.0
$(CHAN_1_1_BUILD)/6_final.sig: $(CHAN_1_1_BUILD)/5_eco2.odb FORCE
	@$(SIGNATURE) $@ $(CHAN_1_1_BUILD)/5_eco2.odb flow/ctt_chan/final.tcl flow/scripts/extraction.tcl \
	  $(chan_1_1_common)

$(CHAN_1_1_BUILD)/6_final.odb: $(CHAN_1_1_BUILD)/6_final.sig
	$(call timed,$(CHAN_1_1_BUILD)/logs,6_final,$(chan_1_1_openroad) flow/ctt_chan/final.tcl)

# GDS of the routed partition
$(CHAN_1_1_BUILD)/gds.sig: $(CHAN_1_1_BUILD)/6_final.odb FORCE
	@$(SIGNATURE) $@ $(CHAN_1_1_BUILD)/final.def flow/scripts/write_gds.py flow/scripts/gds.mk

$(CHAN_1_1_BUILD)/final.gds: $(CHAN_1_1_BUILD)/gds.sig
	$(call timed,$(CHAN_1_1_BUILD)/logs,gds,$(call write_gds,$(CHAN_1_1_BUILD)/final.def,ctt_chan,$(gds_platform)/lef/fakeram_256x64.lef $(gds_platform)/lef/fakeregfile_128x64.lef,,$@))

# The reach rule of the spares on a grid too coarse for it, where the stage must fail
.PHONY: chan-1.1-spares-selftest
chan-1.1-spares-selftest:
	@mkdir -p build/spares_selftest
	@if CHAN_START_DB=$(CHAN_1_0_BUILD)/5_eco2.odb SPARE_PITCH=90 CHAN_BUILD=build/spares_selftest CORES=$(CORES) \
	    $(OPENROAD) -exit -no_init -threads $(CORES) flow/ctt_chan/eco_spares.tcl > build/spares_selftest/stage.log 2>&1; then \
	  echo "the spare stage passed clusters 90 um apart"; exit 1; \
	fi
	@grep "um from the nearest cluster, over" build/spares_selftest/stage.log
	@echo "the spare stage failed clusters 90 um apart, as it must"

.PHONY: chan-1.1-spares chan-1.1-final chan-1.1-gds chan-1.1-views chan-1.1-picture
chan-1.1-spares: $(CHAN_1_1_BUILD)/5_eco2.odb
chan-1.1-final: $(CHAN_1_1_BUILD)/6_final.odb
chan-1.1-gds: $(CHAN_1_1_BUILD)/final.gds

# Views by the rule of release 1.0. Its make must not remake the database,
# or it would build the 1.1 folder again from synthesis.
chan-1.1-views: $(CHAN_1_1_BUILD)/6_final.odb
	$(MAKE) --no-print-directory chan-views CHAN_BUILD=$(CHAN_1_1_BUILD) CHAN_VIEWS=$(CHAN_1_1_VIEWS) CORES=$(CORES) \
	  -o $(CHAN_1_1_BUILD)/6_final.odb

# Layout picture of the routed partition with its spare clusters
runs/ctt_chan_spares.png: $(CHAN_1_1_BUILD)/6_final.odb flow/ctt_chan/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=$(CHAN_1_1_BUILD)/6_final.odb $(chan_1_1_openroad) \
	  flow/ctt_chan/spares_picture.tcl

chan-1.1-picture: runs/ctt_chan_spares.png

endif
