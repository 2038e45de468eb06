# Hand-off to chip integration, from the routed databases and the sign-off
# outputs of both levels. The Makefile runs this file in a make of its own,
# so that no rule here can start a layout stage: a missing database stops
# the hand-off instead.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
CHAN_BUILD ?= build/ctt_chan
TOP_BUILD ?= build/ctt_top
CHAN_VIEWS ?= build/chan_views
CHAN_SIGNOFF ?= build/signoff/ctt_chan
TOP_SIGNOFF ?= build/signoff/ctt_top
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3
HANDOFF_THREADS ?= 2

handoff_corners = SS TT FF
handoff_modes = func shift
handoff_levels = ctt_chan ctt_top
handoff_sta = $(STA) -no_init -threads $(HANDOFF_THREADS) -exit
handoff_openroad = $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit
handoff_logs = $(HANDOFF_WORK)/logs

# Runs a step with its log in HANDOFF_WORK/logs: $(call handoff_step,NAME,COMMAND)
define handoff_step
@mkdir -p $(handoff_logs) $(@D); start=$$(date +%s); \
	if $(2) > $(handoff_logs)/$(1).log 2>&1; then \
	  echo "== $(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(handoff_logs)/$(1).log; echo "== $(1) failed, see $(handoff_logs)/$(1).log"; exit 1; \
	fi
endef

.PHONY: handoff handoff-files handoff-checks
.DELETE_ON_ERROR:

# Layout
$(HANDOFF)/gds/ctt_top.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/gds/ctt_chan.gds: $(CHAN_BUILD)/final.gds
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/def/ctt_top.def: $(TOP_BUILD)/final.def
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/def/ctt_chan.def: $(CHAN_BUILD)/final.def
	@mkdir -p $(@D); cp $< $@

# Netlists and parasitics of the sign-off runs, whose names agree with each other
$(HANDOFF)/netlist/ctt_top.v: $(TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/netlist/ctt_top.pg.v: $(TOP_SIGNOFF)/layout/final.pg.v
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/netlist/ctt_chan.v: $(CHAN_SIGNOFF)/layout/final.v
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/netlist/ctt_chan.pg.v: $(CHAN_SIGNOFF)/layout/final.pg.v
	@mkdir -p $(@D); cp $< $@

$(HANDOFF)/spef/ctt_top_%.spef: $(TOP_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D); cp $< $@
$(HANDOFF)/spef/ctt_chan_%.spef: $(CHAN_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D); cp $< $@

# Constraints as the levels were built and signed off with
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D); cp $< $@

# LEF abstracts. The top was placed and routed against the partition's
# abstract in CHAN_VIEWS, so the one handed off must be the same but for the
# comment that names its generator.
$(HANDOFF)/lef/ctt_top.lef: $(TOP_BUILD)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_step,abstract_ctt_top,LAYOUT_DB=$< SUPPLY_LAYER=M7 ABSTRACT=$@ $(handoff_openroad) flow/handoff/abstract.tcl)
$(HANDOFF)/lef/ctt_chan.lef: $(CHAN_BUILD)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_step,abstract_ctt_chan,LAYOUT_DB=$< SUPPLY_LAYER=M5 ABSTRACT=$@ $(handoff_openroad) flow/handoff/abstract.tcl)
	@grep -v '^#' $@ | cmp -s - $(CHAN_VIEWS)/ctt_chan.lef || { echo "$@ differs from $(CHAN_VIEWS)/ctt_chan.lef, which the top was built with"; rm -f $@; exit 1; }

# SEQ Liberty copies whose clock gates pass clk_root with SE held at 1
$(HANDOFF_WORK)/seq/%/stamp: scripts/icg_liberty.sh
	@FLOW_HOME=$(FLOW_HOME) bash scripts/icg_liberty.sh $(@D) $* 2> /dev/null
	@touch $@

# Constraints for the Liberty models: no port drivers or loads, which the
# model would count into every arc, and no port delays, which the model
# session sets to 0 ps for its port figures. The reset inputs lose their
# maximum delay, which would stand in for the setup check at their first
# register in those figures. The top's multicycles name the partitions' pins,
# which are no endpoints in a flat netlist and bear on no port arc.
$(HANDOFF_WORK)/%.views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell\|^set_load\|^set_input_delay\|^set_output_delay\|^set_max_delay\|^set_multicycle_path .*chan_half_' $< > $@

# Liberty models, one session for each level, mode and corner: the hand-off
# pair with the constraints' derates inside, a max library (setup, latest
# output) and a min library (hold, earliest output), and the same pair
# without derates for the view check
handoff_netlists = $(CHAN_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v
# What a level's model session reads: the partition's alone, or both levels
handoff_inputs_ctt_chan = $(CHAN_SIGNOFF)/layout/final.v $(CHAN_SIGNOFF)/parasitics/$(1).spef
handoff_inputs_ctt_top = $(handoff_netlists) $(CHAN_SIGNOFF)/parasitics/$(1).spef $(TOP_SIGNOFF)/parasitics/$(1).spef
handoff_nominal = $(HANDOFF_WORK)/nominal_lib
handoff_pair = $(1)/$(2)_max.lib $(1)/$(2)_min.lib

# $(call handoff_model,LEVEL,MODE,CORNER)
define handoff_model
$(call handoff_pair,$(HANDOFF)/lib,$(1)_$(2)_$(3)) $(call handoff_pair,$(handoff_nominal),$(1)_$(2)_$(3)) &: \
    $(HANDOFF_WORK)/$(1).$(2).views.sdc $(HANDOFF_WORK)/seq/$(3)/stamp \
    $(call handoff_inputs_$(1),$(3)) flow/handoff/timing_model.tcl
	$$(call handoff_step,model_$(1)_$(2)_$(3),LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS_SDC=$(HANDOFF_WORK)/$(1).$(2).views.sdc \
	  SEQ_LIBS=$(HANDOFF_WORK)/seq/$(3) CHAN_OUT=$(CHAN_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME) \
	  MAX_MODEL=$(HANDOFF)/lib/$(1)_$(2)_$(3)_max.lib MIN_MODEL=$(HANDOFF)/lib/$(1)_$(2)_$(3)_min.lib \
	  NOMINAL_MAX_MODEL=$(handoff_nominal)/$(1)_$(2)_$(3)_max.lib NOMINAL_MIN_MODEL=$(handoff_nominal)/$(1)_$(2)_$(3)_min.lib \
	  $(handoff_sta) flow/handoff/timing_model.tcl)
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_model,$(level),$(mode),$(corner))))))

handoff_files = \
  $(addprefix $(HANDOFF)/gds/,ctt_top.gds ctt_chan.gds) \
  $(addprefix $(HANDOFF)/def/,ctt_top.def ctt_chan.def) \
  $(addprefix $(HANDOFF)/lef/,ctt_top.lef ctt_chan.lef) \
  $(foreach level,$(handoff_levels),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v \
    $(foreach corner,$(handoff_corners),$(HANDOFF)/spef/$(level)_$(corner).spef) \
    $(foreach mode,$(handoff_modes),$(HANDOFF)/sdc/$(level).$(mode).sdc \
      $(foreach corner,$(handoff_corners),$(call handoff_pair,$(HANDOFF)/lib,$(level)_$(mode)_$(corner))))) \
  $(HANDOFF)/doc/integration.rst $(HANDOFF)/doc/interface.rst

$(HANDOFF)/doc/%.rst: doc/%.rst
	@mkdir -p $(@D); cp $< $@

handoff-files: $(handoff_files)

# The partition's views alone, which need no sign-off output of the top, so
# that the partition's release sign-off (its rebuilt check) can start early
.PHONY: handoff-chan
handoff-chan: $(HANDOFF)/lef/ctt_chan.lef \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(call handoff_pair,$(HANDOFF)/lib,ctt_chan_$(mode)_$(corner)))) \
  $(HANDOFF)/netlist/ctt_chan.v $(foreach corner,$(handoff_corners),$(HANDOFF)/spef/ctt_chan_$(corner).spef)

# Checks
handoff_checks = $(HANDOFF)/checks

# The block's GDS must hold the partition's own layout in each of its places
$(handoff_checks)/gds.txt: $(HANDOFF)/gds/ctt_top.gds $(HANDOFF)/gds/ctt_chan.gds flow/handoff/gds_check.py
	@mkdir -p $(@D)
	@if $(PYTHON_EXE) flow/handoff/gds_check.py $^ > $@.tmp 2>&1; then mv $@.tmp $@; tail -n 1 $@; \
	else cat $@.tmp; rm -f $@.tmp; exit 1; fi

# Each level's constraints read on its netlist, and their resolved copies
define handoff_sdc
$(handoff_checks)/sdc_$(1).$(2).txt $(HANDOFF)/sdc/resolved/$(1).$(2).sdc &: constraints/$(1).$(2).sdc \
    $(HANDOFF)/lib/ctt_chan_$(2)_SS_max.lib $(handoff_netlists) flow/handoff/sdc_check.tcl
	@mkdir -p $(HANDOFF)/sdc/resolved
	$$(call handoff_step,sdc_$(1)_$(2),LEVEL=$(1) MODE=$(2) CHAN_OUT=$(CHAN_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) \
	  CHAN_VIEW=$(HANDOFF)/lib/ctt_chan_$(2)_SS_max.lib FLOW_HOME=$(FLOW_HOME) OUT=$(handoff_checks) \
	  RESOLVED=$(HANDOFF)/sdc/resolved/$(1).$(2).sdc $(handoff_sta) flow/handoff/sdc_check.tcl)
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc,$(level),$(mode)))))

handoff_check_files = $(handoff_checks)/gds.txt \
  $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(handoff_checks)/sdc_$(level).$(mode).txt))

handoff-checks: $(handoff_check_files)

# Manifest of every file with its size and what it is
$(HANDOFF)/MANIFEST.txt: $(handoff_files) $(handoff_check_files) flow/handoff/manifest.sh
	@CHAN_BUILD=$(CHAN_BUILD) TOP_BUILD=$(TOP_BUILD) CHAN_SIGNOFF=$(CHAN_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
	  bash flow/handoff/manifest.sh $(HANDOFF) > $(HANDOFF_WORK)/MANIFEST.txt && mv $(HANDOFF_WORK)/MANIFEST.txt $@
	@echo "== $@: $$(grep -c '^[^ #]' $@) files"

handoff: $(HANDOFF)/MANIFEST.txt

# View against flat timing at the ports, for each level, mode and corner: the
# flat session writes its figures, the view session compares and judges
CHECKS ?= build/checks
VIEW_CHECK_LEVELS ?= ctt_top ctt_chan
VIEW_CHECK_MODES ?= func shift
VIEW_CHECK_CORNERS ?= SS FF
VIEW_TOLERANCE ?= 10
view_check_out = $(CHECKS)/view_check
view_check_env = CHAN_OUT=$(CHAN_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME) TOLERANCE=$(VIEW_TOLERANCE)

# $(call view_check_session,LEVEL,MODE,CORNER,MAX,MIN,NOMINAL_MAX,NOMINAL_MIN,OUT): one flat session, then
# a view session with derates on the hand-off pair and one without on the
# nominal pair. Every session that leaves no summary gets a failing one.
define view_check_session
mkdir -p $(8); verdict=0; \
LEVEL=$(1) MODE=$(2) CORNER=$(3) SEQ_LIBS=$(HANDOFF_WORK)/seq/$(3) OUT=$(8) $(view_check_env) SIDE=flat \
  $(handoff_sta) scripts/view_check.tcl > $(8)/flat.log 2>&1 || verdict=1; \
if [ $$verdict = 0 ]; then \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) SEQ_LIBS=$(HANDOFF_WORK)/seq/$(3) OUT=$(8) $(view_check_env) SIDE=view CONDITION=derated \
    VIEW_MAX=$(4) VIEW_MIN=$(5) $(handoff_sta) scripts/view_check.tcl > $(8)/view_derated.log 2>&1 || verdict=1; \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) SEQ_LIBS=$(HANDOFF_WORK)/seq/$(3) OUT=$(8) $(view_check_env) SIDE=view CONDITION=nominal \
    VIEW_MAX=$(6) VIEW_MIN=$(7) $(handoff_sta) scripts/view_check.tcl > $(8)/view_nominal.log 2>&1 || verdict=1; \
fi; \
for session in flat view_derated view_nominal; do [ -s $(8)/summary.$$session.txt ] || \
  echo "view_check   $(1) $(2) $(3) $$session stopped without a verdict, see $(8)  FAIL" > $(8)/summary.$$session.txt; done; \
[ $$verdict = 0 ]
endef

view_check_pairs = $(foreach level,$(VIEW_CHECK_LEVELS),$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS), \
  $(call handoff_pair,$(HANDOFF)/lib,$(level)_$(mode)_$(corner)) $(call handoff_pair,$(handoff_nominal),$(level)_$(mode)_$(corner)))))

.PHONY: view-check view-check-selftest
view-check: $(view_check_pairs) $(foreach corner,$(VIEW_CHECK_CORNERS),$(HANDOFF_WORK)/seq/$(corner)/stamp)
	@rm -rf $(view_check_out); mkdir -p $(view_check_out); status=0; \
	for level in $(VIEW_CHECK_LEVELS); do for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do \
	  out=$(view_check_out)/$$level.$$mode.$$corner; start=$$(date +%s); echo "== view check $$level $$mode $$corner"; \
	  name=$${level}_$${mode}_$${corner}; \
	  if ! { $(call view_check_session,$$level,$$mode,$$corner,$(HANDOFF)/lib/$${name}_max.lib,$(HANDOFF)/lib/$${name}_min.lib,$(handoff_nominal)/$${name}_max.lib,$(handoff_nominal)/$${name}_min.lib,$$out); }; then \
	    status=1; \
	  fi; \
	  echo "== view check $$level $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	  cat $$out/summary.flat.txt $$out/summary.view_derated.txt $$out/summary.view_nominal.txt >> $(view_check_out)/summary.txt || status=1; \
	done; done; done; \
	cat $(view_check_out)/summary.txt; exit $$status

# Two wrong pairs for the partition in func at SS must fail: its FF pair as
# the nominal one fails the nominal setup class, and its nominal pair as the
# hand-off one, as the models of release 1.0 were, the derated setup class.
# The right pairs pass both.
view_check_selftest = $(CHECKS)/view_check_selftest
view-check-selftest: $(call handoff_pair,$(handoff_nominal),ctt_chan_func_FF) $(call handoff_pair,$(handoff_nominal),ctt_chan_func_SS) \
    $(HANDOFF_WORK)/seq/SS/stamp
	@rm -rf $(view_check_selftest)
	@if { $(call view_check_session,ctt_chan,func,SS,$(handoff_nominal)/ctt_chan_func_SS_max.lib,$(handoff_nominal)/ctt_chan_func_SS_min.lib,$(handoff_nominal)/ctt_chan_func_FF_max.lib,$(handoff_nominal)/ctt_chan_func_FF_min.lib,$(view_check_selftest)); }; then \
	  echo "the view check passed both wrong pairs"; exit 1; fi
	@grep "nominal input to register setup .*FAIL" $(view_check_selftest)/summary.view_nominal.txt || \
	  { echo "the view check did not fail the nominal setup class on the FF pair"; cat $(view_check_selftest)/summary.*.txt; exit 1; }
	@grep "derated input to register setup .*FAIL" $(view_check_selftest)/summary.view_derated.txt || \
	  { echo "the view check did not fail the derated setup class on the nominal pair"; cat $(view_check_selftest)/summary.*.txt; exit 1; }
	@echo "the view check failed the FF pair given as the SS one and the pair without derates given as the hand-off one, as it must"

# The block's GDS against a partition layout with one shape taken out must
# fail the merged-GDS check
gds_selftest = $(HANDOFF_WORK)/gds_selftest
.PHONY: handoff-gds-selftest
handoff-gds-selftest: $(HANDOFF)/gds/ctt_top.gds $(HANDOFF)/gds/ctt_chan.gds
	@mkdir -p $(gds_selftest)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell("ctt_chan"); layer = next(l for l in layout.layer_indexes() if not cell.shapes(l).is_empty()); \
	  shapes = cell.shapes(layer); shapes.erase(next(iter(shapes.each()))); layout.write(sys.argv[2])' \
	  $(HANDOFF)/gds/ctt_chan.gds $(gds_selftest)/ctt_chan.gds
	@if $(PYTHON_EXE) flow/handoff/gds_check.py $(HANDOFF)/gds/ctt_top.gds $(gds_selftest)/ctt_chan.gds > $(gds_selftest)/check.txt 2>&1; then \
	  echo "the merged-GDS check passed a partition layout with a shape missing"; exit 1; fi
	@grep "^FAIL" $(gds_selftest)/check.txt
	@echo "the merged-GDS check failed the partition layout with a shape missing, as it must"
