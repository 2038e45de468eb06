# ciampino-ctt

SIGNOFF ?= signoff
CORES   ?= 8
# 1: the sign-off runs of make signoff renew runs/signoff.csv
SIGNOFF_RECORD ?= 0

.PHONY: all ci model bench bench-chan mutants early signoff clean

all: ci

# The own checks and the hand-off judge the current release, 1.3: its
# sources and sign-off outputs, the partition's layout of release 1.3 and
# the top's of release 1.1, which it keeps
DESIGN_JSON ?= designs/ctt_top_1_3.json
CHAN_SIGNOFF ?= build/signoff/ctt_chan_1_3
TOP_SIGNOFF ?= build/signoff/ctt_top_1_3
CHECK_CHAN_ODB ?= build/ctt_chan_1_3/6_final.odb
CHECK_TOP_ODB ?= build/ctt_top_1_1/6_final.odb
export DESIGN_JSON

-include flow/flow.mk flow/top.mk flow/own_checks.mk flow/timing_checks.mk
# Release 1.1: the ECO stages on release 1.0's databases, and its own tests
-include flow/release.mk flow/release_chan.mk flow/release_top.mk flow/tests_1_1.mk
# Release 1.2: the bench fixes and the seed regression
-include flow/release_1_2.mk
# Release 1.3: the quarantine counts from the expiry, as a functional ECO on the partition
-include flow/release_1_3.mk

# Checks that run on every landing
ci:
	bash scripts/ci_checks.sh

# Murphi models of the tag protocol and the record pipeline (not in CI)
model:
	$(MAKE) -C model

bench: release-1.3-sources
	$(SIGNOFF) run signoff/ctt_top_1_3.toml --only lock,design,bench --out build/signoff/bench_top -j $(CORES)

bench-chan: release-1.3-sources
	$(SIGNOFF) run signoff/ctt_chan_1_3.toml --only lock,design,bench --out build/signoff/bench_chan -j $(CORES)

mutants: release-1.3-sources
	$(SIGNOFF) run signoff/ctt_top_1_3.toml --only mutants --out build/signoff/mutants_top -j $(CORES)

# Both levels from the checkout to GDS, sign-off at each level and the own
# checks (hours; outside CI)
signoff:
	CORES=$(CORES) SIGNOFF_RECORD=$(SIGNOFF_RECORD) bash scripts/signoff_all.sh

clean:
	rm -rf build/*

# Hand-off views for chip integration from the routed databases and the
# sign-off outputs (after make signoff), and the check of the Liberty views
# against flat timing. They run in a make of their own, so that no layout
# stage can start from here.
.PHONY: handoff handoff-chan view-check view-check-selftest handoff-gds-selftest
handoff handoff-chan view-check view-check-selftest handoff-gds-selftest:
	$(MAKE) --no-print-directory -f flow/handoff.mk $@ CHAN_BUILD=$(CHAN_1_3_BUILD) TOP_BUILD=$(TOP_1_3_BUILD) \
	  CHAN_VIEWS=$(CHAN_1_3_VIEWS) CHAN_SIGNOFF=$(CHAN_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF)

# Committed copies of each level's hand-off abstract and timing models, which
# the rebuilt check of its sign-off configuration compares with build/handoff.
# They are copied as built, so make handoff comes first.
views_files = $(foreach level,ctt_chan ctt_top,views/$(level)/$(level).lef \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach side,max min,views/$(level)/$(level)_$(mode)_$(corner)_$(side).lib))))

.PHONY: views
views:
	@mkdir -p views/ctt_chan views/ctt_top
	@for view in $(views_files); do \
	  case $$view in *.lef) built=build/handoff/lef ;; *) built=build/handoff/lib ;; esac; \
	  cp $$built/$${view##*/} $$view || exit 1; \
	done
	@echo "views: $(words $(views_files)) files copied from build/handoff"

# Four-state reset check, and its self-test on a run without reset
reset-x:
	bash scripts/reset_x.sh

reset-x-selftest:
	! bash scripts/reset_x.sh +no_reset
