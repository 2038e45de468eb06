# Flat timing across the hierarchy, clock insertion and skew, and clock
# arrivals at crossing registers, from the sign-off outputs of both levels

CHAN_SIGNOFF ?= build/signoff/ctt_chan
TOP_SIGNOFF ?= build/signoff/ctt_top
CHECKS ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
TIMING_THREADS ?= 3
TIMING_MODES ?= func shift
TIMING_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS

timing_env = CHAN_OUT=$(CHAN_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) FLOW_HOME=$(FLOW_HOME)
timing_sta = $(STA) -no_init -threads $(TIMING_THREADS) -exit

# One session per mode and corner, the summaries joined in OUT/summary.txt:
# $(call timing_sessions,SCRIPT,KEY,OUT,MODES,CORNERS,MORE_ENVIRONMENT)
# A session that stops without a verdict of its own gets a failed line.
define timing_sessions
@rm -rf $(3); mkdir -p $(3); status=0; \
for mode in $(4); do for corner in $(5); do \
  out=$(3)/$$mode.$$corner; mkdir -p $$out; start=$$(date +%s); \
  echo "== $(2) $$mode $$corner"; \
  if ! MODE=$$mode CORNER=$$corner OUT=$$out $(timing_env) $(6) $(timing_sta) $(1) > $$out/session.log 2>&1; then \
    status=1; \
    grep -q FAIL $$out/summary.txt 2>/dev/null || \
      echo "$(2) $$mode $$corner stopped without a verdict, see $$out/session.log  FAIL" >> $$out/summary.txt; \
  fi; \
  [ -s $$out/summary.txt ] || { status=1; echo "$(2) $$mode $$corner left no summary  FAIL" > $$out/summary.txt; }; \
  echo "== $(2) $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
  cat $$out/summary.txt >> $(3)/summary.txt; \
done; done; \
cat $(3)/summary.txt; exit $$status
endef

.PHONY: flat-timing clock-report chan-clock-report flat-timing-selftest clock-report-selftest

flat-timing:
	$(call timing_sessions,scripts/flat_timing.tcl,flat_timing,$(CHECKS)/flat_timing,$(TIMING_MODES),$(TIMING_CORNERS),LEVEL=flat)

clock-report:
	$(call timing_sessions,scripts/clock_report.tcl,clock_report,$(CHECKS)/clock_report,$(TIMING_MODES),$(CLOCK_CORNERS),LEVEL=flat)

# The partition alone, from its own clk_root pin
chan-clock-report:
	$(call timing_sessions,scripts/clock_report.tcl,clock_report,$(CHECKS)/chan_clock_report,$(TIMING_MODES),$(CLOCK_CORNERS),LEVEL=chan)

# Self-tests: each bad input must stop the script with a failed figure.
# A partition without its SPEF, a partition SPEF cut short, a slack
# requirement that no design meets, and the views' clk_half multicycles
# left in, which must fail the clk_half edge.
selftest_flat = $(CHECKS)/flat_timing_selftest

flat-timing-selftest:
	@rm -rf $(selftest_flat); mkdir -p $(selftest_flat)/no_spef/layout $(selftest_flat)/cut_spef/layout $(selftest_flat)/cut_spef/parasitics
	@ln -s $(abspath $(CHAN_SIGNOFF))/layout/final.v $(selftest_flat)/no_spef/layout/final.v
	@ln -s $(abspath $(CHAN_SIGNOFF))/layout/final.v $(selftest_flat)/cut_spef/layout/final.v
	@head -c $$(( $$(stat -c %s $(CHAN_SIGNOFF)/parasitics/SS.spef) / 2 )) $(CHAN_SIGNOFF)/parasitics/SS.spef \
	  > $(selftest_flat)/cut_spef/parasitics/SS.spef
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_flat)/no_spef/out $(timing_env) CHAN_OUT=$(selftest_flat)/no_spef \
	    $(timing_sta) scripts/flat_timing.tcl > $(selftest_flat)/no_spef.log 2>&1; then \
	  echo "flat timing passed without the partition's SPEF"; exit 1; \
	fi
	@grep "FAIL" $(selftest_flat)/no_spef/out/summary.txt
	@grep -q "missing input .*parasitics/SS.spef" $(selftest_flat)/no_spef/out/summary.txt
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_flat)/cut_spef/out $(timing_env) CHAN_OUT=$(selftest_flat)/cut_spef \
	    $(timing_sta) scripts/flat_timing.tcl > $(selftest_flat)/cut_spef.log 2>&1; then \
	  echo "flat timing passed with half of the partition's SPEF"; exit 1; \
	fi
	@grep "FAIL" $(selftest_flat)/cut_spef/out/summary.txt
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_flat)/slack/out REQUIRED_SLACK=100000 $(timing_env) \
	    $(timing_sta) scripts/flat_timing.tcl > $(selftest_flat)/slack.log 2>&1; then \
	  echo "flat timing passed a required slack of 100 ns"; exit 1; \
	fi
	@grep -m3 "FAIL" $(selftest_flat)/slack/out/summary.txt
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_flat)/view_multicycles/out KEEP_VIEW_MULTICYCLES=1 \
	    $(timing_env) $(timing_sta) scripts/flat_timing.tcl > $(selftest_flat)/view_multicycles.log 2>&1; then \
	  echo "flat timing passed with the views' multicycles read flat"; exit 1; \
	fi
	@grep "clk_half to top setup edge .*FAIL" $(selftest_flat)/view_multicycles/out/summary.txt
	@echo "flat timing failed each bad input, as it must"

# The clock report must fail without the partition's SPEF, and with limits
# below any figure (insertion, skew and crossings alike)
selftest_clock = $(CHECKS)/clock_report_selftest

clock-report-selftest:
	@rm -rf $(selftest_clock); mkdir -p $(selftest_clock)/no_spef/layout
	@ln -s $(abspath $(CHAN_SIGNOFF))/layout/final.v $(selftest_clock)/no_spef/layout/final.v
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_clock)/no_spef/out $(timing_env) CHAN_OUT=$(selftest_clock)/no_spef \
	    $(timing_sta) scripts/clock_report.tcl > $(selftest_clock)/no_spef.log 2>&1; then \
	  echo "the clock report passed without the partition's SPEF"; exit 1; \
	fi
	@grep "FAIL" $(selftest_clock)/no_spef/out/summary.txt
	@grep -q "missing input .*parasitics/SS.spef" $(selftest_clock)/no_spef/out/summary.txt
	@if LEVEL=flat MODE=func CORNER=SS OUT=$(selftest_clock)/limits/out $(timing_env) \
	    INSERTION_CORE=-1 INSERTION_DIVIDED=-1 SKEW_PARTITION=-1 SKEW_BLOCK=-1 SKEW_CROSSING=-1 \
	    $(timing_sta) scripts/clock_report.tcl > $(selftest_clock)/limits.log 2>&1; then \
	  echo "the clock report passed limits of -1 ps"; exit 1; \
	fi
	@for key in clock_insertion clock_skew crossing_arrivals; do \
	  grep -m1 "^$$key .*FAIL" $(selftest_clock)/limits/out/summary.txt || { echo "no failed $$key"; exit 1; }; \
	done
	@echo "the clock report failed each bad input, as it must"

# Netlists and placement-estimated parasitics of the flow's latest databases,
# in the layout of the sign-off outputs, to try the checks before sign-off
# runs: make timing-views, then make flat-timing CHAN_SIGNOFF=build/timing_dev/ctt_chan
# TOP_SIGNOFF=build/timing_dev/ctt_top
CHAN_BUILD ?= build/ctt_chan
TOP_BUILD ?= build/ctt_top
TIMING_VIEWS ?= build/timing_dev
latest_db = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_hold.odb 4_cts.odb)) $(1)/3_place.odb)
TIMING_CHAN_DB ?= $(call latest_db,$(CHAN_BUILD))
TIMING_TOP_DB ?= $(call latest_db,$(TOP_BUILD))

.PHONY: timing-views
timing-views:
	@mkdir -p $(TIMING_VIEWS)
	LAYOUT_DB=$(TIMING_CHAN_DB) OUT=$(TIMING_VIEWS)/ctt_chan FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads $(TIMING_THREADS) scripts/placed_views.tcl > $(TIMING_VIEWS)/ctt_chan.log 2>&1
	LAYOUT_DB=$(TIMING_TOP_DB) OUT=$(TIMING_VIEWS)/ctt_top FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads $(TIMING_THREADS) scripts/placed_views.tcl > $(TIMING_VIEWS)/ctt_top.log 2>&1
