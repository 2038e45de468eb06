#!/usr/bin/env bash
# Idle standard-cell power of partition 0 against its power under the sustained workload
# usage: idle_power.sh CHAN_ODB   (CORNER=typical or slow, POWER_OUT sets the output folder,
# IDLE_TEST names the bench run taken as idle)
set -euo pipefail
cd "$(dirname "$0")/.."

odb="${1:?usage: idle_power.sh CHAN_ODB}"
out="${POWER_OUT:-build/checks/idle-power}"
corner="${CORNER:-slow}"
limit_pct=15
rm -rf "$out"
mkdir -p "$out"
summary="$out/summary.txt"

fail() {
  echo "$1" >> "$summary"
  echo "idle-power: FAIL" >> "$summary"
  cat "$summary"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"

# The bench as signoff builds it, inside a wrapper that dumps u_chan0
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
design="${DESIGN_JSON:-designs/ctt_top.json}"
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
includes=$(python3 -c 'import json, sys; print(" ".join("-I" + folder for folder in json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design")
for ram in fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$platform/$ram.v" > "$out/$ram.v"
done
timeout 1200 verilator --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 -j 3 \
  -Wno-fatal -Wno-lint -Wno-style $includes --top-module ctt_power_tb --Mdir "$out/obj" -o sim \
  tests/scan_shift/asap7_seq.v "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" rtl/fakeregfile_128x64.sv \
  $files tests/idle_power/ctt_power_tb.sv > "$out/build.log" 2>&1 || fail "the bench did not build (see $out/build.log)"

# Each run twice: as the bench runs it, for its verdict and window, then
# with the dump over that window
for pair in "idle:${IDLE_TEST:-idle}" workload:workload; do
  run="${pair%%:*}"
  test="${pair#*:}"
  timeout 300 "$out/obj/sim" +test=$test +period_ns=1.1765 > "$out/$run.log" 2>&1 || true
  grep -q '^BENCH PASS' "$out/$run.log" || fail "the $test run does not pass (see $out/$run.log)"
  from=$(awk -v key="${test}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$out/$run.log")
  to=$(awk -v key="${test}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$out/$run.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $test run prints no window"
  timeout 300 "$out/obj/sim" +test=$test +period_ns=1.1765 +dump_from_ns="$from" +dump_to_ns="$to" \
    +dump_file="$out/$run.vcd" > "$out/$run.dump.log" 2>&1 || true
  grep -q '^POWER DUMP' "$out/$run.dump.log" || fail "the $run run gave no dump (see $out/$run.dump.log)"
  ODB="$odb" VCD="$out/$run.vcd" FROM_NS="$from" TO_NS="$to" OUT="$out" RUN=$run CORNER="$corner" \
    timeout 900 openroad -no_init -exit scripts/idle_power.tcl > "$out/$run.power.log" 2>&1 \
    || fail "no power for the $run run (see $out/$run.power.log)"
  grep -q '^Total' "$out/$run.power.rpt" || fail "no power report for the $run run"
  rm -f "$out/$run.vcd"
  eval "${run}_window=\"$from to $to ns of +test=$test\""
done

# Standard cells are the sequential, combinational and clock groups; the
# memories stand in the macro group and are left out
status=0
python3 - "$out" "$odb" "$corner" "$limit_pct" "$idle_window" "$workload_window" >> "$summary" <<'PYTHON' || status=$?
import sys
out, odb, corner, limit, idle_window, workload_window = sys.argv[1:]

def read(run):
    groups, counts = {}, {}
    for line in open(f"{out}/{run}.power.rpt"):
        words = line.split()
        if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            groups[words[0]] = float(words[4]) * 1e3
        elif len(words) == 2 and words[0].islower():
            counts[words[0]] = float(words[1])
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        if group not in groups:
            print(f"{run}: no {group} row in the power report")
            sys.exit(2)
    groups["cells"] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    return groups, counts

idle, idle_counts = read("idle")
load, load_counts = read("workload")
ratio = 100.0 * idle["cells"] / load["cells"]
verdict = "PASS" if ratio <= float(limit) else "FAIL"
print(f"ctt_chan: {odb}, {corner} corner, activity of u_chan0 from RTL runs of the testbench")
print(f"idle window {idle_window}, workload window {workload_window}")
print()
print(f"{'mW':14s} {'idle':>9s} {'workload':>9s}")
for group in ("Sequential", "Combinational", "Clock", "cells", "Macro"):
    label = "standard cells" if group == "cells" else group.lower()
    print(f"{label:14s} {idle[group]:9.4f} {load[group]:9.4f}")
print()
print(f"idle standard-cell power is {ratio:.2f}% of the workload's (at most {limit}%); memories are left out")
for run, counts in (("idle", idle_counts), ("workload", load_counts)):
    print(f"{run}: activity from the run on {counts['annotated_nets']:.0f} of {counts['nets']:.0f} nets "
          f"({100 * counts['annotated_nets'] / counts['nets']:.1f}%): outputs of {counts['annotated_registers']:.0f} "
          f"of {counts['netlist_registers']:.0f} registers ({counts['toggling_registers']:.0f} toggling), "
          f"{counts['annotated_gates']:.0f} clock gates, {counts['annotated_inputs']:.0f} input bits and clk_root; "
          f"the rest is propagated by the timer")
print()
print(f"idle-power: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
[ "$status" -le 1 ] || fail "the power reports were not read"
cat "$summary"
exit "$status"
