#!/usr/bin/env python3
# Fixed-point arithmetic of the model

import math
import random

import harness
import stap_model as model

GAIN = 1.0
for _k in range(model.ITERATIONS):
    GAIN *= math.sqrt(1.0 + 4.0 ** -_k)


def broken_comp(v):
    # Use six terms, leaving out the last one.
    return model.wrap((v >> 1) + (v >> 3) - (v >> 6) - (v >> 9) - (v >> 13) - (v >> 15))


def vector_angle(bits, q):
    # Sum the micro-rotation angles and undo the quadrant correction.
    angle = sum((1 if d else -1) * math.atan(2.0 ** -k) for k, d in enumerate(bits))
    return {0: 0.0, 2: math.pi / 2, 3: -math.pi / 2}[q] + angle


def main():
    checker = harness.Checker("arithmetic")
    rng = random.Random(7)
    comp = broken_comp if checker.broken else model.comp

    # check wrap and the rotation format
    checker.check("wrap to 18 bits", model.wrap(131072) == -131072 and model.wrap(-131073) == 131071
                  and model.wrap(5) == 5)
    checker.check("to_rot conjugates and truncates",
                  model.to_rot(-32768, -32768) == (-4096, 4096) and model.to_rot(7, 7) == (0, 0)
                  and model.to_rot(-1, -1) == (-1, 1) and model.to_rot(-1, -1, False) == (-1, -1))

    # check the compensation constant
    constant = comp(1 << 16) / 65536.0
    checker.check("comp constant is 0.6072540", abs(constant - 0.6072540) < 5e-7,
                  f"{constant:.7f}, exact {1 / GAIN:.7f}")
    # Seven truncated terms put comp between 2 LSB below and 5 LSB above the product.
    errors = [comp(v) - v * 0.6072540 for v in range(-131072, 131072, 97)]
    checker.check("comp within -2.2..+5.2 LSB of v * 0.6072540",
                  -2.2 <= min(errors) and max(errors) <= 5.2,
                  f"{min(errors):.2f}..{max(errors):.2f} LSB")

    # check vectoring magnitude and angle over every quadrant
    # Truncation biases the magnitude upward, and the angle error shrinks with the radius.
    magnitude_low, magnitude_high, angle_excess = 0.0, 0.0, 0.0
    for _ in range(3000):
        radius = rng.uniform(50.0, 20000.0)
        theta = rng.uniform(-math.pi, math.pi)
        a, b = round(radius * math.cos(theta)), round(radius * math.sin(theta))
        a1, b1, q = model.quadrant(a, b)
        a16, b16, bits = model.cordic_vector(a1, b1)
        error = comp(a16) - math.hypot(a, b)
        magnitude_low, magnitude_high = min(magnitude_low, error), max(magnitude_high, error)
        wrapped = (vector_angle(bits, q) - math.atan2(b, a) + math.pi) % (2 * math.pi) - math.pi
        angle_excess = max(angle_excess, abs(wrapped) - 2.0 ** -14 - 5.0 / math.hypot(a, b))
    checker.check("vectoring magnitude within -2..+10 LSB",
                  -2 <= magnitude_low and magnitude_high <= 10,
                  f"{magnitude_low:.2f}..{magnitude_high:.2f} LSB")
    checker.check("vectoring angle within 2^-14 rad + 5 LSB / radius", angle_excess <= 0,
                  f"worst excess {angle_excess:.2e} rad")

    # check rotation against the exact angle
    rotate_excess = 0.0
    for _ in range(2000):
        theta = rng.uniform(-math.pi, math.pi)
        a, b = round(4000 * math.cos(theta)), round(4000 * math.sin(theta))
        c, d = rng.randint(-8000, 8000), rng.randint(-8000, 8000)
        a1, b1, q = model.quadrant(a, b)
        _, _, bits = model.cordic_vector(a1, b1)
        c1, d1 = model.apply_quadrant(c, d, q)
        c16, d16 = model.cordic_rotate(c1, d1, bits)
        value = complex(comp(c16), comp(d16))
        exact = complex(c, d) * complex(a, -b) / abs(complex(a, b))
        bound = abs(complex(c, d)) * (2.0 ** -14 + 5.0 / 4000) + 10
        rotate_excess = max(rotate_excess, abs(value - exact) - bound)
    checker.check("phase rotation within |x| (2^-14 + 5 LSB / radius) + 10 LSB", rotate_excess <= 0,
                  f"worst excess {rotate_excess:.2f} LSB")

    # check the quadrant codes
    codes = [model.quadrant(*p)[2] for p in ((5, 3), (0, -3), (-5, 3), (-5, 0), (-5, -3))]
    checker.check("quadrant codes", codes == [0, 0, 2, 2, 3], str(codes))

    # check the reciprocal
    checker.check("recip of zero is zero", model.recip(0)[0] == 0)
    worst = 0.0
    for r in list(range(1, 300)) + [rng.randint(1, 131071) for _ in range(3000)] + [131071, 65536]:
        q, er = model.recip(r)
        worst = max(worst, abs(q * 2.0 ** er * r / 4096.0 - 1.0))
    checker.check("recip relative error below 2^-16", worst < 2.0 ** -16, f"worst {worst:.2e}")
    checker.check("recip of 1 LSB clips the mantissa", model.recip(1) == (131071, -5))

    # check normalization
    checker.check("zero pair normalizes to (0, 0, -128)", model.normalize(0, 0, 5) == (0, 0, -128))
    checker.check("-1 normalizes to -2^17", model.normalize(-1, 0, 0) == (-131072, 0, -17))
    worst = 0.0
    bits_ok = True
    for _ in range(3000):
        width = rng.randint(1, 47)
        AI, AQ = rng.randint(-(1 << width), 1 << width), rng.randint(-(1 << width), 1 << width)
        if AI == 0 and AQ == 0:
            continue
        mI, mQ, e = model.normalize(AI, AQ, 3)
        bits_ok &= max(model.bits_of(mI), model.bits_of(mQ)) == 17
        scale = 2.0 ** (e - 3)
        worst = max(worst, abs(mI * scale - AI) / scale, abs(mQ * scale - AQ) / scale)
    checker.check("normalized pairs need exactly 17 bits", bits_ok)
    checker.check("normalization loses under one mantissa LSB", worst < 1.0, f"worst {worst:.3f}")

    # check that a zero diagonal gives zero elements
    R = model.seed_r(0x100)
    R.diag[4] = 0
    solution = model.solve(R, [(16384, 0)] * model.N)
    checker.check("r = 0 gives u[4] and w[4] zero",
                  solution.u[4] == (0, 0, -128) and solution.w[4] == (0, 0, -128))

    # check the weight exponent on a quiet and a loud block
    quiet = model.qr_block([[(0, 0)] * model.N] * 48, 82)
    quiet_solution = model.solve(quiet, [(32767, 0)] * model.N)
    full = [[model.to_rot(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
             for _ in range(model.N)] for _ in range(48)]
    loud = model.qr_block(full, 0x0FFFF)
    loud_solution = model.solve(loud, [(1, 0)] + [(0, 0)] * (model.N - 1))
    tiny = model.qr_block([[(0, 0)] * model.N] * 48, 1)
    tiny_solution = model.solve(tiny, [(32767, 32767)] * model.N)
    spans = []
    for name, solution in (("quiet", quiet_solution), ("loud", loud_solution), ("tiny", tiny_solution)):
        exponents = [e for _, _, e in solution.u + solution.w if e != -128]
        spans.append((name, min(exponents), max(exponents), solution.Ew))
    inside = all(-100 <= low and high <= 60 for _, low, high, _ in spans)
    checker.check("u and w exponents within -100..60", inside,
                  ", ".join(f"{n} {lo}..{hi} Ew {ew}" for n, lo, hi, ew in spans))
    ratio = 20 * math.log10(max(abs(complex(*w)) for w in tiny_solution.wf) * 2.0 ** tiny_solution.Ew
                            / (max(abs(complex(*w)) for w in loud_solution.wf) * 2.0 ** loud_solution.Ew))
    checker.check("weights span more than 90 dB", ratio > 90, f"{ratio:.1f} dB")

    # A silent block must keep R = L I, so that its weight is s / L^2.
    checker.check("silent block keeps its diagonal at the loading, within 10 %",
                  all(abs(d - 82) <= 8 for d in quiet.diag), f"R[0][0] = {quiet.diag[0]} against 82")

    # check the bank word layout
    words = model.bank_words(loud)
    diag_ok = all(words[17 * i] == (loud.diag[i] & 0x3FFFF) << 18 for i in range(model.N))
    re, im = loud.off[(2, 9)]
    checker.check("bank words", diag_ok and words[16 * 2 + 9] == ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)
                  and len(words) == 78 and model.r_from_bank(words) == loud)

    # check rounding and saturation of the output
    checker.check("round half up", model.output_scale(3, 1) == 2 and model.output_scale(-3, 1) == -1
                  and model.output_scale(-5, 2) == -1 and model.output_scale(6, 2) == 2)
    checker.check("left shift and saturation", model.output_scale(5, -2) == 20
                  and model.output_scale(1 << 40, 3) == 32767 and model.output_scale(-(1 << 40), 3) == -32768)

    # check that no CORDIC value wraps at full scale with the largest loading
    wrapped = []
    plain_wrap = model.wrap

    def checking_wrap(v, bits=model.W):
        if bits == model.W and not -(1 << 17) <= v < (1 << 17):
            wrapped.append(v)
        return plain_wrap(v, bits)

    corner = [model.to_rot(-32768, -32768)] * model.N
    alternating = [model.to_rot(-32768, 32767) if k % 2 else model.to_rot(32767, -32768)
                   for k in range(model.N)]
    model.wrap = checking_wrap
    try:
        largest = max(max(model.qr_block(block, 0x0FFFF).diag)
                      for block in ([corner] * 48, [alternating] * 48, full))
    finally:
        model.wrap = plain_wrap
    checker.check("no CORDIC value wraps at full scale and loading 0x0FFFF", not wrapped,
                  f"{len(wrapped)} wraps, largest R[i][i] {largest / 4096:.2f}")

    # check the batched QR against the plain one
    blocks = [full]
    for amplitude in (20000, 800, 30):
        blocks.append([[model.to_rot(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                        for _ in range(model.N)] for _ in range(48)])
    loads = [0x0FFFF, 0x100, 0x40, 1]
    batched = model.qr_blocks_fast(blocks, loads)
    same = all(model.qr_block(b, l) == f for b, l, f in zip(blocks, loads, batched))
    checker.check("batched QR equals plain QR", same)
    checker.finish()


if __name__ == "__main__":
    main()
