#!/usr/bin/env python3
# Back-end unit tests: solver, reciprocal, multiply-accumulate unit and filter

import argparse
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import stap_model as model  # noqa: E402

N = model.N
CELLS = model.CELLS
MAX_BLOCKS = 16
BUILD = ROOT / "build" / "backend"
RTL = ["stap_pkg.sv", "cmac.sv", "recip.sv", "solver.sv", "solve_ctrl.sv",
       "diag_seq.sv", "filter.sv", "filter_ctrl.sv"]


def q15(value):
    return int(np.clip(np.round(value * 32768.0), -32768, 32767))


def snapshot_block(rng, kind):
    # Give TRAIN snapshots in the rotation format and the loading for one block.
    if kind == "quiet":
        return [[(0, 0)] * N for _ in range(model.TRAIN)], 82
    if kind == "tiny":
        return [[(0, 0)] * N for _ in range(model.TRAIN)], 1
    if kind == "loud":
        snaps = []
        for _ in range(model.TRAIN):
            x = [(int(rng.choice([-32768, 32767])), int(rng.choice([-32768, 32767])))
                 for _ in range(N)]
            snaps.append([model.to_rot(i, q) for i, q in x])
        return snaps, 0x0FFFF
    noise = 10.0 ** (rng.uniform(-4.0, -1.5))
    clutter = noise * 10.0 ** (rng.uniform(1.0, 2.5))
    directions = [np.exp(1j * rng.uniform(0, 2 * np.pi, N)) for _ in range(3)]
    snaps = []
    for _ in range(model.TRAIN):
        v = noise * (rng.normal(size=N) + 1j * rng.normal(size=N)) / np.sqrt(2)
        for d in directions:
            v = v + clutter * d * (rng.normal() + 1j * rng.normal()) / np.sqrt(6)
        snaps.append([model.to_rot(q15(z.real), q15(z.imag)) for z in v])
    loading = int(rng.choice([0x00010, 0x00100, 0x01000, 0x0FFFF]))
    return snaps, loading


def make_case(case, seed):
    rng = np.random.default_rng(seed)
    blocks = case["blocks"]
    kinds = [case["kinds"][b % len(case["kinds"])] for b in range(blocks)]
    snaps, loads = [], []
    for kind in kinds:
        s, l = snapshot_block(rng, "noise" if kind == "zero_diag" else kind)
        snaps.append(s)
        loads.append(l)
    factors = model.qr_blocks_fast(snaps, loads)
    for b, kind in enumerate(kinds):
        if kind == "zero_diag":
            factors[b].diag[int(rng.integers(0, N))] = 0

    steer = [(q15(0.5 * np.cos(p)), q15(0.5 * np.sin(p))) for p in rng.uniform(0, 2 * np.pi, N)]
    if case.get("steer") == "zero":
        steer = [(0, 0)] * N
    if case.get("steer") == "full":
        steer = [(int(rng.choice([-32768, 32767])), int(rng.choice([-32768, 32767])))
                 for _ in range(N)]
    solutions = [model.solve(R, steer) for R in factors]

    # filter samples, some blocks at full scale
    amplitude = rng.choice([0.001, 0.05, 0.7, 1.0], size=CELLS)
    samples = []
    for cell in range(CELLS):
        x = rng.normal(size=(N, 2)) * amplitude[cell]
        samples.append([(q15(a), q15(b)) for a, b in x])

    B = 32 if case["small"] else 64
    sums = [model.filter_sum(solutions[c // B].wf, samples[c]) for c in range(CELLS)]
    shift = case["shift"]
    if shift == "auto":
        best = None
        for candidate in range(-32, 32):
            good = 0
            for c in range(CELLS):
                sh = candidate - solutions[c // B].Ew
                for y in sums[c]:
                    v = model.output_scale(y, sh)
                    good += (v not in (0, -1, 32767, -32768))
            if best is None or good > best[0]:
                best = (good, candidate)
        shift = best[1]
    expected = []
    for c in range(CELLS):
        sh = shift - solutions[c // B].Ew
        yi, yq = (model.output_scale(y, sh) for y in sums[c])
        expected.append(model.pack32(yi, yq))
    return factors, steer, samples, solutions, expected, shift, kinds


def write_vectors(folder, factors, steer, samples, corrupt=False):
    folder.mkdir(parents=True, exist_ok=True)
    image = [0] * (MAX_BLOCKS * 256)
    for b, R in enumerate(factors):
        for address, word in model.bank_words(R).items():
            image[b * 256 + address] = word
    if corrupt:
        image[0 * 256 + 16 * 2 + 5] ^= 1 << 20
    with open(folder / "bank.hex", "w") as f:
        f.write("".join(f"{w:012x}\n" for w in image))
    with open(folder / "samples.hex", "w") as f:
        for cell in samples:
            f.write("".join(f"{model.pack32(i, q):08x}\n" for i, q in cell))
    with open(folder / "steer.hex", "w") as f:
        f.write("".join(f"{model.pack32(i, q):08x}\n" for i, q in steer))


def build(top, sources):
    obj = BUILD / f"obj_{top}"
    files = [str(ROOT / "rtl" / name) for name in sources]
    files.append(str(Path(__file__).resolve().parent / f"{top}.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "-j", "2",
               "--Mdir", str(obj), "-o", top] + files
    print(f"build: {top}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"build of {top} failed")
    return obj / top


def wrap48(value):
    return signed(value, 48)


def cmac_vectors(rng, count):
    # Give operations as packed words and the accumulator expected after each.
    corners = [-(1 << 17), (1 << 17) - 1, 0, 1, -1]

    def operand():
        if rng.random() < 0.3:
            return int(rng.choice(corners))
        return int(rng.integers(-(1 << 17), 1 << 17))

    words, expected = [], []
    acc = (0, 0)
    left = 0
    owner = 1
    for _ in range(count):
        if rng.random() < 0.05:
            words.append(0)
            continue
        load = left == 0
        if load:
            left = int(rng.integers(1, 14))
            owner = int(rng.integers(0, 2))
        left -= 1
        ai, aq, bi, bq = (operand() for _ in range(4))
        conj = int(rng.integers(0, 2))
        sub = int(rng.integers(0, 2))
        shift = int(rng.choice([0, 0, int(rng.integers(0, 64)), 36, 37, 63]))
        sa = -aq if conj else aq
        pi = ai * bi - sa * bq
        pq = ai * bq + sa * bi
        term = (pi >> shift, pq >> shift)
        if sub:
            term = (-term[0], -term[1])
        base = (0, 0) if load else acc
        acc = (wrap48(base[0] + term[0]), wrap48(base[1] + term[1]))
        expected.append((owner, acc[0], acc[1]))
        word = (1 << 95) | (owner << 94) | (conj << 93) | (int(load) << 92) | (sub << 91)
        word |= (1 << 90) | (shift << 72)
        word |= ((ai & 0x3FFFF) << 54) | ((aq & 0x3FFFF) << 36)
        word |= ((bi & 0x3FFFF) << 18) | (bq & 0x3FFFF)
        words.append(word)
    return words, expected


def run_cmac(seed):
    binary = build("tb_cmac", ["stap_pkg.sv", "cmac.sv"])
    folder = BUILD / "cmac_corners"
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    words, expected = cmac_vectors(rng, 4096)
    with open(folder / "ops.hex", "w") as f:
        f.write("".join(f"{w:024x}\n" for w in words))
    subprocess.run([str(binary), f"+dir={folder}"], capture_output=True, text=True)
    got = []
    with open(folder / "acc.txt") as f:
        for line in f:
            owner, i, q = line.split()
            got.append((int(owner), signed(int(i, 16), 48), signed(int(q, 16), 48)))
    if len(got) != len(expected):
        return [f"{len(got)} results for {len(expected)} operations"], len(expected)
    for n, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return [f"operation {n}: got {a}, expected {b}"], len(expected)
    return [], len(expected)


def run_recip():
    binary = build("tb_recip", ["stap_pkg.sv", "recip.sv"])
    folder = BUILD / "recip_all"
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([str(binary), f"+dir={folder}"], capture_output=True, text=True)
    problems, latencies, count = [], set(), 0
    with open(folder / "recip.txt") as f:
        for line in f:
            r, q, er, latency = (int(v) for v in line.split())
            count += 1
            latencies.add(latency)
            want_q, want_er = model.recip(r)
            if q != want_q or (r and er != want_er):
                problems.append(f"r {r}: got ({q}, {er}), expected ({want_q}, {want_er})")
    if count != 1 << 17:
        problems.append(f"{count} values checked")
    return problems, count, sorted(latencies)


def parse(path):
    records = {"W": [], "U": [], "Y": [], "S": [], "F": [], "L": [], "E": []}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields:
                records[fields[0]].append(fields[1:])
    return records


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def compare(case, records, solutions, expected):
    problems = []
    lines = case.get("lines", 1)
    blocks = case["blocks"]
    if not records["E"]:
        problems.append("simulation did not finish")
    elif int(records["E"][0][0]) != 0:
        problems.append(f"testbench counted {records['E'][0][0]} errors")

    if len(records["W"]) != blocks * lines:
        problems.append(f"{len(records['W'])} weight sets for {blocks * lines} blocks")
    for index, fields in enumerate(records["W"]):
        sol = solutions[index % blocks]
        ew = int(fields[0])
        wf = [(signed(int(h, 16) >> 18, 18), signed(int(h, 16), 18)) for h in fields[1:]]
        if ew != sol.Ew or wf != [tuple(v) for v in sol.wf]:
            problems.append(f"block {index % blocks}: Ew {ew} wf {wf[:2]}.. expected "
                            f"Ew {sol.Ew} wf {sol.wf[:2]}..")
    for index, fields in enumerate(records["U"]):
        sol = solutions[index % blocks]
        u = []
        for item in fields:
            mi, mq, e = item.split(",")
            u.append((signed(int(mi, 16), 18), signed(int(mq, 16), 18), int(e)))
        if u != [tuple(v) for v in sol.u]:
            bad = [k for k in range(N) if u[k] != tuple(sol.u[k])]
            problems.append(f"block {index % blocks}: u differs at {bad[:4]}, "
                            f"got {u[bad[0]]} expected {tuple(sol.u[bad[0]])}")

    outputs = [int(f[0], 16) for f in records["Y"]]
    if len(outputs) != CELLS * lines:
        problems.append(f"{len(outputs)} outputs for {CELLS * lines}")
    for index, word in enumerate(outputs):
        if word != expected[index % CELLS]:
            problems.append(f"cell {index % CELLS}: {word:08x} expected "
                            f"{expected[index % CELLS]:08x}")
            break
    return problems


CASES = [
    {"name": "clutter_b64", "blocks": 8, "small": 0, "kinds": ["noise"], "shift": "auto",
     "ready": 0, "ack": 0, "period": 864},
    {"name": "quiet_loud_b64", "blocks": 8, "small": 0,
     "kinds": ["noise", "quiet", "loud", "noise", "loud", "quiet", "noise", "noise"],
     "shift": "auto", "ready": 1, "ack": 1, "period": 400},
    {"name": "zero_diagonal", "blocks": 8, "small": 0,
     "kinds": ["zero_diag", "noise", "zero_diag", "quiet"], "shift": "auto",
     "ready": 0, "ack": 2, "period": 864},
    {"name": "small_blocks_backpressure", "blocks": 16, "small": 1,
     "kinds": ["noise", "loud", "quiet", "noise"], "shift": "auto",
     "ready": 2, "ack": 1, "period": 864, "timeout": 400000},
    {"name": "left_shift_saturate", "blocks": 8, "small": 0, "kinds": ["quiet", "noise"],
     "shift": -32, "ready": 1, "ack": 0, "period": 100},
    {"name": "right_shift_max", "blocks": 8, "small": 0, "kinds": ["loud", "noise"],
     "shift": 31, "ready": 0, "ack": 1, "period": 1500, "steer": "full"},
    {"name": "tiny_loading", "blocks": 8, "small": 0, "kinds": ["tiny", "noise"],
     "shift": "auto", "ready": 0, "ack": 0, "period": 864},
    {"name": "zero_steering", "blocks": 8, "small": 0, "kinds": ["noise", "loud"],
     "shift": 0, "ready": 0, "ack": 0, "period": 864, "steer": "zero"},
    {"name": "small_blocks_paced", "blocks": 16, "small": 1, "kinds": ["noise"],
     "shift": "auto", "ready": 0, "ack": 0, "period": 864},
    {"name": "two_lines", "blocks": 16, "small": 1, "kinds": ["noise", "quiet"],
     "shift": "auto", "ready": 1, "ack": 2, "period": 30, "lines": 2, "timeout": 400000},
]


def build_icarus():
    out = BUILD / "icarus" / "tb_backend.vvp"
    out.parent.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / "rtl" / name) for name in RTL]
    files.append(str(Path(__file__).resolve().parent / "tb_backend.sv"))
    print("build: tb_backend on Icarus", flush=True)
    result = subprocess.run(["iverilog", "-g2012", "-o", str(out)] + files,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        raise SystemExit("Icarus build failed")
    return out


def run_case(binary, case, seed, corrupt=False):
    folder = BUILD / case["name"]
    try:
        factors, steer, samples, solutions, expected, shift, _ = make_case(case, seed)
    except model.ModelRangeError as error:
        return [f"model range error: {error}"], {}
    write_vectors(folder, factors, steer, samples, corrupt)
    runner = ["vvp", "-n", str(binary)] if str(binary).endswith(".vvp") else [str(binary)]
    command = runner + [f"+dir={folder}", f"+blocks={case['blocks']}",
               f"+small={case['small']}", f"+shift={shift}",
               f"+lines={case.get('lines', 1)}", f"+ready={case['ready']}",
               f"+ack={case['ack']}", f"+period={case['period']}",
               f"+timeout={case.get('timeout', 200000)}", f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(folder / "sim.log", "w") as f:
        f.write(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "result.txt").exists():
        return [f"simulator exit {result.returncode}"], {}
    records = parse(folder / "result.txt")
    try:
        problems = compare(case, records, solutions, expected)
    except ValueError as error:
        problems = [f"unknown or malformed value in the results: {error}"]
    stats = {
        "shift": shift,
        "solve": [int(f[0]) for f in records["S"]],
        "filter": [int(f[0]) for f in records["F"]],
        "line": [int(f[0]) for f in records["L"]],
    }
    return problems, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default=None)
    args = parser.parse_args()
    os.environ.setdefault("OMP_NUM_THREADS", "1")

    passed = failed = 0
    if not args.only or "cmac" in args.only:
        print("run: cmac_corners", flush=True)
        problems, count = run_cmac(args.seed)
        if problems:
            failed += 1
            print(f"FAIL cmac_corners: {problems[0]}")
        else:
            passed += 1
            print(f"PASS cmac_corners: {count} operations")
    if not args.only or "recip" in args.only:
        print("run: recip_all", flush=True)
        problems, count, latencies = run_recip()
        if problems:
            failed += 1
            print(f"FAIL recip_all: {problems[0]}")
        else:
            passed += 1
            print(f"PASS recip_all: {count} diagonal values, latency {latencies} cycles")

    binary = build("tb_backend", RTL)
    for index, case in enumerate(CASES):
        if args.only and args.only not in case["name"]:
            continue
        print(f"run: {case['name']}", flush=True)
        problems, stats = run_case(binary, case, args.seed + index)
        if problems:
            failed += 1
            print(f"FAIL {case['name']}")
            for p in problems[:6]:
                print(f"  {p}")
        else:
            passed += 1
            print(f"PASS {case['name']}: OUT_SHIFT {stats['shift']}, solve cycles "
                  f"{min(stats['solve'])}..{max(stats['solve'])}, filter cycles "
                  f"{min(stats['filter'])}..{max(stats['filter'])}, line cycles "
                  f"{stats['line']}", flush=True)

    # Run one line on a four-state simulator, where an unknown reaches the outputs.
    if not args.only or "icarus" in args.only:
        case = dict(CASES[1], name="four_state_icarus")
        print(f"run: {case['name']}", flush=True)
        problems, _ = run_case(build_icarus(), case, args.seed + 1)
        if problems:
            failed += 1
            print(f"FAIL {case['name']}")
            for p in problems[:6]:
                print(f"  {p}")
        else:
            passed += 1
            print(f"PASS {case['name']}")

    # The comparison must catch a single flipped bit of R.
    if not args.only:
        case = dict(CASES[0], name="corrupted_bank")
        print(f"run: {case['name']} (must mismatch)", flush=True)
        problems, _ = run_case(binary, case, args.seed, corrupt=True)
        if problems and any("Ew" in p or "u differs" in p for p in problems):
            passed += 1
            print(f"PASS {case['name']}: mismatch caught ({problems[0][:60]}...)")
        else:
            failed += 1
            print(f"FAIL {case['name']}: a corrupted R element went unnoticed")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
