#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stap_model as model  # noqa: E402
import scene  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SATURATION_LIMIT = 0.005


def case_definitions():
    moderate = scene.SceneParams(
        seed=11, pulses=7, clutter_dbfs=-20.0, noise_dbfs=-50.0, angles=(-90.0, 90.0),
        patches=48, spread=0.004, profile_db=(6.0, -20.0),
        targets=[scene.Target(cell=200, doppler=0.30, angle=10.0, amplitude=10 ** (-30 / 20))])
    strong = scene.SceneParams(
        seed=23, pulses=5, clutter_dbfs=-10.0, noise_dbfs=-60.0, angles=(10.0, 40.0),
        patches=48, spread=0.001, profile_db=(0.0, 0.0),
        targets=[scene.Target(cell=300, doppler=0.20, angle=-20.0, amplitude=10 ** (-40 / 20))])
    quiet = scene.SceneParams(
        seed=31, pulses=5, clutter_dbfs=-74.0, noise_dbfs=-88.0, angles=(-60.0, 60.0),
        patches=48, spread=0.002, silent=(256, 448),
        targets=[scene.Target(cell=100, doppler=0.25, angle=15.0, amplitude=10 ** (-70 / 20))])
    return {
        "scene": (moderate, [
            model.Config(loading=0x00080, block_small=0, guard=8,
                         steer=scene.steering(0.30, 10.0, 0.5)),
            model.Config(loading=0x00040, block_small=1, guard=16,
                         steer=scene.steering(-0.15, -25.0, 0.25)),
            model.Config(loading=0x00200, block_small=0, guard=0,
                         steer=scene.steering(0.05, 0.0, 0.9)),
        ]),
        "clutter": (strong, [
            model.Config(loading=0x00100, block_small=0, guard=8,
                         steer=scene.steering(0.20, -20.0, 0.5)),
        ]),
        "quiet": (quiet, [
            model.Config(loading=0x00001, block_small=0, guard=8,
                         steer=with_zeros(scene.steering(0.25, 15.0, 0.5), (0, 6))),
        ]),
    }


def with_zeros(steer, elements):
    # Clear the given steering elements. A zero first element leaves u[0] at zero,
    # so the last back step takes its exponent from the weights alone.
    return [(0, 0) if k in elements else pair for k, pair in enumerate(steer)]


def choose_out_shift(sums, exponents):
    # Pick the largest output level whose saturated share stays under the limit.
    for shift in range(-32, 32):
        values = [model.output_scale(y, shift - e) for (yi, yq), e in zip(sums, exponents)
                  for y in (yi, yq)]
        saturated = sum(v in (32767, -32768) for v in values) / len(values)
        if saturated <= SATURATION_LIMIT:
            return shift
    return 31


def output_stats(words):
    values = [v for word in words for v in model.unpack32(word)]
    saturated = sum(v in (32767, -32768) for v in values) / len(values)
    zero = sum(v == 0 for v in values) / len(values)
    return saturated, zero


def write_words(path, words):
    with open(path, "w") as handle:
        handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def make_case(name, params, configs, outdir, check_blocks):
    start = time.time()
    generated = scene.generate(params)
    pulses = generated.pulses
    windows = params.pulses - 2
    folder = os.path.join(outdir, name)
    os.makedirs(folder, exist_ok=True)
    print(f"{name}: {params.pulses} pulses, {windows} windows, "
          f"input saturation {scene.saturated_fraction(generated):.4%}")

    stream = [model.pack32(*pulses[p][cell][c])
              for p in range(params.pulses) for cell in range(model.CELLS)
              for c in range(model.CHANNELS)]
    write_words(os.path.join(folder, "pulses.hex"), stream)

    info = [f"pulses={params.pulses}", f"configs={len(configs)}", f"windows={windows}",
            f"seed={params.seed}"]
    for index, cfg in enumerate(configs):
        jobs = [(model.window_taps(pulses, w), cfg) for w in range(windows)]
        results = model.run_lines(jobs, detail=True)

        # compare the batched QR with the plain one on a few blocks
        for w in range(min(check_blocks, windows)):
            layout = model.line_blocks(jobs[w][0], cfg)
            block, cells, snaps = layout[w % len(layout)]
            plain = model.qr_block(snaps, cfg.loading)
            batched = results[w][1][block].R
            if plain.diag != batched.diag or plain.off != batched.off:
                raise SystemExit(f"{name} cfg{index}: batched QR differs in block {block}")

        # choose OUT_SHIFT from the exact filter sums
        sums, exponents = [], []
        for (pulses_line, _), (_, details) in zip(jobs, results):
            for cell in range(model.CELLS):
                solution = details[cell // cfg.block_size].solution
                sums.append(model.filter_sum(solution.wf, model.snapshot16(pulses_line, cell)))
                exponents.append(solution.Ew)
        cfg.out_shift = choose_out_shift(sums, exponents)

        expect = []
        for (pulses_line, _), (_, details) in zip(jobs, results):
            expect += model.filter_line(pulses_line, cfg, [d.solution for d in details])
        saturated, zero = output_stats(expect)
        weight_exponents = [d.solution.Ew for _, details in results for d in details]

        write_words(os.path.join(folder, f"cfg{index}.hex"), cfg.registers())
        write_words(os.path.join(folder, f"expect{index}.hex"), expect)
        info += [f"cfg{index}.block={cfg.block_size}", f"cfg{index}.guard={cfg.guard}",
                 f"cfg{index}.loading=0x{cfg.loading:05x}", f"cfg{index}.out_shift={cfg.out_shift}",
                 f"cfg{index}.saturated={saturated:.4f}", f"cfg{index}.zero={zero:.4f}",
                 f"cfg{index}.ew_min={min(weight_exponents)}",
                 f"cfg{index}.ew_max={max(weight_exponents)}"]
        print(f"  cfg{index}: B={cfg.block_size} G={cfg.guard} loading=0x{cfg.loading:05x} "
              f"OUT_SHIFT={cfg.out_shift} saturated {saturated:.2%} zero {zero:.2%} "
              f"Ew {min(weight_exponents)}..{max(weight_exponents)}")

    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")
    print(f"  {name} done in {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check-blocks", type=int, default=2,
                        help="blocks per configuration checked against the plain QR")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    start = time.time()
    definitions = case_definitions()
    for name in args.cases or definitions:
        params, configs = definitions[name]
        make_case(name, params, configs, args.out, args.check_blocks)
    print(f"all cases written in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
