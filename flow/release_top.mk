# ctt_top release 1.1: the functional ECO on the routed top of release 1.0.
# The release 1.0 database and both synthesized netlists are inputs by
# content only, so that no stage of release 1.0 is made again from here.
# The stage works on the database that was built on the partition's 1.0
# views, and reads from those views only pin directions and the timing
# that it reports.

TOP_1_1_BUILD ?= build/ctt_top_1_1
TOP_1_1_BASE ?= build/ctt_top
TOP_1_1_BASE_VIEWS ?= build/chan_views

# Eight threads, as every ECO stage of the top, since the router's result
# depends on its thread count
top_1_1_function_openroad = TOP_BUILD=$(TOP_1_1_BUILD) TOP_BASE_BUILD=$(TOP_1_1_BASE) CHAN_VIEWS=$(TOP_1_1_BASE_VIEWS) \
  CORES=8 $(OPENROAD) -exit -no_init -threads 8

top_1_1_function_inputs = $(TOP_1_1_BASE)/5_eco.odb $(TOP_1_1_BASE)/5_eco.spef $(TOP_1_1_BASE)/synth.v \
  $(TOP_1_1_BUILD)/synth.v eco/1.1/ctt_regs_patch.v flow/ctt_top/eco_function.tcl flow/scripts/eco_cones.py \
  flow/ctt_top/eco_hold_list.tcl flow/scripts/spares.tcl flow/scripts/eco_route.tcl flow/scripts/extraction.tcl flow/ctt_top/settings.tcl \
  flow/scripts/libraries.tcl flow/scripts/stage.tcl constraints/ctt_top.func.sdc \
  $(TOP_1_1_BASE_VIEWS)/ctt_chan.lef $(TOP_1_1_BASE_VIEWS)/ctt_chan_slow.lib $(TOP_1_1_BASE_VIEWS)/ctt_chan_fast.lib

ifneq ($(abspath $(TOP_BUILD)),$(abspath $(TOP_1_1_BUILD)))

$(TOP_1_1_BUILD)/5_function.sig: $(TOP_1_1_BUILD)/synth.v FORCE
	@$(SIGNATURE) $@ $(top_1_1_function_inputs)

$(TOP_1_1_BUILD)/5_function.odb: $(TOP_1_1_BUILD)/5_function.sig
	$(call top_timed,$(TOP_1_1_BUILD)/logs,5_function,$(top_1_1_function_openroad) flow/ctt_top/eco_function.tcl)

.PHONY: top-1.1-function
top-1.1-function: $(TOP_1_1_BUILD)/5_function.odb

endif
