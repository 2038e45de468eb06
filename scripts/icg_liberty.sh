#!/bin/bash
# Run-time copies of the kit's SEQ Liberty files for one corner, with the
# condition "(ENA) + (!ENA * SE)" taken off the clock gates' arcs:
#   scripts/icg_liberty.sh OUT_DIR CORNER   (CORNER is SS, TT or FF)
# With SE held at 1 by case analysis (test_mode in shift), OpenSTA finds the
# condition false and gives no rising edge through the gate, so every gated
# clock loses its source latency. Without it the arc holds whenever the gate
# passes the clock, which is every case the timer is asked about.
set -euo pipefail

out=$1
corner=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

case $corner in
  SS|TT|FF) ;;
  *) echo "icg_liberty.sh: corner must be SS, TT or FF, not $corner" >&2; exit 1 ;;
esac

mkdir -p "$out"
for flavor in RVT LVT SLVT; do
  source=$lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  target=$out/$(basename "$source")
  [ -f "$source" ] || { echo "icg_liberty.sh: no $source" >&2; exit 1; }
  awk '
    /^  cell \(/ { in_gate = ($0 ~ /cell \(ICG/) }
    in_gate && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; next }
    { print }
    END { if (!removed) exit 1; print "icg_liberty.sh: " removed " conditions removed" > "/dev/stderr" }
  ' "$source" > "$target.tmp" || { echo "icg_liberty.sh: no clock gate condition found in $source" >&2; exit 1; }
  mv "$target.tmp" "$target"
done
