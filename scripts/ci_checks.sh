#!/usr/bin/env bash
# Checks run on every landing; each step is one test
set -uo pipefail

cores="${CORES:-8}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Function: lock, design, bench and mutants
step top-function signoff run signoff/ctt_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top -j "$cores"
step chan-function signoff run signoff/ctt_chan.toml --only lock,design,bench --out build/ci/chan -j "$cores"

# Four-state reset check, and its self-test without a reset
step reset-x make reset-x
step reset-x-fails-without-reset make reset-x-selftest

# Partition through global placement and scan stitch: constraints, memories
# and supplies in both modes, the floorplan rules and their self-test, and
# the early sign-off checks of its constraints and taps
step chan-place make chan-gpl-check CORES="$cores"
step chan-floorplan-rules make chan-floorplan-check CORES="$cores"
step floorplan-check-fails-on-bad-case make floorplan-check-selftest CORES="$cores"
step chan-early signoff run signoff/ctt_chan.toml --early build/ctt_chan/3_scan.odb --out build/ci/chan_early -j "$cores"

# Top constraints on its synthesized netlist
step top-synth make top-synth CORES="$cores"
step top-early signoff run signoff/ctt_top.toml --early build/ctt_top/synth.v --out build/ci/top_early -j "$cores"

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
