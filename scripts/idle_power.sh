#!/usr/bin/env bash
# Idle standard-cell power of the block (top and four partitions) against its power under the sustained workload
# usage: idle_power.sh CHAN_ODB TOP_ODB   (CORNER=typical or slow, POWER_OUT sets the output folder,
# IDLE_TEST names the bench run taken as idle)
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: idle_power.sh CHAN_ODB TOP_ODB"
chan_odb="${1:?$usage}"
top_odb="${2:?$usage}"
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

for odb in "$chan_odb" "$top_odb"; do
  [ -f "$odb" ] || fail "no database $odb"
done

# The bench as signoff builds it, inside a wrapper that dumps the block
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
# with the dump over that window. The partition's database and the top's
# are measured side by side, one thread each.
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

  pids=()
  for database in "ctt_chan:$chan_odb" "ctt_top:$top_odb"; do
    level="${database%%:*}"
    LEVEL=$level ODB="${database#*:}" VCD="$out/$run.vcd" FROM_NS="$from" TO_NS="$to" OUT="$out" RUN=$run \
      CORNER="$corner" timeout 1200 openroad -no_init -exit -threads 1 scripts/idle_power.tcl \
      > "$out/$run.$level.power.log" 2>&1 &
    pids+=($!)
  done
  failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  [ "$failed" = 0 ] || fail "no power for the $run run (see $out/$run.ctt_*.power.log)"
  for scope in ctt_top u_chan0 u_chan1 u_chan2 u_chan3; do
    grep -q '^Total' "$out/$run.$scope.power.rpt" || fail "no power report of $scope for the $run run"
  done
  rm -f "$out/$run.vcd"
  eval "${run}_window=\"$from to $to ns of +test=$test\""
done

# Standard cells are the sequential, combinational and clock groups. The
# memories stand in the macro group and are left out, and so are the
# partitions in the top's report, which are measured on their own.
status=0
python3 - "$out" "$chan_odb" "$top_odb" "$corner" "$limit_pct" "$idle_window" "$workload_window" >> "$summary" <<'PYTHON' || status=$?
import re
import sys
out, chan_odb, top_odb, corner, limit, idle_window, workload_window = sys.argv[1:]
scopes = ("ctt_top", "u_chan0", "u_chan1", "u_chan2", "u_chan3")
groups = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
keys = ("nets", "annotated_nets", "annotated_registers", "netlist_registers", "toggling_registers", "annotated_gates",
        "netlist_gates", "annotated_macro_pins", "macro_pins", "annotated_inputs", "window_ns")
number = r"-?\d+(\.\d+)?([eE][-+]?\d+)?"
fixed = (r"Group\s+Internal\s+Switching\s+Leakage\s+Total", r"Power\s+Power\s+Power\s+Power \(Watts\)", r"-+",
         rf"({number}%\s+){{2}}{number}%")

# Every line of a report must be one that we know
def read(run, scope):
    path = f"{out}/{run}.{scope}.power.rpt"
    power, counts = {}, {}
    for line in open(path):
        words = line.split()
        if not words or any(re.fullmatch(pattern, line.strip()) for pattern in fixed):
            continue
        if len(words) == 6 and words[0] in groups and all(re.fullmatch(number, word) for word in words[1:5]) \
                and re.fullmatch(rf"{number}%", words[5]):
            power[words[0]] = float(words[4]) * 1e3
        elif len(words) == 2 and words[0] in keys and re.fullmatch(number, words[1]):
            counts[words[0]] = float(words[1])
        else:
            print(f"{path}: unparsed line: {line.rstrip()}")
            sys.exit(2)
    for name in groups + keys:
        if name not in power and name not in counts:
            print(f"{path}: no {name} in the power report")
            sys.exit(2)
    power["cells"] = power["Sequential"] + power["Combinational"] + power["Clock"]
    if power["cells"] <= 0.0:
        print(f"{path}: no standard-cell power")
        sys.exit(2)
    for annotated, total, what in (("annotated_registers", "netlist_registers", "registers"),
                                   ("annotated_gates", "netlist_gates", "clock gates"),
                                   ("annotated_macro_pins", "macro_pins", "macro outputs")):
        if counts[total] == 0 or counts[annotated] < counts[total]:
            print(f"{path}: {counts[annotated]:.0f} of {counts[total]:.0f} {what} have activity from the run")
            sys.exit(2)
    return power, counts

idle = {scope: read("idle", scope) for scope in scopes}
load = {scope: read("workload", scope) for scope in scopes}
for levels in (idle, load):
    levels["block"] = ({name: sum(levels[scope][0][name] for scope in scopes)
                        for name in ("cells", "Sequential", "Combinational", "Clock", "Macro")}, {})
ratio = 100.0 * idle["block"][0]["cells"] / load["block"][0]["cells"]
verdict = "PASS" if ratio <= float(limit) else "FAIL"

print(f"ctt_top: {top_odb}")
print(f"ctt_chan: {chan_odb}, once for each of u_chan0 to u_chan3 with that instance's activity")
print(f"{corner} corner, activity from RTL runs of the testbench")
print(f"idle window {idle_window}, workload window {workload_window}")
print()
print(f"{'standard cells, mW':20s} {'idle':>9s} {'workload':>9s} {'ratio':>7s}")
for scope in scopes + ("block",):
    cells_idle, cells_load = idle[scope][0]["cells"], load[scope][0]["cells"]
    print(f"{scope:20s} {cells_idle:9.4f} {cells_load:9.4f} {100 * cells_idle / cells_load:6.2f}%")
print()
print(f"{'mW':20s}" + "".join(f" {name:>19s}" for name in ("sequential", "combinational", "clock", "memories")))
print(f"{'':20s}" + " {:>9s} {:>9s}".format("idle", "workload") * 4)
for scope in scopes + ("block",):
    row = "".join(f" {idle[scope][0][name]:9.4f} {load[scope][0][name]:9.4f}"
                  for name in ("Sequential", "Combinational", "Clock", "Macro"))
    print(f"{scope:20s}{row}")
print()
print(f"idle standard-cell power of the block is {ratio:.2f}% of the workload's (at most {limit}%); "
      f"memories are left out")
for run, levels in (("idle", idle), ("workload", load)):
    for scope in scopes:
        counts = levels[scope][1]
        print(f"{run} {scope}: activity from the run on {counts['annotated_nets']:.0f} of {counts['nets']:.0f} nets "
              f"({100 * counts['annotated_nets'] / counts['nets']:.1f}%): outputs of {counts['annotated_registers']:.0f} "
              f"of {counts['netlist_registers']:.0f} registers ({counts['toggling_registers']:.0f} toggling), "
              f"{counts['annotated_gates']:.0f} of {counts['netlist_gates']:.0f} clock gates, "
              f"{counts['annotated_macro_pins']:.0f} of {counts['macro_pins']:.0f} macro outputs, "
              f"{counts['annotated_inputs']:.0f} input bits and clk_root; the rest is propagated by the timer")
print()
print(f"idle-power: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
[ "$status" -le 1 ] || fail "the power reports were not read"
cat "$summary"
exit "$status"
