# Release 1.2: release 1.1's RTL and layouts with the bench fixes of
# eco/1.2, and the seed regression of the block's bench.

RELEASE_1_2_SOURCES ?= build/1.2
release_1_2_patches = eco/1.1/rtl.patch eco/1.1/tb.patch eco/1.2/tb.patch

.PHONY: release-1.2-sources regress regress-selftest

release-1.2-sources:
	@flow/scripts/release_sources.sh $(RELEASE_1_2_SOURCES) $(release_1_2_patches)

# Seed regression (outside CI): every test of the bench over 200 seeds, 400
# for expiry and axi, side by side. REGRESS_RELEASE picks the sources.
REGRESS_RELEASE ?= 1.3
REGRESS_JOBS ?= 8
regress_design = designs/ctt_top_$(subst .,_,$(REGRESS_RELEASE)).json

regress: release-1.1-sources release-1.2-sources release-1.3-sources
	python3 scripts/regress.py --design $(regress_design) --out build/regress/$(REGRESS_RELEASE) \
	  --jobs $(REGRESS_JOBS) --label "release $(REGRESS_RELEASE), commit $$(git rev-parse --short HEAD)"

# Release 1.1's bench fails seed 5 of the expiry test: the regression must say so
regress-selftest: release-1.1-sources
	@mkdir -p build/regress
	@if python3 scripts/regress.py --design designs/ctt_top_1_1.json --out build/regress/selftest \
	  --jobs 2 --tests expiry:1 --first-seed 5 > build/regress/selftest.log 2>&1; then \
	  echo "regress passed release 1.1's expiry seed 5, which fails"; exit 1; fi
	@grep "^| expiry | 5 to 5 (1) | 1 | 5 |" build/regress/selftest.log
	@echo "regress failed release 1.1's expiry seed 5, as it must"

# Release 1.1's bench with the five fault classes of eco/1.2/tb.patch (one
# patch each in tests/regress/classes) added one by one and left out one by
# one, over the seeds of the tests that failed (outside CI; runs/regress.rst)
.PHONY: regress-classes regress-classes-selftest
regress-classes: release-1.1-sources release-1.2-sources
	bash scripts/regress_classes.sh

# The class patches together give release 1.2's bench, and leaving any one out
# must not
regress-classes-selftest: release-1.1-sources release-1.2-sources
	@bash scripts/regress_classes.sh --check-only
	@for c in scanner_load write_history log_read table_codes release_bound; do \
	  if bash scripts/regress_classes.sh --check-only --drop $$c > /dev/null 2>&1; then \
	    echo "regress-classes-selftest: the patches without $$c still give release 1.2's bench"; exit 1; fi; \
	  echo "without $$c the class patches are not release 1.2's bench, as they must not be"; done
