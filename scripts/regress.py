#!/usr/bin/env python3
"""Seed regression of the block's bench on a release's sources.

A simulation campaign beside sign-off, whose bench stays the judge. It builds
the bench of a design file (designs/*.json: the release's RTL and bench) with
Verilator, as sign-off's bench builds it, and runs each test over many values
of +seed, side by side, each run as sign-off runs it
(+verilator+seed+1 +period_ns=PERIOD). A run passes only if it exits 0 and
prints BENCH PASS; a crash, a time-out or a run with neither line fails.

    regress.py --design designs/ctt_top_1_1.json --out build/regress/1.1 \
        --jobs 6 [--seeds 200] [--tests expiry:400,axi:400,...]

Writes OUT/summary.rst (table by test, the failing seeds, the first failure
message of each) and OUT/runs.csv (one row a run), and exits 1 if any run
failed.
"""
import argparse
import concurrent.futures as cf
import csv
import json
import os
import re
import subprocess
import sys
import time

# The tests of the bench and the number of seeds each gets by default. Every
# test draws its stimulus from +seed; expiry and axi get more.
DEFAULT_TESTS = {
    "workload": 200, "idle": 200, "random": 200, "expiry": 400, "race": 200,
    "host_reset": 200, "block_reset": 200, "axi": 400, "backpressure": 200,
    "contract": 200, "one_parity": 200, "quarantine": 200,
}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")


def build(design, out, threads):
    """Builds the bench binary from the design file's RTL and bench."""
    os.makedirs(out, exist_ok=True)
    models = []
    # run-time copies of the kit's SRAM models, whose writes OR into the old word
    for ram in ("fakeram_256x64", "fakeram7_256x32"):
        text = open(os.path.join(PLATFORM, ram + ".v")).read()
        fixed = text.replace("<= (wd_in) | (mem[addr_in]);", "<= (wd_in);")
        if fixed == text:
            sys.exit(f"regress: the write of {ram}'s model was not found")
        path = os.path.join(out, ram + ".v")
        with open(path, "w") as f:
            f.write("/* verilator coverage_off */\n" + fixed)
        models.append(path)
    models.append("tests/reset_x/ICGx2_ASAP7_75t_R.v")
    rtl = design["files"]
    bench = design["bench"]["files"]
    inc = design["bench"].get("inc", []) + design.get("inc", [])
    rtl_dirs = sorted({os.path.dirname(f) for f in rtl})
    cmd = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "--Mdir", os.path.join(out, "obj"), "--binary", "-j", str(threads),
           "--top-module", design["bench"]["top"], "-o", "bench",
           "--x-initial", "unique", "--x-assign", "unique"]
    cmd += [f"-I{d}" for d in inc + rtl_dirs] + models + rtl + bench
    log = os.path.join(out, "build.log")
    with open(log, "w") as f:
        r = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT)
    binary = os.path.join(out, "obj", "bench")
    if r.returncode != 0 or not os.path.exists(binary):
        sys.exit(f"regress: the bench did not build, see {log}")
    return binary


def first_failure(text):
    for line in text.splitlines():
        if "FAIL" in line or "Error" in line or "error" in line.split(":")[0]:
            return line.strip()
    return ""


def run_one(binary, out, test, seed, period, timeout):
    log = os.path.join(out, "logs", f"{test}.{seed}.log")
    cmd = [binary, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        r = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        text = r.stdout.decode(errors="replace")
        code = r.returncode
    except subprocess.TimeoutExpired as e:
        text = (e.stdout or b"").decode(errors="replace") + f"\nREGRESS: time-out after {timeout} s\n"
        code = -1
    with open(log, "w") as f:
        f.write(" ".join(cmd) + "\n" + text)
    passed = code == 0 and re.search(r"^BENCH PASS", text, re.M) is not None \
        and re.search(r"BENCH FAIL", text) is None
    message = ""
    if not passed:
        message = first_failure(text) or (f"exit code {code}, no BENCH PASS line"
                                          if code != -1 else f"time-out after {timeout} s")
    return test, seed, passed, message, round(time.time() - start, 1)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--design", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=6)
    ap.add_argument("--seeds", type=int, default=0, help="seeds for every test (default: by test)")
    ap.add_argument("--first-seed", type=int, default=1)
    ap.add_argument("--tests", default="", help="TEST[:SEEDS],... (default: all tests)")
    ap.add_argument("--timeout", type=int, default=300)
    ap.add_argument("--label", default="")
    args = ap.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    tests = {}
    if args.tests:
        for item in args.tests.split(","):
            name, _, n = item.partition(":")
            tests[name] = int(n) if n else (args.seeds or DEFAULT_TESTS.get(name, 200))
    else:
        tests = {t: (args.seeds or n) for t, n in DEFAULT_TESTS.items()}
    binary = build(design, args.out, min(args.jobs, 8))
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
    jobs = [(t, s) for t, n in tests.items() for s in range(args.first_seed, args.first_seed + n)]
    results = []
    start = time.time()
    with cf.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, args.out, t, s, period, args.timeout) for t, s in jobs]
        for fut in cf.as_completed(futures):
            results.append(fut.result())
    results.sort(key=lambda r: (list(tests).index(r[0]), r[1]))
    with open(os.path.join(args.out, "runs.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["test", "seed", "passed", "first_failure", "seconds"])
        for r in results:
            w.writerow(r)
    lines = [f"Seed regression: {args.label or args.design}", "",
             f"{len(results)} runs of {args.design} at +period_ns={period}, "
             f"{args.jobs} side by side, {time.time() - start:.0f} s", "",
             "| test | seeds | failed | failing seeds | first failure message |",
             "|---|---|---|---|---|"]
    failed_total = 0
    for t in tests:
        rows = [r for r in results if r[0] == t]
        fails = [r for r in rows if not r[2]]
        failed_total += len(fails)
        seeds = " ".join(str(r[1]) for r in fails)
        msg = fails[0][3].replace("|", "/") if fails else ""
        lo, hi = rows[0][1], rows[-1][1]
        lines.append(f"| {t} | {lo} to {hi} ({len(rows)}) | {len(fails)} | {seeds} | {msg} |")
    lines += ["", f"REGRESS {'PASS' if failed_total == 0 else 'FAIL'}: "
              f"{failed_total} of {len(results)} runs failed"]
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "summary.rst"), "w").write(text)
    print(text)
    return 1 if failed_total else 0


if __name__ == "__main__":
    sys.exit(main())
