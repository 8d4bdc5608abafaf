#!/usr/bin/env python3
# Loop latency runs of the top bench

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "loops")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_V = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
PERIOD_NS = "8.68"
TIME_LIMIT = 120

LOOPS = [f"r_element tile {t}" for t in range(4)] + ["row"]
SNAPSHOT_CYCLES = 18

passed = 0
failed = 0


def check(ok, what, quiet=False):
    global passed, failed
    if ok:
        passed += 1
        if not quiet:
            print(f"  ok    {what}")
    else:
        failed += 1
        print(f"  FAIL  {what}")


def build():
    # build the bench with the monitors bound in
    obj = os.path.join(BUILD, "obj")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    srcs = [os.path.join(SRAM_V, f) for f in
            ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
             "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    srcs += [os.path.join(ROOT, "tests", "rotation", "clk_gate_sim.sv")]
    srcs += [os.path.join(ROOT, f) for f in design["files"] + design["bench"]["files"]]
    srcs += [os.path.join(ROOT, "tests", "loops", f) for f in ("loop_monitor.sv", "line_monitor.sv")]
    missing = [f for f in srcs if not os.path.exists(f)]
    if missing:
        print(f"loops: {missing[0]} not found")
        return None

    # The C++ is compiled without optimization. The bench's main process
    # becomes one function of about 100,000 lines, which takes minutes to
    # optimize, and a run is short either way.
    cmd = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
           "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
           "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
           "--output-split", "20000", "--output-split-cfuncs", "1000",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
           "--top-module", design["bench"]["top"], "--Mdir", obj, "-o", "stap_tb"] + srcs
    log = os.path.join(BUILD, "verilator_build.log")
    print(f"loops: building the bench with the loop monitors, log in {os.path.relpath(log, ROOT)}")
    start = time.time()
    r = subprocess.run(cmd, cwd=BUILD, capture_output=True, text=True)
    with open(log, "w") as f:
        f.write(r.stdout + r.stderr)
    if r.returncode != 0:
        print((r.stdout + r.stderr)[-3000:])
        return None
    print(f"loops: built in {time.time() - start:.0f} s")
    return os.path.join(obj, "stap_tb")


def simulate(exe, test, plusargs, name=None):
    # run one bench test from the project root, where it finds its cases
    log = os.path.join(BUILD, f"{name or test}.log")
    cmd = [exe, f"+test={test}", f"+period_ns={PERIOD_NS}"] + plusargs
    print(f"loops: running {test}{' with ' + ' '.join(plusargs) if plusargs else ''}, "
          f"log in {os.path.relpath(log, ROOT)}")
    start = time.time()
    try:
        r = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT)
        text = r.stdout + r.stderr
        status = f"exit status {r.returncode}" if r.returncode else ""
    except subprocess.TimeoutExpired as e:
        text = (e.stdout or b"").decode() if isinstance(e.stdout, bytes) else (e.stdout or "")
        status = f"stopped after {TIME_LIMIT} s"
    with open(log, "w") as f:
        f.write(text)
    print(f"loops: {test} ran in {time.time() - start:.1f} s")
    return text.splitlines(), status


def judge(test, log, status, loops=LOOPS + ["first_output", "line_start"], quiet=False):
    # the bench's own verdict
    verdict = [l for l in log if l.startswith("BENCH ")]
    check(not status and verdict[-1:] == ["BENCH PASS"],
          f"{test}: {verdict[-1] if verdict else 'no bench verdict'}{', ' + status if status else ''}", quiet)

    # one figure and no failure for every loop
    for name in loops:
        figure = [l for l in log if l.startswith(f"LOOP {name}: ")]
        misses = [l for l in log if l.startswith(f"LOOP FAIL {name}: ")]
        what = figure[0][len("LOOP "):] if figure else f"{name}: no figure"
        check(figure and not misses and not re.search(r": 0 (samples|lines)", what),
              f"{test}: {what}" + ("" if not misses else ", " + misses[0].split(": ", 1)[1]), quiet)
    if "first_output" not in loops:
        return

    # The last output of each line is timed against the bench's own count,
    # which shows that the monitor found each line's newest pulse.
    bench = {}
    for l in log:
        m = re.match(r"\[\d+\] line (\d+) matches window .*, (\d+) cycles after its last echo$", l)
        if m:
            bench[int(m.group(1))] = int(m.group(2))
    ours = {}
    for l in log:
        m = re.match(r"LOOP line (\d+): first output (\d+), last output (\d+) cycles", l)
        if m:
            ours[int(m.group(1))] = int(m.group(3))
    last = [l for l in log if l.startswith("LOOP last_output: ")]
    figure = [l for l in log if l.startswith("FIGURE line_cycles ")]
    check(bench and ours == bench,
          f"{test}: {last[0][len('LOOP '):] if last else 'last_output: no figure'}, "
          f"{'equal to' if bench and ours == bench else 'against'} the bench's count for each of "
          f"{len(bench)} lines ({figure[0] if figure else 'no FIGURE line_cycles'})", quiet)


def line_figures(log):
    # first and last output, LINE_CYCLES and start phase of each line, in order
    outputs = [m.groups() for m in (re.match(
        r"LOOP line \d+: first output (\d+), last output (\d+) cycles", l) for l in log) if m]
    registers = [m.group(1) for m in (re.match(
        r"\[\d+\] TRAIN_CYCLES \d+, LINE_CYCLES (\d+)$", l) for l in log) if m]
    phases = [m.group(1) for m in (re.match(r"LOOP start line \d+: .*, gc (\d+),", l) for l in log) if m]
    if not (len(outputs) == len(registers) == len(phases)):
        return None
    return [(int(f), int(l), int(r), int(g)) for (f, l), r, g in zip(outputs, registers, phases)]


def span(values):
    if not values:
        return "none"
    return f"{min(values):,}" if min(values) == max(values) else f"{min(values):,} to {max(values):,}"


def sweep(exe, test, delays, plusargs):
    # run the test once for every delay of the last sample
    lines = []
    start = time.time()
    for delay in delays:
        log, status = simulate(exe, test, plusargs + [f"+last_delay={delay}"], f"{test}_last_delay_{delay}")
        before = failed
        judge(test, log, status, quiet=True)
        figures = line_figures(log)
        check(figures, f"{test} +last_delay={delay}: a figure and a phase for every line", quiet=True)
        figures = figures or []
        lines += figures
        print(f"  {'ok  ' if failed == before else 'FAIL'}  {test} +last_delay={delay}: {len(figures)} lines, "
              f"first output {span([f[0] for f in figures])}, last output {span([f[1] for f in figures])}, "
              f"LINE_CYCLES {span([f[2] for f in figures])}, gc {' '.join(str(f[3]) for f in figures)}")

    # bounds by start phase and over all phases
    print(f"phases: {test}, {len(delays)} runs in {time.time() - start:.0f} s, bounds by gc at the line start")
    print("phases:    gc  lines  first output    last output       LINE_CYCLES")
    for gc in range(SNAPSHOT_CYCLES):
        at = [f for f in lines if f[3] == gc]
        if at:
            print(f"phases:    {gc:2}  {len(at):5}  {span([f[0] for f in at]):14}  "
                  f"{span([f[1] for f in at]):16}  {span([f[2] for f in at])}")
    phases = len({f[3] for f in lines})
    check(phases == SNAPSHOT_CYCLES, f"{test}: {len(lines)} lines start at {phases} of the "
          f"{SNAPSHOT_CYCLES} phases of the snapshot period")
    print(f"phases: {test}: first output {span([f[0] for f in lines])}, "
          f"last output {span([f[1] for f in lines])}, LINE_CYCLES {span([f[2] for f in lines])} cycles")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("tests", nargs="*", default=["workload", "small_blocks"],
                    help="bench tests in which every line starts at once")
    ap.add_argument("--plusarg", action="append", default=[],
                    help="pass a plusarg to every run, such as +row_loop_limit=22")
    ap.add_argument("--last-delays", metavar="FIRST-LAST",
                    help="run each test once for every +last_delay in the range and print the bounds")
    ap.add_argument("--start-tests", nargs="*", default=[],
                    help="further bench tests judged only on their verdict and the line start rule")
    a = ap.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    start = time.time()

    exe = build()
    check(exe is not None, "Verilator build of the bench with the loop monitors")
    if exe is not None:
        for test in a.tests:
            if a.last_delays:
                bounds = [int(n) for n in a.last_delays.split("-")]
                sweep(exe, test, range(bounds[0], bounds[-1] + 1), a.plusarg)
            else:
                log, status = simulate(exe, test, a.plusarg)
                judge(test, log, status)
        for test in a.start_tests:
            log, status = simulate(exe, test, a.plusarg)
            judge(test, log, status, ["line_start"])

    print(f"loops: {passed} passed, {failed} failed, {time.time() - start:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
