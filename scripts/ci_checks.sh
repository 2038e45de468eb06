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

# Function: lock, design, bench, coverage and mutants at the top
function_group() {
  step top-function signoff run signoff/ctt_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/top -j "$function_cores"
}
order+=(top-function)

# Partition: its bench, then placement through the scan stitch with the
# constraints, memories and supplies in both modes, the floorplan rules and
# their self-test, and the early sign-off checks of constraints and taps
partition_group() {
  step chan-function signoff run signoff/ctt_chan.toml --only lock,design,bench --out build/ci/chan -j "$partition_cores"
  step chan-place make chan-gpl-check CORES="$partition_cores"
  step chan-floorplan-rules make chan-floorplan-check CORES="$partition_cores"
  step floorplan-check-fails-on-bad-case make floorplan-check-selftest CORES="$partition_cores"
  step chan-early signoff run signoff/ctt_chan.toml --early build/ctt_chan/3_scan.odb --out build/ci/chan_early \
    -j "$partition_cores"
}
order+=(chan-function chan-place chan-floorplan-rules floorplan-check-fails-on-bad-case chan-early)

# Four-state reset check and its self-test, then the top's constraints on
# its synthesized netlist
top_group() {
  step reset-x make reset-x
  step reset-x-fails-without-reset make reset-x-selftest
  step top-synth make top-synth CORES="$top_cores"
  step top-early signoff run signoff/ctt_top.toml --early build/ctt_top/synth.v --out build/ci/top_early -j "$top_cores"
}
order+=(reset-x reset-x-fails-without-reset top-synth top-early)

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
