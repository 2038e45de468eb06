#!/usr/bin/env bash
# Hand-off netlists and parasitics in the layout of a sign-off output folder:
#   tests/faults/signoff_outputs.sh OUT
# A fault's copy of the project holds only the reports of the sign-off runs,
# so the timing checks read the hand-off's copies of the same files.
set -euo pipefail
out=$1

for level in ctt_chan ctt_top; do
  mkdir -p "$out/$level/layout" "$out/$level/parasitics"
  ln -sfn "$(realpath -m -s --relative-to="$out/$level/layout" "build/handoff/netlist/$level.v")" "$out/$level/layout/final.v"
  for corner in SS TT FF; do
    ln -sfn "$(realpath -m -s --relative-to="$out/$level/parasitics" "build/handoff/spef/${level}_$corner.spef")" \
      "$out/$level/parasitics/$corner.spef"
  done
done
