#!/usr/bin/env python3
# Clutter suppression against a double-precision solve

import numpy as np

import harness
import scene
import stap_model as model

CLUTTER_MARGIN_DB = 6.0
INTERFERENCE_MARGIN_DB = 3.0
CONJUGATE_GAP_DB = 20.0
WEIGHT_ERROR_DB = 0.0
LOADING = 0x00100
TARGET = (0.20, -20.0)

SCENES = {
    "strong clutter, 50 dB above noise": scene.SceneParams(
        seed=31, pulses=3, clutter_dbfs=-10.0, noise_dbfs=-60.0, angles=(10.0, 40.0),
        patches=48, spread=0.001),
    "moderate clutter, 30 dB above noise": scene.SceneParams(
        seed=32, pulses=3, clutter_dbfs=-10.0, noise_dbfs=-40.0, angles=(10.0, 40.0),
        patches=48, spread=0.001),
}


def snapshot_matrix(cube):
    # Arrange a pulse cube of the first window as snapshots, element 4t + c.
    return np.array([[cube[2 - t, r, c] for t in range(model.TAPS) for c in range(model.CHANNELS)]
                     for r in range(model.CELLS)])


def left_db(weights, unit_steer, part, reference):
    # Give the power left after a filter of unit gain at the steering vector, against the input.
    weights = weights / np.conj(np.vdot(weights, unit_steer))
    output = part @ weights.conj()
    return 10 * np.log10(np.mean(np.abs(output) ** 2) / np.mean(np.abs(reference) ** 2))


def evaluate(params, conjugate):
    generated = scene.generate(params)
    taps = model.window_taps(generated.pulses, 0)
    steer = scene.steering(*TARGET, 0.5)
    cfg = model.Config(loading=LOADING, block_small=0, guard=8, out_shift=0, steer=steer)
    _, details = model.run_line(taps, cfg, detail=True, conjugate=conjugate)

    steer_vector = np.array([complex(i, q) for i, q in steer]) / 32768.0
    unit_steer = steer_vector / np.linalg.norm(steer_vector)
    samples = np.array([[complex(i, q) for i, q in model.snapshot16(taps, r)]
                        for r in range(model.CELLS)]) / 32768.0
    clutter = snapshot_matrix(generated.clutter)

    rows = []
    for detail in details:
        train = samples[detail.cells]
        covariance = (LOADING / 4096.0) ** 2 * np.eye(model.N) + train.T @ train.conj()
        double = np.linalg.solve(covariance, steer_vector)
        fixed = detail.solution.weights()
        cells = list(range(detail.block * 64, detail.block * 64 + 64))

        # interference left from the exact filter sums of the model
        sums = np.array([complex(*model.filter_sum(detail.solution.wf, model.snapshot16(taps, r)))
                         for r in cells]) * 2.0 ** (detail.solution.Ew - 15)
        gain = abs(np.vdot(fixed, unit_steer))
        fixed_interference = 10 * np.log10(np.mean(np.abs(sums / gain) ** 2)
                                           / np.mean(np.abs(clutter[cells]) ** 2))

        # weight error in the metric of the filtered cells, at unit steering gain
        filtered = samples[cells].T @ samples[cells].conj() / len(cells)
        fixed_unit = fixed / np.conj(np.vdot(fixed, unit_steer))
        double_unit = double / np.conj(np.vdot(double, unit_steer))
        error = fixed_unit - double_unit
        weight_error = 10 * np.log10(np.real(error.conj() @ filtered @ error)
                                     / np.real(double_unit.conj() @ filtered @ double_unit))
        rows.append((left_db(double, unit_steer, clutter[cells], clutter[cells]),
                     left_db(fixed, unit_steer, clutter[cells], clutter[cells]),
                     left_db(double, unit_steer, samples[cells], clutter[cells]),
                     fixed_interference, weight_error))
    return np.mean(rows, axis=0)


def main():
    checker = harness.Checker("clutter suppression")
    conjugate = not checker.broken
    for name, params in SCENES.items():
        print(f"  {name}")
        double_clutter, fixed_clutter, double_total, fixed_total, weight_error = evaluate(params, conjugate)
        _, wrong_clutter, _, wrong_total, _ = evaluate(params, not conjugate)
        print(f"    clutter left: double {double_clutter:.1f} dB, fixed {fixed_clutter:.1f} dB, "
              f"unconjugated {wrong_clutter:.1f} dB")
        print(f"    clutter and noise left: double {double_total:.1f} dB, fixed {fixed_total:.1f} dB, "
              f"unconjugated {wrong_total:.1f} dB")

        checker.check(f"{name}: weight error at most the optimum output",
                      weight_error <= WEIGHT_ERROR_DB, f"{weight_error:+.1f} dB")
        checker.check(f"{name}: clutter left within {CLUTTER_MARGIN_DB:.0f} dB of double",
                      fixed_clutter <= double_clutter + CLUTTER_MARGIN_DB,
                      f"{fixed_clutter - double_clutter:+.1f} dB")
        checker.check(f"{name}: clutter and noise left within {INTERFERENCE_MARGIN_DB:.0f} dB of double",
                      fixed_total <= double_total + INTERFERENCE_MARGIN_DB,
                      f"{fixed_total - double_total:+.1f} dB")
        checker.check(f"{name}: unconjugated training fails the clutter margin",
                      wrong_clutter > double_clutter + CLUTTER_MARGIN_DB,
                      f"{wrong_clutter - double_clutter:+.1f} dB")
        checker.check(f"{name}: conjugated training {CONJUGATE_GAP_DB:.0f} dB below unconjugated",
                      fixed_clutter <= wrong_clutter - CONJUGATE_GAP_DB,
                      f"{wrong_clutter - fixed_clutter:.1f} dB")
    checker.finish()


if __name__ == "__main__":
    main()
