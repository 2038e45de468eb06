# Release 1.3: the quarantine counts from the tick of the expiry (eco/1.3),
# as a functional ECO on the partition's routed database of release 1.2.

RELEASE_1_3_SOURCES ?= build/1.3
CHAN_1_3_BUILD ?= build/ctt_chan_1_3
CHAN_1_3_VIEWS ?= build/chan_views_1_3
release_1_3_patches = $(release_1_2_patches) eco/1.3/rtl.patch eco/1.3/tb.patch

.PHONY: release-1.3-sources chan-1.3-synth

release-1.3-sources:
	@flow/scripts/release_sources.sh $(RELEASE_1_3_SOURCES) $(release_1_3_patches)

ifneq ($(abspath $(CHAN_BUILD)),$(abspath $(CHAN_1_3_BUILD)))

# The partition's new RTL through the 1.0 synthesis, unchanged
$(CHAN_1_3_BUILD)/synth.v: release-1.3-sources
	@$(MAKE) --no-print-directory chan-synth CHAN_BUILD=$(CHAN_1_3_BUILD) RTL_DIR=$(abspath $(RELEASE_1_3_SOURCES)/rtl)

chan-1.3-synth: $(CHAN_1_3_BUILD)/synth.v

endif

# The functional ECO on the partition's routed database of release 1.2. That
# database and the synthesized netlists are inputs by content only, so that
# no stage of an earlier release is made again from here.
chan_1_3_common = flow/ctt_chan/settings.tcl flow/scripts/libraries.tcl flow/scripts/stage.tcl \
  constraints/ctt_chan.func.sdc
# The router's result depends on its thread count: four, as release 1.1's stages
chan_1_3_openroad = CHAN_BUILD=$(CHAN_1_3_BUILD) CORES=4 $(OPENROAD) -exit -no_init -threads 4
chan_1_3_macro_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

chan_1_3_inverted := 8,9,11,12,13,14,15

ifneq ($(abspath $(CHAN_BUILD)),$(abspath $(CHAN_1_3_BUILD)))

# The nets of the old deadline sum, and the proof of the patched netlist.
# Seven of them carry the inverted sum. Synthesis named two registers
# otherwise in the new netlist: qtr_enable_q after the port that it now
# drives, and the merged pair s1_span[0] and s1_lower[0] by its other name.
$(CHAN_1_3_BUILD)/redrive.sig: $(CHAN_1_3_BUILD)/synth.v FORCE
	@$(SIGNATURE) $@ $(CHAN_1_0_BUILD)/synth.v $(CHAN_1_3_BUILD)/synth.v eco/1.3/ctt_chan_patch.v \
	  flow/scripts/eco_redrive.py flow/scripts/eco_cones.py

$(CHAN_1_3_BUILD)/eco_redrive/redrive.txt: $(CHAN_1_3_BUILD)/redrive.sig
	$(call timed,$(CHAN_1_3_BUILD)/logs,redrive,python3 flow/scripts/eco_redrive.py $(chan_1_3_redrive_args) \
	  --inverted $(chan_1_3_inverted) --out $(CHAN_1_3_BUILD)/eco_redrive)

$(CHAN_1_3_BUILD)/5_eco2.sig: $(CHAN_1_3_BUILD)/eco_redrive/redrive.txt FORCE
	@$(SIGNATURE) $@ $(CHAN_1_1_BUILD)/5_eco2.odb $(CHAN_1_3_BUILD)/eco_redrive/redrive.txt \
	  flow/ctt_chan/eco_function.tcl flow/scripts/spares.tcl flow/scripts/eco_route.tcl \
	  flow/ctt_chan/eco_hold_list.tcl flow/scripts/extraction.tcl $(chan_1_3_common)

$(CHAN_1_3_BUILD)/5_eco2.odb: $(CHAN_1_3_BUILD)/5_eco2.sig
	$(call timed,$(CHAN_1_3_BUILD)/logs,5_eco2,CHAN_START_DB=$(CHAN_1_1_BUILD)/5_eco2.odb \
	  $(chan_1_3_openroad) flow/ctt_chan/eco_function.tcl)

# Fill, database, DEF, netlist and parasitics by the stage of release 1.0
$(CHAN_1_3_BUILD)/6_final.sig: $(CHAN_1_3_BUILD)/5_eco2.odb FORCE
	@$(SIGNATURE) $@ $(CHAN_1_3_BUILD)/5_eco2.odb flow/ctt_chan/final.tcl flow/scripts/extraction.tcl \
	  $(chan_1_3_common)

$(CHAN_1_3_BUILD)/6_final.odb: $(CHAN_1_3_BUILD)/6_final.sig
	$(call timed,$(CHAN_1_3_BUILD)/logs,6_final,$(chan_1_3_openroad) flow/ctt_chan/final.tcl)

$(CHAN_1_3_BUILD)/gds.sig: $(CHAN_1_3_BUILD)/6_final.odb FORCE
	@$(SIGNATURE) $@ $(CHAN_1_3_BUILD)/final.def flow/scripts/write_gds.py flow/scripts/gds.mk

$(CHAN_1_3_BUILD)/final.gds: $(CHAN_1_3_BUILD)/gds.sig
	$(call timed,$(CHAN_1_3_BUILD)/logs,gds,$(call write_gds,$(CHAN_1_3_BUILD)/final.def,ctt_chan,$(gds_platform)/lef/fakeram_256x64.lef $(gds_platform)/lef/fakeregfile_128x64.lef,,$@))

.PHONY: chan-1.3-function chan-1.3-final chan-1.3-gds chan-1.3-views
chan-1.3-function: $(CHAN_1_3_BUILD)/5_eco2.odb
chan-1.3-final: $(CHAN_1_3_BUILD)/6_final.odb
chan-1.3-gds: $(CHAN_1_3_BUILD)/final.gds

# Views by the rule of release 1.0, without remaking the database
chan-1.3-views: $(CHAN_1_3_BUILD)/6_final.odb
	$(MAKE) --no-print-directory chan-views CHAN_BUILD=$(CHAN_1_3_BUILD) CHAN_VIEWS=$(CHAN_1_3_VIEWS) CORES=$(CORES) \
	  -o $(CHAN_1_3_BUILD)/6_final.odb

endif

# The top keeps release 1.2's layout. Its folder of release 1.3 links that
# layout and holds the block's GDS with the partition's 1.3 layout in its
# four places.
TOP_1_3_BUILD ?= build/ctt_top_1_3
top_1_3_layout = 6_final.odb final.odb final.def final.v 6_final.spef
top_1_3_macro_lefs = $(gds_platform)/lef/fakeram7_256x32.lef $(gds_platform)/lef/fakeram_256x64.lef \
  $(CHAN_1_3_VIEWS)/ctt_chan.lef

.PHONY: top-1.3-layout top-1.3-gds

top-1.3-layout: $(TOP_1_1_BUILD)/6_final.odb
	@mkdir -p $(TOP_1_3_BUILD)
	@for file in $(top_1_3_layout); do ln -sfn ../$(notdir $(TOP_1_1_BUILD))/$$file $(TOP_1_3_BUILD)/$$file; done

$(TOP_1_3_BUILD)/final.gds: top-1.3-layout $(CHAN_1_3_BUILD)/final.gds flow/scripts/write_gds.py flow/scripts/gds.mk
	$(call timed,$(TOP_1_3_BUILD)/logs,gds,$(call write_gds,$(TOP_1_3_BUILD)/final.def,ctt_top,$(top_1_3_macro_lefs),ctt_chan=$(CHAN_1_3_BUILD)/final.gds,$@))

top-1.3-gds: $(TOP_1_3_BUILD)/final.gds

# Self-tests of release 1.3's checks. The quarantine test on release 1.2's
# RTL with release 1.3's bench must fail, and the proof of the partition's
# patch must fail with the polarity of its taken nets left as synthesized.
RELEASE_1_3_OLD_RTL ?= build/1.3-rtl-1.2
.PHONY: quarantine-selftest chan-1.3-patch-check chan-1.3-patch-selftest

quarantine-selftest:
	@flow/scripts/release_sources.sh $(RELEASE_1_3_OLD_RTL) eco/1.1/rtl.patch eco/1.1/tb.patch eco/1.2/tb.patch eco/1.3/tb.patch
	@sed 's#build/1\.3/#$(RELEASE_1_3_OLD_RTL)/#g' designs/ctt_top_1_3.json > $(RELEASE_1_3_OLD_RTL)/design.json
	@mkdir -p build/regress
	@if python3 scripts/regress.py --design $(RELEASE_1_3_OLD_RTL)/design.json --out build/regress/quarantine_selftest \
	  --jobs 1 --tests quarantine:1 > build/regress/quarantine_selftest.log 2>&1; then \
	  echo "the quarantine test passed release 1.2's RTL, which cuts the quarantine short"; exit 1; fi
	@grep "^| quarantine | 1 to 1 (1) | 1 | 1 |" build/regress/quarantine_selftest.log
	@echo "the quarantine test failed release 1.2's RTL, as it must"

chan_1_3_redrive_args = --old $(CHAN_1_0_BUILD)/synth.v --new $(CHAN_1_3_BUILD)/synth.v --top ctt_chan \
  $(foreach lib,$(chan_1_3_macro_libs),--macro-lib $(lib)) \
  --patch eco/1.3/ctt_chan_patch.v --patch-top ctt_chan_patch \
  --first 'u_record_pipe.expire_data[{bit}]$$_DFFE_PP_' --second 'u_record_pipe.forward_record[{bit}]$$_DFF_P_' \
  --through 'u_wheel.quarantine[' --offset 46 \
  --same 'u_clock_ctrl.qtr_edge$$_DFF_P_=u_clock_ctrl.qtr_enable_q$$_DFF_P_' \
  --same 'u_matcher.s1_lower[0]$$_DFFE_PP_=u_matcher.s1_span[0]$$_DFFE_PP_'

# The patch against the new netlist at the registers that read its nets
chan-1.3-patch-check: $(CHAN_1_0_BUILD)/synth.v $(CHAN_1_3_BUILD)/synth.v
	@mkdir -p build/patch_check
	python3 flow/scripts/eco_redrive.py $(chan_1_3_redrive_args) --inverted $(chan_1_3_inverted) --quick \
	  --out build/patch_check/right

chan-1.3-patch-selftest: $(CHAN_1_0_BUILD)/synth.v $(CHAN_1_3_BUILD)/synth.v
	@mkdir -p build/patch_check
	@if python3 flow/scripts/eco_redrive.py $(chan_1_3_redrive_args) --quick \
	  --out build/patch_check/wrong > build/patch_check/wrong.log 2>&1; then \
	  echo "the patch proof passed taken nets of the wrong polarity"; exit 1; fi
	@grep "points differ" build/patch_check/wrong.log
	@echo "the patch proof failed taken nets of the wrong polarity, as it must"

# Layout picture of the routed partition with the patch cells marked
.PHONY: chan-1.3-picture
runs/ctt_chan_eco_1_3.png: $(CHAN_1_3_BUILD)/6_final.odb flow/ctt_chan/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=$(CHAN_1_3_BUILD)/6_final.odb $(chan_1_3_openroad) \
	  flow/ctt_chan/eco_picture.tcl

chan-1.3-picture: runs/ctt_chan_eco_1_3.png
