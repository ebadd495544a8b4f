#!/usr/bin/env python3
# ELT filter bank arithmetic

import math
import sys

import numpy as np

BANDS = 32
HALF = 16
CORE_MIN = -(1 << 17)
CORE_MAX = (1 << 17) - 1
SUM_MIN = -(1 << 18)
SUM_MAX = (1 << 18) - 1
SUBBAND_MAX = 32767
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047


class RangeError(AssertionError):
    pass


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, low, high):
    return np.minimum(np.maximum(x, low), high)


# window
WINDOW = np.array([1 / (2 * math.sqrt(2)) - math.cos((t + 0.5) * math.pi / 64) / 2 for t in range(128)])
HQ = np.array([round_half_away(value * 32768) for value in WINDOW], dtype=np.int64)


# twiddle tables
def twiddle(angle):
    return round_half_away(65536 * math.cos(angle)), round_half_away(65536 * math.sin(angle))


def twiddle_arrays(angles):
    pairs = [twiddle(angle) for angle in angles]
    return np.array([p[0] for p in pairs], dtype=np.int64), np.array([p[1] for p in pairs], dtype=np.int64)


PRE = twiddle_arrays([-math.pi * (4 * n + 1) / 128 for n in range(HALF)])
STAGE = {h: twiddle_arrays([-2 * math.pi * i / (2 * h) for i in range(h)]) for h in (8, 4, 2, 1)}
POST = twiddle_arrays([-math.pi * k / 32 for k in range(HALF)])
BITREVERSE = np.array([int(format(k, "04b")[::-1], 2) for k in range(HALF)])

# fold index pairs
R = np.arange(HALF)
P0 = 15 - R
P1 = 16 + R

# peak magnitudes seen by the core, per step
PEAKS = {}


def _note(step, *arrays):
    for array in arrays:
        if array.size == 0:
            continue
        low = int(array.min())
        high = int(array.max())
        PEAKS[step] = max(PEAKS.get(step, 0), -low, high)
        if low < CORE_MIN or high > CORE_MAX:
            raise RangeError(f"{step}: value {low if low < CORE_MIN else high} outside 18 bits signed")


def _cmul(re, im, w_re, w_im, n, shift=rnd):
    return shift(re * w_re - im * w_im, n), shift(re * w_im + im * w_re, n)


def exact_shift(x, n):
    return x / (1 << n)


def _core(v, shift, inject):
    # pre-twiddle
    re, im = _cmul(v[..., 0::2], v[..., 31::-2], PRE[0], PRE[1], 16, shift)
    re, im = inject("pretwiddle", re, im)

    # decimation-in-frequency stages
    shape = re.shape[:-1]
    for stage in range(4):
        h = 8 >> stage
        re = re.reshape(shape + (HALF // (2 * h), 2, h))
        im = im.reshape(shape + (HALF // (2 * h), 2, h))
        a_re, b_re = re[..., 0, :], re[..., 1, :]
        a_im, b_im = im[..., 0, :], im[..., 1, :]
        inject(f"stage{stage}_sum", a_re + b_re, a_im + b_im)
        inject(f"stage{stage}_sum", a_re - b_re, a_im - b_im)
        top_re = shift(a_re + b_re, 1)
        top_im = shift(a_im + b_im, 1)
        bottom_re, bottom_im = _cmul(a_re - b_re, a_im - b_im, STAGE[h][0], STAGE[h][1], 17, shift)
        re = np.stack([top_re, bottom_re], axis=-2).reshape(shape + (HALF,))
        im = np.stack([top_im, bottom_im], axis=-2).reshape(shape + (HALF,))
        re, im = inject(f"stage{stage}", re, im)

    # reorder and post-twiddle
    re, im = _cmul(re[..., BITREVERSE], im[..., BITREVERSE], POST[0], POST[1], 16, shift)
    re, im = inject("posttwiddle", re, im)

    out = np.empty(shape + (BANDS,), dtype=re.dtype)
    out[..., 0::2] = re
    out[..., 31::-2] = -im
    return out


def _range_check(step, re, im):
    if step.endswith("_sum"):
        peak = max(int(np.abs(re).max(initial=0)), int(np.abs(im).max(initial=0)))
        PEAKS[step] = max(PEAKS.get(step, 0), peak)
        if -peak < SUM_MIN or peak > SUM_MAX:
            raise RangeError(f"{step}: sum {peak} outside 19 bits signed")
    else:
        _note(step, re, im)
    return re, im


def core_d_array(v):
    """Transform core D on the last axis (32 values), integer exact."""
    v = np.asarray(v, dtype=np.int64)
    _note("input", v)
    out = _core(v, rnd, _range_check)
    _note("output", out)
    return out


def core_d(values):
    return [int(value) for value in core_d_array(np.array(values, dtype=np.int64))]


# analysis
def fold_array(x_m, x_m1, x_m2, x_m3, shift=rnd):
    x_m, x_m1, x_m2, x_m3 = (np.asarray(block) for block in (x_m, x_m1, x_m2, x_m3))
    v = np.empty(np.broadcast_shapes(x_m.shape, x_m1.shape, x_m2.shape, x_m3.shape), dtype=x_m.dtype)
    v[..., R] = shift(HQ[96 + P0] * x_m[..., P0] + HQ[96 + P1] * x_m[..., P1]
                      - HQ[32 + P0] * x_m2[..., P0] - HQ[32 + P1] * x_m2[..., P1], 12)
    v[..., 31 - R] = shift(HQ[P0] * x_m3[..., P0] - HQ[P1] * x_m3[..., P1]
                           - HQ[64 + P0] * x_m1[..., P0] + HQ[64 + P1] * x_m1[..., P1], 12)
    return v


def analysis_block(x_m, x_m1, x_m2, x_m3):
    blocks = (np.asarray(block, dtype=np.int64) for block in (x_m, x_m1, x_m2, x_m3))
    v = fold_array(*blocks)
    return [int(value) for value in sat(core_d_array(v), -SUBBAND_MAX, SUBBAND_MAX)]


def history(blocks, depth):
    """Views of blocks m, m-1, ..., m-depth+1 with zero blocks before the first."""
    padded = np.concatenate([np.zeros((depth - 1, BANDS), dtype=blocks.dtype), blocks])
    count = len(blocks)
    return [padded[depth - 1 - d: depth - 1 - d + count] for d in range(depth)]


def analysis_array(samples):
    """Sub-band samples s[m, k] of a sample stream starting at block 0."""
    blocks = np.asarray(samples, dtype=np.int64).reshape(-1, BANDS)
    x_m, x_m1, x_m2, x_m3 = history(blocks, 4)
    return sat(core_d_array(fold_array(x_m, x_m1, x_m2, x_m3)), -SUBBAND_MAX, SUBBAND_MAX)


# synthesis
def overlap_array(u_b, u_b1, u_b2, u_b3, shift=rnd):
    u_b, u_b1, u_b2, u_b3 = (np.asarray(block) for block in (u_b, u_b1, u_b2, u_b3))
    y = np.empty(np.broadcast_shapes(u_b.shape, u_b1.shape, u_b2.shape, u_b3.shape), dtype=u_b.dtype)
    y[..., P0] = shift(HQ[96 + P0] * u_b[..., R] - HQ[32 + P0] * u_b2[..., R]
                       + HQ[P0] * u_b3[..., 31 - R] - HQ[64 + P0] * u_b1[..., 31 - R], 15)
    y[..., P1] = shift(HQ[96 + P1] * u_b[..., R] - HQ[32 + P1] * u_b2[..., R]
                       - HQ[P1] * u_b3[..., 31 - R] + HQ[64 + P1] * u_b1[..., 31 - R], 15)
    return y


def synthesis_block(u_b, u_b1, u_b2, u_b3):
    blocks = (np.asarray(block, dtype=np.int64) for block in (u_b, u_b1, u_b2, u_b3))
    return [int(value) for value in sat(overlap_array(*blocks), SAMPLE_MIN, SAMPLE_MAX)]


def synthesis_core(q):
    return core_d_array(2 * np.asarray(q, dtype=np.int64))


def synthesis_array(q):
    """Output samples of blocks 0 .. n-4 from switched sub-band blocks q[0 .. n-1]."""
    u = synthesis_core(np.asarray(q, dtype=np.int64).reshape(-1, BANDS))
    count = len(u) - 3
    if count <= 0:
        return np.zeros(0, dtype=np.int64)
    y = overlap_array(u[0:count], u[1:count + 1], u[2:count + 2], u[3:count + 3])
    return sat(y, SAMPLE_MIN, SAMPLE_MAX).reshape(-1)


# block streams with state
class Analysis:
    def __init__(self):
        self.reset()

    def reset(self):
        self.past = [np.zeros(BANDS, dtype=np.int64) for _ in range(3)]

    def push(self, block):
        block = np.asarray(block, dtype=np.int64)
        s = sat(core_d_array(fold_array(block, *self.past)), -SUBBAND_MAX, SUBBAND_MAX)
        self.past = [block] + self.past[:2]
        return [int(value) for value in s]


class Synthesis:
    """push(q_m) returns output block m - 3 (blocks -3 .. -1 are never sent)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.u = [np.zeros(BANDS, dtype=np.int64) for _ in range(3)]

    def push(self, q):
        u_new = synthesis_core(q)
        u_b, u_b1, u_b2 = self.u
        self.u = [u_b1, u_b2, u_new]
        return [int(value) for value in sat(overlap_array(u_b, u_b1, u_b2, u_new), SAMPLE_MIN, SAMPLE_MAX)]


# floating-point reference
def dct4_matrix():
    n = np.arange(BANDS)
    return np.cos(math.pi / BANDS * np.outer(n + 0.5, n + 0.5))


DCT4 = dct4_matrix()
H = WINDOW * 32768


def analysis_float(samples):
    blocks = np.asarray(samples, dtype=float).reshape(-1, BANDS)
    padded = np.concatenate([np.zeros((3, BANDS)), blocks])
    count = len(blocks)
    x_m, x_m1, x_m2, x_m3 = (padded[3 - d: 3 - d + count] for d in range(4))
    v = np.empty((count, BANDS))
    v[:, R] = (H[96 + P0] * x_m[:, P0] + H[96 + P1] * x_m[:, P1]
               - H[32 + P0] * x_m2[:, P0] - H[32 + P1] * x_m2[:, P1]) / 2048
    v[:, 31 - R] = (H[P0] * x_m3[:, P0] - H[P1] * x_m3[:, P1]
                    - H[64 + P0] * x_m1[:, P0] + H[64 + P1] * x_m1[:, P1]) / 2048
    return v @ DCT4.T / 16


def synthesis_float(q):
    u = (2 * np.asarray(q, dtype=float)) @ DCT4.T / 16
    count = len(u) - 3
    u_b, u_b1, u_b2, u_b3 = u[0:count], u[1:count + 1], u[2:count + 2], u[3:count + 3]
    y = np.empty((count, BANDS))
    y[:, P0] = (H[96 + P0] * u_b[:, R] - H[32 + P0] * u_b2[:, R]
                + H[P0] * u_b3[:, 31 - R] - H[64 + P0] * u_b1[:, 31 - R]) / 65536
    y[:, P1] = (H[96 + P1] * u_b[:, R] - H[32 + P1] * u_b2[:, R]
                - H[P1] * u_b3[:, 31 - R] + H[64 + P1] * u_b1[:, 31 - R]) / 65536
    return y.reshape(-1)


def core_d_float(v):
    return np.asarray(v, dtype=float) @ DCT4.T / 16


# worst-case error of the fixed-point pair
def _unchanged(step, re, im):
    return re, im


def linear_core(v):
    return _core(np.asarray(v, dtype=float), exact_shift, _unchanged)


def rounding_interval(w_re, w_im, n):
    """Range of rnd(value, n) - value / 2**n for a product with twiddle (w_re, w_im)."""
    if (w_im == 0 and abs(w_re) == 65536) or (w_re == 0 and abs(w_im) == 65536):
        return (0.0, 0.0) if n == 16 else (0.0, 0.5)
    return (-0.5, 0.5)


def rounding_points():
    """Per rounding point of the core: target step, component index and error range."""
    points = []
    for n in range(HALF):
        points.append(("pretwiddle", n, rounding_interval(PRE[0][n], PRE[1][n], 16)))
    for stage in range(4):
        h = 8 >> stage
        for index in range(HALF):
            i = index % (2 * h)
            if i < h:
                points.append((f"stage{stage}", index, (0.0, 0.5)))
            else:
                points.append((f"stage{stage}", index, rounding_interval(STAGE[h][0][i - h], STAGE[h][1][i - h], 17)))
    for k in range(HALF):
        points.append(("posttwiddle", k, rounding_interval(POST[0][k], POST[1][k], 16)))
    return points


def rounding_gains():
    """Effect on the core output of a unit error at each rounding point, and the error's range."""
    rows = []
    low = []
    high = []
    points = rounding_points()
    for target, index, (lo, hi) in points:
        for part in (0, 1):
            unit = np.zeros((1, HALF))
            unit[0, index] = 1.0

            def inject(step, re, im, target=target, unit=unit, part=part):
                if step != target:
                    return re, im
                return (re + unit, im) if part == 0 else (re, im + unit)

            rows.append(_core(np.zeros((1, BANDS)), exact_shift, inject)[0])
            low.append(lo)
            high.append(hi)
    return np.array(rows), np.array(low), np.array(high)


def _range_of(gains, low, high):
    """Lower and upper end of sum(gain * error) over the error ranges, per output."""
    ends = np.stack([gains * low[:, None], gains * high[:, None]])
    return ends.min(axis=0).sum(axis=0), ends.max(axis=0).sum(axis=0)


def error_bound(input_bound=2048):
    """Bound on max |y - x| in output LSB for inputs whose sub-band samples do not saturate."""
    eye = np.eye(BANDS)
    zero = np.zeros((BANDS, BANDS))

    # block maps, rows index the source value
    def slot(d):
        return [eye if i == d else zero for i in range(4)]

    fold = [fold_array(*slot(e), shift=exact_shift) for e in range(4)]
    core = linear_core(eye)
    overlap = [overlap_array(*slot(d), shift=exact_shift) for d in range(4)]
    synthesis = [2 * core @ overlap[d] for d in range(4)]
    analysis = [fold[e] @ core for e in range(4)]

    # coefficient error
    coefficient = np.zeros(BANDS)
    for j in range(-3, 4):
        total = sum(analysis[e] @ synthesis[d] for d in range(4) for e in range(4) if d - e == j)
        if j == 0:
            total = total - eye
        coefficient += np.abs(total).sum(axis=0) * input_bound

    # rounding errors
    gains, low, high = rounding_gains()
    fold_low = np.full(BANDS, -0.5)
    fold_high = np.full(BANDS, 0.5)
    lower = np.full(BANDS, -0.5)
    upper = np.full(BANDS, 0.5)
    for d in range(4):
        for rows, lo, hi in ((core @ synthesis[d], fold_low, fold_high),
                             (gains @ synthesis[d], low, high),
                             (gains @ overlap[d], low, high)):
            a, b = _range_of(rows, lo, hi)
            lower += a
            upper += b
    rounding = np.maximum(-lower, upper)
    total = coefficient + rounding
    return {"bound": float(total.max()), "coefficient": float(coefficient.max()),
            "rounding": float(rounding.max()), "lower": float(lower.min()), "upper": float(upper.max())}


# worst-case ranges inside the core
def step_maps(inputs):
    """Linear map from the source variables (rows) to every intermediate component, per step."""
    recorded = {}

    def record(step, re, im):
        batch = re.shape[0]
        recorded.setdefault(step, []).extend([re.reshape(batch, -1), im.reshape(batch, -1)])
        return re, im

    inputs = np.asarray(inputs, dtype=float)
    recorded["input"] = [inputs]
    out = _core(inputs, exact_shift, record)
    recorded["output"] = [out]
    return {step: np.concatenate(parts, axis=-1) for step, parts in recorded.items()}


def analysis_sources():
    eye = np.eye(4 * BANDS)
    return fold_array(*(eye[:, BANDS * d: BANDS * (d + 1)] for d in range(4)), shift=exact_shift)


def synthesis_sources():
    return 2 * np.eye(BANDS)


def worst_case_ranges():
    """Largest magnitude of each step for 12-bit analysis input and 16-bit synthesis input."""
    ranges = {}
    for path, sources, bound in (("analysis", analysis_sources(), 2048), ("synthesis", synthesis_sources(), SUBBAND_MAX)):
        for step, coefficients in step_maps(sources).items():
            ranges[(path, step)] = float(np.abs(coefficients).sum(axis=0).max() * bound)
    return ranges


def worst_case_vectors():
    """Core inputs that drive each intermediate component to its largest magnitude, both signs."""
    vectors = []
    for sources, low, high, to_core in (
            (analysis_sources(), SAMPLE_MIN, SAMPLE_MAX,
             lambda x: fold_array(*(x[:, BANDS * d: BANDS * (d + 1)] for d in range(4)))),
            (synthesis_sources(), -SUBBAND_MAX, SUBBAND_MAX, lambda q: 2 * q)):
        for step, coefficients in step_maps(sources).items():
            if step == "input":
                continue
            for sign in (1, -1):
                chosen = np.where(sign * coefficients.T >= 0, high, low).astype(np.int64)
                vectors.append(to_core(chosen))
    return np.unique(np.concatenate(vectors), axis=0)


# core test vectors
def hex18(value):
    return format(int(value) & 0x3FFFF, "05x")


def core_vector_inputs(count, seed):
    rng = np.random.default_rng(seed)
    inputs = []
    while len(inputs) < count:
        kind = len(inputs) % 4
        if kind == 0:
            x = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(4, BANDS))
            inputs.append(fold_array(x[0], x[1], x[2], x[3]))
        elif kind == 1:
            x = rng.choice([SAMPLE_MIN, SAMPLE_MAX], size=(4, BANDS))
            inputs.append(fold_array(x[0], x[1], x[2], x[3]))
        elif kind == 2:
            q = rng.integers(-SUBBAND_MAX, SUBBAND_MAX + 1, size=BANDS)
            inputs.append(2 * q)
        else:
            q = rng.choice([-SUBBAND_MAX, SUBBAND_MAX], size=BANDS)
            inputs.append(2 * q)
    return np.array(inputs[:count], dtype=np.int64)


def write_core_vectors(count, path, seed=1):
    """Worst-case vectors first, then random analysis and synthesis inputs."""
    inputs = worst_case_vectors()[:count]
    if len(inputs) < count:
        inputs = np.concatenate([inputs, core_vector_inputs(count - len(inputs), seed)])
    outputs = core_d_array(inputs)
    with open(path, "w") as handle:
        for v, d in zip(inputs, outputs):
            handle.write(" ".join(hex18(value) for value in list(v) + list(d)) + "\n")


def main(argv):
    if len(argv) >= 3 and argv[0] == "core-vectors":
        seed = int(argv[3]) if len(argv) > 3 else 1
        write_core_vectors(int(argv[1]), argv[2], seed)
        print(f"wrote {argv[1]} core vectors to {argv[2]}")
        return 0
    print("usage: elt.py core-vectors COUNT FILE [SEED]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
