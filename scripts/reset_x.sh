#!/usr/bin/env bash
# Four-state reset check of ctt_top in Icarus; extra arguments go to vvp (+no_reset for the self-test)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_x
mkdir -p "$out"
rm -f "$out/sim" "$out/sim.log"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
# DESIGN_JSON names a release's sources (default: the checkout's own)
design="${DESIGN_JSON:-designs/ctt_top.json}"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Run-time copies of the kit's SRAM models: Icarus can't read their specify
# blocks, and their writes OR into the old word
for ram in fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$platform/$ram.v" > "$out/$ram.v"
done

iverilog -g2012 -o "$out/sim" -s ctt_reset_x_tb \
  tests/reset_x/ICGx2_ASAP7_75t_R.v \
  "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" rtl/fakeregfile_128x64.sv \
  $rtl tests/reset_x/ctt_reset_x_tb.sv 2>&1 | grep -v "warning: timescale" || true
[ -x "$out/sim" ]
vvp -n "$out/sim" "$@" | tee "$out/sim.log" | grep -v "^warning" | tail -15
grep -q "^RESET X PASS" "$out/sim.log"
