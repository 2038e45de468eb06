#!/usr/bin/env bash
# Rebuilds both levels of release 1.0 from the checkout, applies release
# 1.1's ECO stages to them and release 1.3's functional ECO to the partition,
# then signs off release 1.3 (the top's layout is release 1.1's) at each
# level and runs the project's own checks.
# Every step runs even after a failure, and the script exits 1 if any step
# failed. SIGNOFF OPEN exits 0, so the verdicts are printed at the end.
set -u
cd "$(dirname "$0")/.."
cores="${CORES:-8}"
# SIGNOFF_RECORD=1 renews runs/signoff.csv (sign-off's --record) after a
# change that moves the figures. A release run compares with the record and
# never writes it, so the record comes from a full run of its own first.
record="${SIGNOFF_RECORD:-0}"
log=build/signoff_all
rm -f "$log"/*.failed "$log"/*.done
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
  touch "$log/$name.done"
}

# Waits until another branch's step has ended, passed or not
after() {
  until [ -e "$log/$1.done" ]; do sleep 20; done
}

# Sign-off outputs for the hand-off and the own timing checks: each level's
# final netlists and parasitics from a sign-off run of the parasitics check
# alone, in a folder of its own. The release passes then judge everything.
chan_outputs=build/signoff/outputs_ctt_chan_1_3
top_outputs=build/signoff/outputs_ctt_top_1_3
release=(CHECK_CHAN_ODB=build/ctt_chan_1_3/6_final.odb CHECK_TOP_ODB=build/ctt_top_1_1/6_final.odb
  CHAN_SIGNOFF="$chan_outputs" TOP_SIGNOFF="$top_outputs" DESIGN_JSON=designs/ctt_top_1_3.json)

# Release 1.0's partition, as its flow builds it
step chan_layout make chan-final chan-gds CORES="$cores"
step release_sources make release-1.1-sources release-1.2-sources release-1.3-sources

# The partition's branch: its 1.1 ECO and views, which the top's 1.1 stages
# are built on, its 1.3 ECO and views for the hand-off, and its sign-off
# runs; the release run waits for the top's layout, which one of its faults
# reads
{
  step chan_release make chan-1.1-gds CORES="$cores"
  step chan_release_views make chan-1.1-views CORES="$cores"
  step chan_1_3 make chan-1.3-gds chan-1.3-views CORES="$cores"
  step chan_outputs signoff run signoff/ctt_chan_1_3.toml --only parasitics --out "$chan_outputs" -j "$cores"
  step chan_handoff make handoff-chan "${release[@]}"
  step chan_clock_report make chan-clock-report "${release[@]}"
  if [ "$record" = 1 ]; then
    step chan_record_signoff signoff run signoff/ctt_chan_1_3.toml --record --out build/signoff/record_ctt_chan_1_3 -j "$cores"
  fi
  # Its fault cells_to_slvt runs the flat SLVT share, which reads the top's
  # final layout as well
  after top_release
  step chan_release_signoff signoff run signoff/ctt_chan_1_3.toml --release -j "$cores"
} &
# The top's branch: release 1.0's top on the 1.0 partition's views, its 1.1
# ECO on the 1.1 partition's views, and the block's GDS with the 1.3
# partition
{
  step chan_views make chan-views CHAN_VIEW_STAGE=6_final CORES="$cores"
  step top_layout make top-final CORES="$cores"
  after chan_release_views
  step top_release make top-1.1-gds CORES="$cores"
  after chan_1_3
  step top_1_3 make top-1.3-gds CORES="$cores"
  # The own checks that read only the layouts and the RTL run beside the
  # top's outputs; flat timing and the block's clock report read those.
  step top_outputs signoff run signoff/ctt_top_1_3.toml --only parasitics --out "$top_outputs" -j "$cores" &
  {
    step idle_power make idle-power "${release[@]}"
    step scan_shift make scan-shift "${release[@]}"
    step cell_share make cell-share "${release[@]}"
    step floorplan_figures make floorplan-figures "${release[@]}"
    step reset_x make reset-x "${release[@]}"
  } &
  wait
  after chan_outputs
  step flat_timing make flat-timing "${release[@]}"
  step clock_report make clock-report "${release[@]}"
  step handoff make handoff "${release[@]}"
  # The top's levels check reads the partition's release verdict
  after chan_release_signoff
  if [ "$record" = 1 ]; then
    step top_record_signoff signoff run signoff/ctt_top_1_3.toml --record --out build/signoff/record_ctt_top_1_3 -j "$cores"
  fi
  step top_release_signoff signoff run signoff/ctt_top_1_3.toml --release -j "$cores"
} &
wait

for level in chan top; do
  printf 'ctt_%s_1_3: %s\n' "$level" \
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
