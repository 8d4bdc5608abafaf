#!/usr/bin/env python3
# Rotation subsystem test

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import stap_model as M  # noqa: E402

BUILD = os.path.join(ROOT, "build", "rotation")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_V = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
N = 12

RTL = ["stap_pkg.sv", "stap_sched_pkg.sv", "stap_rot_pkg.sv", "clk_gate.sv",
       "regfile_3r2w.sv", "rot_hist.sv", "rot_unit.sv", "tile_sched.sv",
       "stap_tile.sv", "bnd_sched.sv", "boundary.sv", "sched_ctrl.sv",
       "train_fsm.sv", "train_seq.sv", "drain_seq.sv", "r_drain.sv",
       "sram_256x48.sv"]

passed = 0
failed = 0


def check(ok, what):
    global passed, failed
    if ok:
        passed += 1
        print(f"  ok    {what}")
    else:
        failed += 1
        print(f"  FAIL  {what}")


def build():
    # build the testbench with Verilator
    obj = os.path.join(BUILD, "obj")
    os.makedirs(obj, exist_ok=True)
    srcs = [os.path.join(ROOT, "rtl", f) for f in RTL]
    srcs += [os.path.join(SRAM_V, "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
             os.path.join(SRAM_V, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(ROOT, "tests", "rotation", "clk_gate_sim.sv"),
             os.path.join(ROOT, "tests", "rotation", "rot_tb.sv"),
             os.path.join(ROOT, "tests", "loops", "loop_monitor.sv")]
    cmd = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
           "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
           "--top-module", "rot_tb", "--Mdir", obj, "-o", "rot_tb"] + srcs
    print("build:", " ".join(cmd[:6]), "...")
    r = subprocess.run(cmd, cwd=BUILD, capture_output=True, text=True)
    with open(os.path.join(BUILD, "verilator_build.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    if r.returncode != 0:
        print(r.stdout[-3000:] + r.stderr[-3000:])
        return None
    return os.path.join(obj, "rot_tb")


def rand_snapshot(rng, mode):
    # draw one snapshot, full scale, quiet or uniform
    x = []
    for _ in range(N):
        if mode == "full":
            i16 = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
            q16 = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
        elif mode == "quiet":
            i16 = rng.randint(-40, 40)
            q16 = rng.randint(-40, 40)
        else:
            i16 = rng.randint(-32768, 32767)
            q16 = rng.randint(-32768, 32767)
        x.append(M.to_rot(i16, q16))
    return x


def pack(x):
    # pack the elements into one hex word, element 0 lowest
    v = 0
    for k, (i, q) in enumerate(x):
        v |= (((i & 0x3FFFF) << 18) | (q & 0x3FFFF)) << (36 * k)
    return v


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--sweep", action="store_true",
                    help="also run a line for every guard 0..16 at both block sizes")
    ap.add_argument("--quick", action="store_true",
                    help="check only the first 3 blocks of each line against the model")
    ap.add_argument("--plusarg", action="append", default=[],
                    help="pass a plusarg to the simulation, such as +r_loop_limit=9")
    a = ap.parse_args()
    rng = random.Random(a.seed)
    os.makedirs(BUILD, exist_ok=True)

    # small, guard, loading, release delay, gap percent, mode
    lines = [
        (0, 8, 0x00100, 2000, 0, "normal"),  # B=64, late release, bank waits
        (1, 16, 0x0FFFF, 0, 0, "full"),      # B=32, training sets the pace
        (0, 0, 0x00001, 400, 30, "quiet"),   # B=64, G=0, ctl_valid gaps in blocks
    ]
    if a.sweep:
        for small in (0, 1):
            for guard in range(17):
                lines.append((small, guard, rng.randint(1, 0x0FFFF), 0, 10, "normal"))

    # write the feeder contents and the line list
    feeds = []
    with open(os.path.join(BUILD, "lines.txt"), "w") as lf:
        for n, (small, guard, loading, rel, gaps, mode) in enumerate(lines):
            mem = [rand_snapshot(rng, mode) for _ in range(512)]
            feeds.append(mem)
            hexf = os.path.join(BUILD, f"feed{n}.hex")
            with open(hexf, "w") as f:
                for x in mem:
                    f.write(f"{pack(x):0108x}\n")
            lf.write(f"{small} {guard} {loading} {rel} {gaps} {hexf}\n")

    exe = build()
    check(exe is not None, "Verilator build of the harness")
    if exe is None:
        print(f"{passed} passed, {failed} failed")
        return 1

    # run the simulation
    out = os.path.join(BUILD, "rot_tb.out")
    print(f"simulating {len(lines)} lines")
    r = subprocess.run([exe, f"+lines={os.path.join(BUILD, 'lines.txt')}",
                        f"+out={out}"] + a.plusarg, cwd=BUILD, capture_output=True, text=True)
    with open(os.path.join(BUILD, "rot_tb.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    print(r.stdout.strip().splitlines()[-1] if r.stdout.strip() else "(no output)")
    errs = [l for l in (r.stdout + r.stderr).splitlines()
            if "ERROR" in l or "Assertion" in l or "%Error" in l]
    check(r.returncode == 0 and not errs,
          "simulation ran without assertion or harness errors" +
          ("" if not errs else ": " + errs[0]))

    # check the loop latencies
    log = r.stdout.splitlines()
    for name in [f"r_element tile {t}" for t in range(4)] + ["row"]:
        figure = [l for l in log if l.startswith(f"LOOP {name}: ")]
        misses = [l for l in log if l.startswith(f"LOOP FAIL {name}: ")]
        what = figure[0][len("LOOP "):] if figure else f"{name}: no figure"
        check(figure and not misses and " 0 samples" not in what,
              what + ("" if not misses else ", " + misses[0].split(": ", 1)[1]))

    # parse the testbench log
    reqs = {}
    words = {}
    done = {}
    snaps = {}
    pers = {}
    ended = False
    for l in open(out):
        f = l.split()
        if f[0] == "req":
            reqs.setdefault(int(f[1]), []).append(int(f[3]))
        elif f[0] == "word":
            ln, blk, bank, addr = map(int, f[1:5])
            words.setdefault((ln, blk), {})[addr] = (bank, int(f[5], 16))
        elif f[0] == "done":
            done.setdefault(int(f[1]), []).append((int(f[2]), int(f[3]), int(f[4])))
        elif f[0] == "per":
            pers.setdefault(int(f[1]), []).append(tuple(map(int, f[2:5])))
        elif f[0] == "snap":
            snaps.setdefault(int(f[1]), []).append((int(f[2]), f[3]))
        elif f[0] == "end":
            ended = True
    check(ended, "harness finished all lines")

    # compare every line with the model
    for ln, (small, guard, loading, rel, gaps, mode) in enumerate(lines):
        B = 32 if small else 64
        nb = 512 // B
        print(f"line {ln}: B={B} G={guard} loading=0x{loading:05x} "
              f"release delay {rel}, {gaps}% gap periods ({mode})")

        # check the training reads and block marks
        cells = [M.training_cells(b, B, guard) for b in range(nb)]
        exp_req = [c for cs in cells for c in cs]
        got = reqs.get(ln, [])
        check(got == exp_req, f"line {ln}: {len(got)} training reads in "
              f"training_cells order")
        d = done.get(ln, [])
        check([x[1] for x in d] == [b % 2 for b in range(nb)],
              f"line {ln}: drain_done for {len(d)} blocks, banks alternate")
        sn = snaps.get(ln, [])
        check(sum(1 for s in sn if s[1] == "first") == nb and
              sum(1 for s in sn if s[1] == "last") == nb,
              f"line {ln}: train_block_first/last pulsed for each block")

        # measure the bank waits
        firsts = [s[0] for s in sn if s[1] == "first"]
        gaps_b = [firsts[b + 1] - firsts[b] - 48 * 18 for b in range(len(firsts) - 1)]

        # count empty periods inside and between blocks
        inside = between = 0
        in_block = False
        nvalid = 0
        for v, fi, la in pers.get(ln, []):
            if v:
                nvalid += 1
                in_block = not la
            elif in_block:
                inside += 1
            elif nvalid:
                between += 1
        check(nvalid == 48 * nb, f"line {ln}: {nvalid} training periods "
              f"({inside} empty periods inside blocks, {between} between blocks)")
        if gaps:
            check(inside > 0, f"line {ln}: ctl_valid gaps inside blocks")
        if rel >= 1000:
            check(any(g > 0 for g in gaps_b),
                  f"line {ln}: blocks wait for their bank (max wait {max(gaps_b)} cycles)")

        # compare the bank words with qr_block
        nchk = 3 if a.quick else nb
        for b in range(nchk):
            snapshots = [feeds[ln][c] for c in cells[b]]
            R = M.qr_block(snapshots, loading)
            exp = M.bank_words(R)
            got = words.get((ln, b), {})
            bad = [(ad, exp[ad], got.get(ad)) for ad in sorted(exp)
                   if got.get(ad, (None, None))[1] != exp[ad]
                   or got[ad][0] != b % 2]
            msg = f"line {ln} block {b}: {len(got)} bank words equal qr_block"
            if bad:
                ad, e, g = bad[0]
                msg += (f" ({len(bad)} differ, first addr {ad}: expected "
                        f"{e:012x}, got {g})")
            check(not bad and len(got) == 78, msg)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
