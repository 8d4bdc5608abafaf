# Suppressor reference model

from dataclasses import dataclass, field

import numpy as np

TAPS = 3
CHANNELS = 4
N = CHANNELS * TAPS
CELLS = 512
TRAIN = 48
W = 18
ITERATIONS = 16
ACC_W = 48
LOADING_MAX = 0x0FFFF
EXP_ZERO = -128
EXP_MIN = -127
EXP_MAX = 127
SHIFT_CLAMP = 63
ALIGN_CLAMP = 17


class ModelRangeError(ArithmeticError):
    pass


# Number helpers

def wrap(v, bits=W):
    mask = (1 << bits) - 1
    v &= mask
    return v - (1 << bits) if v >> (bits - 1) else v


def bits_of(v):
    return v.bit_length() if v >= 0 else (~v).bit_length()


def saturate16(v):
    return max(-32768, min(32767, v))


def pack32(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack32(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def clip_loading(value):
    return min(value & 0x3FFFF, LOADING_MAX)


# Rotation format

def to_rot(i16, q16, conjugate=True):
    i18 = i16 >> 3
    q18 = q16 >> 3
    if conjugate:
        q18 = -q18
    return wrap(i18), wrap(q18)


# 0.6072540 in 16 fraction bits, the 7-term sum 1/2 + 1/8 - 1/64 - ... - 1/65536
COMP_GAIN = 39797


def comp(v):
    return wrap((COMP_GAIN * v + (1 << 15)) >> 16)


def micro_rotation(a, b, k, d):
    if d:
        return wrap(a + (b >> k)), wrap(b - (a >> k))
    return wrap(a - (b >> k)), wrap(b + (a >> k))


def cordic_vector(a, b):
    bits = []
    for k in range(ITERATIONS):
        d = 1 if b >= 0 else 0
        a, b = micro_rotation(a, b, k, d)
        bits.append(d)
    return a, b, bits


def cordic_rotate(a, b, bits):
    for k in range(ITERATIONS):
        a, b = micro_rotation(a, b, k, bits[k])
    return a, b


def quadrant(a, b):
    if a < 0 and b >= 0:
        return wrap(b), wrap(-a), 2
    if a < 0 and b < 0:
        return wrap(-b), wrap(a), 3
    return a, b, 0


def apply_quadrant(c, d, q):
    if q == 2:
        return wrap(d), wrap(-c)
    if q == 3:
        return wrap(-d), wrap(c)
    return c, d


# R factor

@dataclass
class RFactor:
    diag: list
    off: dict

    def copy(self):
        return RFactor(list(self.diag), dict(self.off))

    def to_complex(self):
        # Give R as a complex matrix in real units (12 fraction bits).
        matrix = np.zeros((N, N), dtype=complex)
        for i in range(N):
            matrix[i, i] = self.diag[i] / 4096.0
            for j in range(i + 1, N):
                re, im = self.off[(i, j)]
                matrix[i, j] = complex(re, im) / 4096.0
        return matrix


def seed_r(loading):
    value = clip_loading(loading)
    off = {(i, j): (0, 0) for i in range(N) for j in range(i + 1, N)}
    return RFactor([value] * N, off)


def qr_update(R, x, first=False, loading=0):
    R = seed_r(loading) if first or R is None else R.copy()
    x = list(x)
    for i in range(N):
        a, b, q = quadrant(*x[i])
        a16, _, phase = cordic_vector(a, b)
        m = comp(a16)
        r16, _, angle = cordic_vector(R.diag[i], m)
        R.diag[i] = comp(r16)
        for j in range(i + 1, N):
            c, d = apply_quadrant(*x[j], q)
            c16, d16 = cordic_rotate(c, d, phase)
            c1, d1 = comp(c16), comp(d16)
            e, f = R.off[(i, j)]
            e16, c2 = cordic_rotate(e, c1, angle)
            f16, d2 = cordic_rotate(f, d1, angle)
            R.off[(i, j)] = (comp(e16), comp(f16))
            x[j] = (comp(c2), comp(d2))
    return R


def qr_block(snapshots, loading):
    R = None
    for index, x in enumerate(snapshots):
        R = qr_update(R, x, first=(index == 0), loading=loading)
    return R


def bank_words(R):
    words = {}
    for i in range(N):
        words[16 * i + i] = (R.diag[i] & 0x3FFFF) << 18
        for j in range(i + 1, N):
            re, im = R.off[(i, j)]
            words[16 * i + j] = ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)
    return words


def r_from_bank(words):
    diag = [wrap(words[17 * i] >> 18, 18) for i in range(N)]
    off = {}
    for i in range(N):
        for j in range(i + 1, N):
            word = words[16 * i + j]
            off[(i, j)] = (wrap(word >> 18, 18), wrap(word, 18))
    return RFactor(diag, off)


# Batched QR, bit-identical to qr_block

def _wrap_array(v):
    return ((v + (1 << 17)) & ((1 << 18) - 1)) - (1 << 17)


def _comp_array(v):
    return _wrap_array((COMP_GAIN * v + (1 << 15)) >> 16)


def qr_blocks_fast(blocks, loadings):
    # Train M blocks at once, each a list of snapshots, with one loading or M loadings.
    data = np.asarray(blocks, dtype=np.int64)
    count, snaps = data.shape[0], data.shape[1]
    if np.isscalar(loadings):
        loadings = [loadings] * count
    seeds = np.array([clip_loading(v) for v in loadings], dtype=np.int64)

    diag = np.repeat(seeds[:, None], N, axis=1)
    off_i = np.zeros((count, N, N), dtype=np.int64)
    off_q = np.zeros((count, N, N), dtype=np.int64)

    for s in range(snaps):
        x_i = data[:, s, :, 0].copy()
        x_q = data[:, s, :, 1].copy()
        for i in range(N):
            # quadrant correction
            a, b = x_i[:, i], x_q[:, i]
            q2 = (a < 0) & (b >= 0)
            q3 = (a < 0) & (b < 0)
            a, b = (np.where(q2, b, np.where(q3, -b, a)),
                    np.where(q2, -a, np.where(q3, a, b)))

            # phase vectoring
            phase = np.empty((count, ITERATIONS), dtype=np.int64)
            for k in range(ITERATIONS):
                sign = np.where(b >= 0, 1, -1)
                phase[:, k] = sign
                a, b = _wrap_array(a + sign * (b >> k)), _wrap_array(b - sign * (a >> k))
            m = _comp_array(a)

            # angle vectoring
            r = diag[:, i]
            angle = np.empty((count, ITERATIONS), dtype=np.int64)
            for k in range(ITERATIONS):
                sign = np.where(m >= 0, 1, -1)
                angle[:, k] = sign
                r, m = _wrap_array(r + sign * (m >> k)), _wrap_array(m - sign * (r >> k))
            diag[:, i] = _comp_array(r)

            if i == N - 1:
                break

            # quadrant and phase rotation of x[j]
            c, d = x_i[:, i + 1:], x_q[:, i + 1:]
            q2c, q3c = q2[:, None], q3[:, None]
            c, d = (np.where(q2c, d, np.where(q3c, -d, c)),
                    np.where(q2c, -c, np.where(q3c, c, d)))
            for k in range(ITERATIONS):
                sign = phase[:, k:k + 1]
                c, d = _wrap_array(c + sign * (d >> k)), _wrap_array(d - sign * (c >> k))
            c, d = _comp_array(c), _comp_array(d)

            # angle rotation of both pairs
            upper = np.concatenate((off_i[:, i, i + 1:], off_q[:, i, i + 1:]), axis=1)
            lower = np.concatenate((c, d), axis=1)
            for k in range(ITERATIONS):
                sign = angle[:, k:k + 1]
                upper, lower = (_wrap_array(upper + sign * (lower >> k)),
                                _wrap_array(lower - sign * (upper >> k)))
            upper, lower = _comp_array(upper), _comp_array(lower)
            width = N - i - 1
            off_i[:, i, i + 1:] = upper[:, :width]
            off_q[:, i, i + 1:] = upper[:, width:]
            x_i[:, i + 1:] = lower[:, :width]
            x_q[:, i + 1:] = lower[:, width:]

    result = []
    for index in range(count):
        off = {(i, j): (int(off_i[index, i, j]), int(off_q[index, i, j]))
               for i in range(N) for j in range(i + 1, N)}
        result.append(RFactor([int(v) for v in diag[index]], off))
    return result


# Training cells

def training_cells(block, B, G):
    start = block * B
    left = [c for c in range(start - G - 24, start - G) if c >= 0]
    right = [c for c in range(start + B + G, start + B + G + 24) if c < CELLS]
    missing_left = 24 - len(left)
    missing_right = 24 - len(right)

    # take missing cells from the far side, continuing outward
    if missing_left:
        first = start + B + G + 24
        right += [c for c in range(first, first + missing_left)]
    if missing_right:
        last = start - G - 24
        left = [c for c in range(last - missing_right, last)] + left
    cells = sorted(left + right)
    if len(cells) != TRAIN or cells[0] < 0 or cells[-1] >= CELLS:
        raise ModelRangeError(f"block {block} at B={B} G={G} has no 48 training cells")
    return cells


# Solver

def recip(r):
    if r < 0:
        raise ModelRangeError(f"negative diagonal {r}")
    if r == 0:
        return 0, EXP_ZERO
    n = r.bit_length()
    if n > 17:
        raise ModelRangeError(f"diagonal {r} needs more than 17 bits")
    rn = r << (17 - n)
    q = min((1 << 33) // rn, (1 << 17) - 1)
    return q, -4 - n


def normalize(AI, AQ, eA):
    if AI == 0 and AQ == 0:
        return 0, 0, EXP_ZERO
    sh = max(bits_of(AI), bits_of(AQ)) - 17
    if sh > 0:
        return AI >> sh, AQ >> sh, eA + sh
    return AI << -sh, AQ << -sh, eA + sh


def _check_exponent(value, name):
    mI, mQ, e = value
    if (mI or mQ) and not EXP_MIN <= e <= EXP_MAX:
        raise ModelRangeError(f"{name} exponent {e} outside 8 bits")
    return value


def _check_ten_bits(value, name):
    if not -512 <= value <= 511:
        raise ModelRangeError(f"{name} = {value} outside 10 bits")
    return value


@dataclass
class Solution:
    u: list
    w: list
    wf: list
    Ew: int

    def weights(self):
        # Give the filter weights in real units.
        return np.array([complex(i, q) * 2.0 ** self.Ew for i, q in self.wf])


def _accumulate(acc, product, shift):
    # Stop rather than wrap, because the specification gives 48 bits as enough.
    total = acc - (product >> min(shift, SHIFT_CLAMP))
    if wrap(total, ACC_W) != total:
        raise ModelRangeError(f"accumulator {total} outside {ACC_W} bits")
    return total


def solve(R, steer):
    # forward substitution, R^H u = s
    u = []
    for k in range(N):
        EA = _check_ten_bits(max([-15] + [u[i][2] - 12 for i in range(k)]), "EA")
        sI, sQ = steer[k]
        AI, AQ = sI >> (EA + 15), sQ >> (EA + 15)
        for i in range(k):
            e, f = R.off[(i, k)]
            mI, mQ, ei = u[i]
            shift = _check_ten_bits(EA - ei + 12, "shift")
            AI = _accumulate(AI, e * mI + f * mQ, shift)
            AQ = _accumulate(AQ, e * mQ - f * mI, shift)
        aI, aQ, ea = normalize(AI, AQ, EA)
        q, er = recip(R.diag[k])
        u.append(_check_exponent(normalize(aI * q, aQ * q, ea + er), f"u[{k}]"))

    # back substitution, R w = u
    w = [None] * N
    for k in reversed(range(N)):
        EA = _check_ten_bits(max([u[k][2]] + [w[j][2] - 12 for j in range(k + 1, N)]), "EA")
        mI, mQ, ek = u[k]
        shift = min(EA - ek, SHIFT_CLAMP)
        AI, AQ = mI >> shift, mQ >> shift
        for j in range(k + 1, N):
            e, f = R.off[(k, j)]
            wI, wQ, ej = w[j]
            shift = _check_ten_bits(EA - ej + 12, "shift")
            AI = _accumulate(AI, e * wI - f * wQ, shift)
            AQ = _accumulate(AQ, e * wQ + f * wI, shift)
        aI, aQ, ea = normalize(AI, AQ, EA)
        q, er = recip(R.diag[k])
        w[k] = _check_exponent(normalize(aI * q, aQ * q, ea + er), f"w[{k}]")

    # one exponent for the block
    Ew = max(e for _, _, e in w)
    wf = []
    for mI, mQ, e in w:
        shift = min(Ew - e, ALIGN_CLAMP)
        wf.append((mI >> shift, mQ >> shift))
    return Solution(u, w, wf, Ew)


# Filter

def filter_sum(wf, x16):
    YI = sum(wI * xI + wQ * xQ for (wI, wQ), (xI, xQ) in zip(wf, x16))
    YQ = sum(wI * xQ - wQ * xI for (wI, wQ), (xI, xQ) in zip(wf, x16))
    return YI, YQ


def output_scale(Y, sh):
    if sh > 0:
        return saturate16((Y + (1 << (sh - 1))) >> sh)
    return saturate16(Y << -sh)


def filter_cell(wf, Ew, x16, out_shift):
    YI, YQ = filter_sum(wf, x16)
    sh = out_shift - Ew
    return output_scale(YI, sh), output_scale(YQ, sh)


# Configuration

@dataclass
class Config:
    loading: int = 0x00100
    block_small: int = 0
    guard: int = 8
    out_shift: int = 0
    steer: list = field(default_factory=lambda: [(0, 0)] * N)

    @property
    def block_size(self):
        return 32 if self.block_small else 64

    def registers(self):
        # Give LOADING, BLOCK, OUT_SHIFT and STEER[0..11] as written.
        words = [self.loading & 0x3FFFF,
                 (self.block_small & 1) | ((self.guard & 0x1F) << 8),
                 self.out_shift & 0x3F]
        words += [pack32(i, q) for i, q in self.steer]
        return words


def as_config(cfg):
    if isinstance(cfg, Config):
        return cfg
    return Config(**cfg)


def check_config(cfg):
    if not 0 <= cfg.guard <= 16:
        raise ModelRangeError(f"guard {cfg.guard} above 16")
    if not -32 <= cfg.out_shift <= 31:
        raise ModelRangeError(f"out_shift {cfg.out_shift} outside 6 bits")
    if len(cfg.steer) != N:
        raise ModelRangeError("steering vector needs 12 elements")


# Line

def snapshot16(pulses, cell):
    return [pulses[t][cell][c] for t in range(TAPS) for c in range(CHANNELS)]


def training_snapshots(pulses, cells, conjugate=True):
    return [[to_rot(i, q, conjugate) for i, q in snapshot16(pulses, cell)] for cell in cells]


def line_blocks(pulses, cfg, conjugate=True):
    cfg = as_config(cfg)
    check_config(cfg)
    B = cfg.block_size
    blocks = []
    for block in range(CELLS // B):
        cells = training_cells(block, B, cfg.guard)
        blocks.append((block, cells, training_snapshots(pulses, cells, conjugate)))
    return blocks


def filter_line(pulses, cfg, solutions, out_shift=None):
    cfg = as_config(cfg)
    shift = cfg.out_shift if out_shift is None else out_shift
    B = cfg.block_size
    words = []
    for cell in range(CELLS):
        solution = solutions[cell // B]
        i, q = filter_cell(solution.wf, solution.Ew, snapshot16(pulses, cell), shift)
        words.append(pack32(i, q))
    return words


@dataclass
class BlockDetail:
    block: int
    cells: list
    R: RFactor
    solution: Solution


def run_lines(jobs, detail=False, conjugate=True, fast=True):
    # Run a list of (pulses, cfg) lines, training all their blocks together.
    configs = [as_config(cfg) for _, cfg in jobs]
    layouts = [line_blocks(pulses, cfg, conjugate) for (pulses, _), cfg in zip(jobs, configs)]

    # train every block of every line in one batch
    snaps = [snap for layout in layouts for _, _, snap in layout]
    loads = [cfg.loading for layout, cfg in zip(layouts, configs) for _ in layout]
    if fast:
        factors = qr_blocks_fast(snaps, loads)
    else:
        factors = [qr_block(snap, load) for snap, load in zip(snaps, loads)]

    results = []
    position = 0
    for (pulses, _), cfg, layout in zip(jobs, configs, layouts):
        details = []
        for block, cells, _ in layout:
            R = factors[position]
            position += 1
            details.append(BlockDetail(block, cells, R, solve(R, cfg.steer)))
        words = filter_line(pulses, cfg, [d.solution for d in details])
        results.append((words, details) if detail else words)
    return results


def run_line(pulses, cfg, detail=False, conjugate=True, fast=True):
    return run_lines([(pulses, cfg)], detail, conjugate, fast)[0]


def window_taps(pulse_list, window):
    return [pulse_list[window + 2], pulse_list[window + 1], pulse_list[window]]
