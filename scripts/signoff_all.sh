#!/usr/bin/env bash
# Rebuilds both levels of release 1.0 from the checkout, applies release
# 1.1's ECO stages to them, then signs off release 1.2 (release 1.1's
# layouts with 1.2's bench) at each level and runs the project's own checks. Every step runs even after a failure,
# and the script exits 1 if any step failed. SIGNOFF OPEN exits 0, so the
# verdicts are printed at the end.
set -u
cd "$(dirname "$0")/.."
cores="${CORES:-8}"
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs (sign-off's
# --record), after a change that moves the figures
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
log=build/signoff_all
rm -f "$log"/*.failed
mkdir -p "$log"

step() {
  local name="$1"
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "== $name: passed in $(( $(date +%s) - start )) s"
  else
    tail -n 5 "$log/$name.log"
    echo "== $name: FAILED after $(( $(date +%s) - start )) s, see $log/$name.log"
    touch "$log/$name.failed"
  fi
}

# Release 1.0's partition, as its flow builds it, then the 1.1 ECO on it
step chan_layout make chan-final chan-gds CORES="$cores"
step chan_release make chan-1.1-gds CORES="$cores"
step release_sources make release-1.1-sources release-1.2-sources

# The first sign-off pass leaves out rebuilt and faults: rebuilt compares the
# committed views with the hand-off, which is made from this pass's
# netlists and parasitics. The release pass at the end judges everything.
first_pass=lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

# The partition's sign-off runs beside the top's layout, which needs only
# its views and GDS. The top's sign-off reads the partition's verdict, so it
# waits for both. The top's 1.1 ECO starts from release 1.0's routed top,
# which is built on the 1.0 partition's views.
step chan_signoff signoff run signoff/ctt_chan_1_2.toml --only "$first_pass" -j "$cores" &
{
  step chan_views make chan-views CHAN_VIEW_STAGE=6_final CORES="$cores"
  step top_layout make top-final CORES="$cores"
  step chan_release_views make chan-1.1-views CORES="$cores"
  step top_release make top-1.1-gds CORES="$cores"
} &
wait
# The top's sign-off runs beside the own checks that read only the layouts,
# the RTL and the partition's sign-off outputs; flat timing and the block's
# clock report read the top's sign-off outputs, so they come after it.
release=(CHECK_CHAN_ODB=build/ctt_chan_1_1/6_final.odb CHECK_TOP_ODB=build/ctt_top_1_1/6_final.odb
  CHAN_SIGNOFF=build/signoff/ctt_chan_1_2 TOP_SIGNOFF=build/signoff/ctt_top_1_2 DESIGN_JSON=designs/ctt_top_1_2.json)
step top_signoff signoff run signoff/ctt_top_1_2.toml --only "$first_pass" -j "$cores" &
{
  step chan_clock_report make chan-clock-report "${release[@]}"
  step idle_power make idle-power "${release[@]}"
  step scan_shift make scan-shift "${release[@]}"
  step cell_share make cell-share "${release[@]}"
  step floorplan_figures make floorplan-figures "${release[@]}"
  step reset_x make reset-x "${release[@]}"
} &
wait
step flat_timing make flat-timing "${release[@]}"
step clock_report make clock-report "${release[@]}"

# Hand-off from the first pass, then the release pass of each level, the
# partition first since the top's levels check reads its verdict
step handoff make handoff "${release[@]}"
step chan_release_signoff signoff run signoff/ctt_chan_1_2.toml --release -j "$cores" "${record[@]}"
step top_release_signoff signoff run signoff/ctt_top_1_2.toml --release -j "$cores" "${record[@]}"

for level in chan top; do
  printf 'ctt_%s_1_2: %s\n' "$level" \
    "$(grep -o 'SIGNOFF [A-Z]*' "$log/${level}_release_signoff.log" | tail -n 1 || echo 'no verdict')"
done
failed=()
for marker in "$log"/*.failed; do
  [ -e "$marker" ] && failed+=("$(basename "$marker" .failed)")
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every step passed"
