#!/usr/bin/env bash
# Scan shift through every chain of the partition and, given its database, the top
# usage: scan_shift.sh CHAN_ODB [TOP_ODB]   (SCAN_OUT sets the output folder)
set -euo pipefail
cd "$(dirname "$0")/.."

chan_odb="${1:?usage: scan_shift.sh CHAN_ODB [TOP_ODB]}"
top_odb="${2:-}"
out="${SCAN_OUT:-build/checks/scan-shift}"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
rm -rf "$out"
mkdir -p "$out"
summary="$out/summary.txt"
verdict=PASS

# Kit models: combinational cells as shipped, sequential cells and
# memories from our own copies (no UDP tables, no specify blocks)
cells=(tests/scan_shift/asap7_seq.v "$platform/stdcell/empty.v")
for group in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  cells+=("$platform/stdcell/asap7sc7p5t_$group.v")
done
for ram in fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' "$platform/$ram.v" > "$out/$ram.v"
  cells+=("$out/$ram.v")
done
cells+=(rtl/fakeregfile_128x64.sv)

# One level: chains from the database, then the shift in Verilator
run_level() {
  local level="$1" odb="$2" chains="$3"
  local dir="$out/$level"
  shift 3
  mkdir -p "$dir"
  if ! ODB="$odb" OUT="$dir" "$@" timeout 600 openroad -no_init -exit scripts/scan_shift.tcl > "$dir/chains.log" 2>&1 \
      || [ ! -s "$dir/chains.txt" ]; then
    echo "$level: chains not traced in $odb: $(grep -m1 -i error "$dir/chains.log" || tail -1 "$dir/chains.log")" >> "$summary"
    verdict=FAIL
    return 1
  fi

  # The kit has behavioural models for RVT only; the flavors share functions
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$dir/netlist.v" > "$dir/netlist_r.v"
  local netlists=("$dir/netlist_r.v")
  if [ "$level" = ctt_top ]; then
    netlists+=("$out/ctt_chan/netlist_r.v")
  fi
  if ! timeout 1500 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_shift_tb -DSCAN_DUT="$level" -GCHAINS="$chains" --Mdir "$dir/obj" -o sim \
      tests/scan_shift/scan_shift_tb.sv "${netlists[@]}" "${cells[@]}" > "$dir/build.log" 2>&1; then
    echo "$level: the simulation did not build (see $dir/build.log)" >> "$summary"
    verdict=FAIL
    return 1
  fi

  local args
  args=$(awk '{printf "+length%s=%s +inverting%s=%s ", $2, $4, $2, $6}' "$dir/chains.txt")
  timeout 600 "$dir/obj/sim" $args > "$dir/sim.log" 2>&1 || true
  {
    echo "$level: $odb"
    sed 's/^/  /' "$dir/chains.txt"
    grep '^chain' "$dir/sim.log" | sed 's/^/  /'
  } >> "$summary"
  if ! grep -q '^SCAN SHIFT PASS' "$dir/sim.log"; then
    echo "  $(grep -m1 'SCAN SHIFT FAIL' "$dir/sim.log" || echo 'no verdict from the simulation')" >> "$summary"
    verdict=FAIL
  fi
}

echo "Length is the number of scan flops from scan_in to scan_out, in shift cycles, and a chain inverts" > "$summary"
echo "when it has an odd number of inverting stages (SDFH QN and inverters); lockup latches add none." >> "$summary"
echo >> "$summary"
run_level ctt_chan "$chan_odb" 2 env || true
if [ -n "$top_odb" ] && [ -s "$out/ctt_chan/chains.txt" ]; then
  run_level ctt_top "$top_odb" 10 env CHAN_CHAINS="$out/ctt_chan/chains.txt" || true
fi
echo >> "$summary"
echo "scan-shift: $verdict" >> "$summary"
cat "$summary"
[ "$verdict" = PASS ]
