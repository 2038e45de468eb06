#!/usr/bin/env bash
# Checks run on every landing; each step is one test
# Three independent groups run side by side, each at a pinned thread count,
# and their steps are reported in a fixed order once all have ended.
set -uo pipefail

function_cores="${FUNCTION_CORES:-6}"
partition_cores="${PARTITION_CORES:-4}"
top_cores="${TOP_CORES:-2}"

# Sign-off refuses an output folder that holds an earlier run
rm -rf build/ci
results=build/ci/steps
mkdir -p "$results"
order=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$results/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$results/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$results/$name.status"
  fi
}

# Function: lock, design, bench, coverage and mutants at the top, on the
# sources of the current release (rtl/ and tb/ with the patches of eco/)
function_group() {
  step top-function signoff run signoff/ctt_top_1_3.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/top -j "$function_cores"
}
order+=(top-function)

# Partition: its bench, then placement through the scan stitch with the
# constraints, memories and supplies in both modes, the floorplan rules and
# their self-test, the early sign-off checks of constraints and taps, and
# the proof of release 1.3's patch against the new RTL's netlist with its
# self-test
# The partition's layout flow is release 1.0's, unchanged; release 1.0's
# bench runs once more on its own sources, which the base flow builds
partition_group() {
  step chan-function signoff run signoff/ctt_chan_1_3.toml --only lock,design,bench --out build/ci/chan -j "$partition_cores"
  step base-function signoff run signoff/ctt_top.toml --only lock,design,bench --out build/ci/base -j "$partition_cores"
  step chan-place make chan-gpl-check CORES="$partition_cores"
  step chan-floorplan-rules make chan-floorplan-check CORES="$partition_cores"
  step floorplan-check-fails-on-bad-case make floorplan-check-selftest CORES="$partition_cores"
  step chan-early signoff run signoff/ctt_chan_1_3.toml --early build/ctt_chan/3_scan.odb --out build/ci/chan_early \
    -j "$partition_cores"
  step chan-patch make chan-1.3-patch-check CORES="$partition_cores"
  step chan-patch-fails-on-bad-case make chan-1.3-patch-selftest CORES="$partition_cores"
}
order+=(chan-function base-function chan-place chan-floorplan-rules floorplan-check-fails-on-bad-case chan-early
  chan-patch chan-patch-fails-on-bad-case)

# Four-state reset check and its self-test, then the top's constraints on
# its synthesized netlist
top_group() {
  step reset-x make reset-x DESIGN_JSON=designs/ctt_top_1_3.json
  step reset-x-fails-without-reset make reset-x-selftest DESIGN_JSON=designs/ctt_top_1_3.json
  step expiry-saturation make expiry-saturation
  step expiry-saturation-fails-on-bad-case make expiry-saturation-selftest
  step top-synth make top-1.1-synth CORES="$top_cores"
  step top-early signoff run signoff/ctt_top_1_3.toml --early build/ctt_top_1_1/synth.v --out build/ci/top_early \
    -j "$top_cores"
  step regress-fails-on-bad-case make regress-selftest
  step regress-classes-make-the-bench-fix make regress-classes-selftest
  step quarantine-fails-on-bad-case make quarantine-selftest
}
order+=(reset-x reset-x-fails-without-reset expiry-saturation expiry-saturation-fails-on-bad-case top-synth top-early
  regress-fails-on-bad-case regress-classes-make-the-bench-fix quarantine-fails-on-bad-case)

# The release's sources first: every group reads them
make release-1.1-sources release-1.2-sources release-1.3-sources > "$results/release-sources.log" 2>&1 || { cat "$results/release-sources.log"; exit 1; }

function_group &
partition_group &
top_group &
wait

passed=0
failed=0
failures=""
for name in "${order[@]}"; do
  echo "=== $name"
  cat "$results/$name.log" 2>/dev/null
  read -r verdict seconds < "$results/$name.status" 2>/dev/null || { verdict=FAIL; seconds=0; }
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($seconds s)"
  fi
done

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
