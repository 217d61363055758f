# ----------------------------------------------------------------------------
# nlc_model.py : bit-exact reference model of the canceller
# ----------------------------------------------------------------------------
from __future__ import annotations

import copy
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Widths and set layout (mirror of nlc_pkg)
# ----------------------------------------------------------------------------
LANES         = 8
SAMPLE_W      = 12
FILTERED_W    = 14
OUT_W         = 16
WORD_W        = LANES * SAMPLE_W
OUT_WORD_W    = LANES * OUT_W
ERROR_W       = 12

TAPS          = 4
TAP_W         = 12
BREAKPOINTS   = 8
BP_W          = 14
SEGMENTS      = BREAKPOINTS + 1
SLOPE_W       = 18
INTERCEPT_W   = 19

TAP_LSB       = 0
BP_LSB        = TAP_LSB + TAPS * TAP_W
SLOPE_LSB     = BP_LSB + BREAKPOINTS * BP_W
INTERCEPT_LSB = SLOPE_LSB + SEGMENTS * SLOPE_W
SET_W         = INTERCEPT_LSB + SEGMENTS * INTERCEPT_W

WEIGHT_W      = 16
FRACTION_W    = 13
WEIGHT_ACC_W  = WEIGHT_W + FRACTION_W
BP_ACC_W      = BP_W + FRACTION_W
WEIGHT_LIMIT  = 8192

BLOCK_WORDS   = 1024
BLOCK_SAMPLES = BLOCK_WORDS * LANES
LATENCY       = 12

# ----------------------------------------------------------------------------
# Register defaults
# ----------------------------------------------------------------------------
SH_W_DEFAULT   = 16
SH_A0_DEFAULT  = 16
STEP_B_DEFAULT = 0
GAP_B_DEFAULT  = 0x4000
B_LO_DEFAULT   = -8000
B_HI_DEFAULT   = 8000
FLUSH_DEFAULT  = 64

# ID register
ID_CODE        = 0x4E4C
ID_VERSION     = 2

# accumulator bounds
W_ACC_LO  = -WEIGHT_LIMIT << FRACTION_W
W_ACC_HI  = (WEIGHT_LIMIT - 1) << FRACTION_W
A0_ACC_LO = -32768 << FRACTION_W
A0_ACC_HI = 32767 << FRACTION_W

assert SET_W == 493


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------
def sat(value: int, bits: int) -> int:
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value: int, bits: int) -> int:
    return value & ((1 << bits) - 1)


def split_word(word: int, width: int = SAMPLE_W, lanes: int = LANES) -> list[int]:
    return [to_signed(word >> (width * i), width) for i in range(lanes)]


def join_word(values, width: int = SAMPLE_W) -> int:
    word = 0
    for i, value in enumerate(values):
        word |= to_unsigned(int(value), width) << (width * i)
    return word


def round_fraction(acc: int, bits: int) -> int:
    return sat((acc + (1 << (FRACTION_W - 1))) >> FRACTION_W, bits)


def _sign(value: int) -> int:
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Data path arithmetic
# ----------------------------------------------------------------------------
def fir_sample(taps, window) -> int:
    # window holds x[n], x[n-1], x[n-2], x[n-3]
    acc = taps[0] * window[0] + taps[1] * window[1] + taps[2] * window[2] + taps[3] * window[3]
    return sat((acc + (1 << 10)) >> 11, FILTERED_W)


def fir_word(taps, history3, word8):
    """history3 is (x[8m-3], x[8m-2], x[8m-1]), oldest first."""
    samples = list(history3) + list(word8)
    ys = []
    for i in range(LANES):
        n = i + 3
        ys.append(fir_sample(taps, (samples[n], samples[n - 1], samples[n - 2], samples[n - 3])))
    return ys, samples[-3:]


def segment_index(y: int, bp) -> int:
    return sum(1 for b in bp if y >= b)


def branch_estimate(y: int, coef_set: "CoefSet") -> int:
    s = segment_index(y, coef_set.bp)
    return sat(((coef_set.slope[s] * y + (1 << 11)) >> 12) + coef_set.intercept[s], OUT_W)


def correct_detail(x: int, estimates, bypass: bool = False):
    """Corrected sample, and whether it was clamped at the branch sum (stage 9)
    and at the subtraction from the scaled sample (stage 10)."""
    if bypass:
        total = 0
        sum_clamped = False
    else:
        exact = sum(estimates)
        total = sat(exact, OUT_W)
        sum_clamped = total != exact
    difference = (x << 4) - total
    value = sat(difference, OUT_W)
    return value, sum_clamped, value != difference


def correct(x: int, estimates, bypass: bool = False) -> int:
    return correct_detail(x, estimates, bypass)[0]


def id_value(branches: int) -> int:
    return (ID_CODE << 16) | (ID_VERSION << 8) | branches


# ----------------------------------------------------------------------------
# Vector forms for long streams
# ----------------------------------------------------------------------------
def fir_stream(taps, xs, history3=(0, 0, 0)) -> np.ndarray:
    ext = np.concatenate([np.asarray(history3, dtype=np.int64), np.asarray(xs, dtype=np.int64)])
    count = len(ext) - 3
    acc = np.zeros(count, dtype=np.int64)
    for k in range(TAPS):
        acc += int(taps[k]) * ext[3 - k:3 - k + count]
    return np.clip((acc + (1 << 10)) >> 11, -(1 << 13), (1 << 13) - 1)


def estimate_stream(ys, coef_set: "CoefSet") -> np.ndarray:
    ys = np.asarray(ys, dtype=np.int64)
    index = np.zeros(len(ys), dtype=np.int64)
    for b in coef_set.bp:
        index += ys >= b
    slope = np.asarray(coef_set.slope, dtype=np.int64)[index]
    intercept = np.asarray(coef_set.intercept, dtype=np.int64)[index]
    return np.clip(((slope * ys + (1 << 11)) >> 12) + intercept, -(1 << 15), (1 << 15) - 1)


def correct_stream(xs, coef_sets, bypass: bool = False, history3=(0, 0, 0)) -> np.ndarray:
    xs = np.asarray(xs, dtype=np.int64)
    total = np.zeros(len(xs), dtype=np.int64)
    if not bypass:
        for coef_set in coef_sets:
            total += estimate_stream(fir_stream(coef_set.taps, xs, history3), coef_set)
        total = np.clip(total, -(1 << 15), (1 << 15) - 1)
    return np.clip((xs << 4) - total, -(1 << 15), (1 << 15) - 1)


def clamp_stream(xs, coef_sets, bypass: bool = False, history3=(0, 0, 0)):
    """Per sample, whether the branch sum and the subtraction clamp."""
    xs = np.asarray(xs, dtype=np.int64)
    low = -(1 << 15)
    high = (1 << 15) - 1
    total = np.zeros(len(xs), dtype=np.int64)
    sum_clamped = np.zeros(len(xs), dtype=bool)
    if not bypass:
        for coef_set in coef_sets:
            total += estimate_stream(fir_stream(coef_set.taps, xs, history3), coef_set)
        sum_clamped = (total < low) | (total > high)
        total = np.clip(total, low, high)
    difference = (xs << 4) - total
    return sum_clamped, (difference < low) | (difference > high)


# ----------------------------------------------------------------------------
# Coefficient set
# ----------------------------------------------------------------------------
_SET_FIELDS = (
    ("taps", TAP_LSB, TAP_W, TAPS),
    ("bp", BP_LSB, BP_W, BREAKPOINTS),
    ("slope", SLOPE_LSB, SLOPE_W, SEGMENTS),
    ("intercept", INTERCEPT_LSB, INTERCEPT_W, SEGMENTS),
)


@dataclass
class CoefSet:
    taps: list = field(default_factory=lambda: [0] * TAPS)
    bp: list = field(default_factory=lambda: [0] * BREAKPOINTS)
    slope: list = field(default_factory=lambda: [0] * SEGMENTS)
    intercept: list = field(default_factory=lambda: [0] * SEGMENTS)

    def pack(self) -> int:
        value = 0
        for name, lsb, width, count in _SET_FIELDS:
            values = getattr(self, name)
            assert len(values) == count
            for i, item in enumerate(values):
                assert sat(item, width) == item, f"{name}[{i}] = {item} exceeds {width} bits"
                value |= to_unsigned(item, width) << (lsb + width * i)
        return value

    @classmethod
    def unpack(cls, value: int) -> "CoefSet":
        fields = {}
        for name, lsb, width, count in _SET_FIELDS:
            fields[name] = [to_signed(value >> (lsb + width * i), width) for i in range(count)]
        return cls(**fields)

    def copy(self) -> "CoefSet":
        return copy.deepcopy(self)


# ----------------------------------------------------------------------------
# Canonical state
# ----------------------------------------------------------------------------
@dataclass
class CanonicalState:
    taps: list = field(default_factory=lambda: [0] * TAPS)
    a0_acc: int = 0
    a1_acc: int = 0
    w_acc: list = field(default_factory=lambda: [0] * BREAKPOINTS)
    b_acc: list = field(default_factory=lambda: [0] * BREAKPOINTS)

    @classmethod
    def from_values(cls, taps=None, a0=0, a1=0, w=None, b=None) -> "CanonicalState":
        w = [0] * BREAKPOINTS if w is None else list(w)
        b = [0] * BREAKPOINTS if b is None else list(b)
        return cls(
            taps=[0] * TAPS if taps is None else list(taps),
            a0_acc=a0 << FRACTION_W,
            a1_acc=a1 << FRACTION_W,
            w_acc=[v << FRACTION_W for v in w],
            b_acc=[v << FRACTION_W for v in b],
        )

    @property
    def a0(self) -> int:
        return round_fraction(self.a0_acc, WEIGHT_W)

    @property
    def a1(self) -> int:
        return round_fraction(self.a1_acc, WEIGHT_W)

    @property
    def w(self) -> list:
        return [round_fraction(acc, WEIGHT_W) for acc in self.w_acc]

    @property
    def b(self) -> list:
        return [round_fraction(acc, BP_W) for acc in self.b_acc]

    @property
    def b_cmp(self) -> list:
        return [acc >> FRACTION_W for acc in self.b_acc]

    def estimate(self, y):
        """Canonical form f(y) in output LSBs, exact (float)."""
        y = np.asarray(y, dtype=np.float64)
        total = self.a1 * y
        for wk, bk in zip(self.w, self.b):
            total = total + wk * np.abs(y - bk)
        return self.a0 + total / 4096.0

    def copy(self) -> "CanonicalState":
        return copy.deepcopy(self)


# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------
def convert(state: CanonicalState, b_lo: int = B_LO_DEFAULT, b_hi: int = B_HI_DEFAULT):
    flag = False

    def clamp(value, low, high):
        nonlocal flag
        if value < low or value > high:
            flag = True
            return low if value < low else high
        return value

    a0 = state.a0
    a1 = clamp(state.a1, -WEIGHT_LIMIT, WEIGHT_LIMIT - 1)
    w = [clamp(v, -WEIGHT_LIMIT, WEIGHT_LIMIT - 1) for v in state.w]
    b = [clamp(v, b_lo, b_hi) for v in state.b]

    # segment sums, exact
    slopes = [a1 - sum(w)]
    fine = [(a0 << 12) + sum(wk * bk for wk, bk in zip(w, b))]
    for s in range(BREAKPOINTS):
        slopes.append(slopes[s] + 2 * w[s])
        fine.append(fine[s] - 2 * w[s] * b[s])
    intercepts = [(value + (1 << 11)) >> 12 for value in fine]

    # field saturation
    slope_out = [sat(v, SLOPE_W) for v in slopes]
    intercept_out = [sat(v, INTERCEPT_W) for v in intercepts]
    if slope_out != slopes or intercept_out != intercepts:
        flag = True

    coef_set = CoefSet(taps=list(state.taps), bp=b, slope=slope_out, intercept=intercept_out)
    return coef_set, flag


# ----------------------------------------------------------------------------
# Adaptation pass
# ----------------------------------------------------------------------------
@dataclass
class AdaptParams:
    sh_w: int = SH_W_DEFAULT
    sh_a0: int = SH_A0_DEFAULT
    step_b: int = STEP_B_DEFAULT
    gap_b: int = GAP_B_DEFAULT
    b_lo: int = B_LO_DEFAULT
    b_hi: int = B_HI_DEFAULT


def _saturating_sum(start: int, increments: np.ndarray, low: int, high: int) -> int:
    running = start + np.cumsum(increments)
    if len(running) == 0:
        return start
    if running.min() >= low and running.max() <= high:
        return int(running[-1])
    acc = start
    for inc in increments.tolist():
        acc += inc
        acc = low if acc < low else high if acc > high else acc
    return acc


def _breakpoint_loop(state: CanonicalState, ys, es, params: AdaptParams, change=None):
    count = len(ys)
    switch, later = change if change else (count, params)
    b_acc = list(state.b_acc)
    w0 = state.w
    movers = [k for k in range(BREAKPOINTS) if w0[k] != 0]
    compare = np.empty((count, BREAKPOINTS), dtype=np.int64)
    still = params.step_b == 0 and (switch >= count or later.step_b == 0)
    if still or not movers:
        compare[:] = [acc >> FRACTION_W for acc in b_acc]
        return compare, b_acc

    def bounds(settings):
        return (settings.step_b, settings.gap_b, (settings.b_lo << FRACTION_W) + settings.gap_b,
                (settings.b_hi << FRACTION_W) - settings.gap_b)

    step, gap, lower_edge, upper_edge = bounds(params)
    away = [-_sign(w0[k]) for k in range(BREAKPOINTS)]
    rows = []
    y_list = ys.tolist()
    e_list = es.tolist()
    for n in range(count):
        if n == switch:
            step, gap, lower_edge, upper_edge = bounds(later)
        current = [acc >> FRACTION_W for acc in b_acc]
        rows.append(current)
        e = e_list[n]
        if e == 0:
            continue
        y = y_list[n]
        sign_e = 1 if e > 0 else -1
        old = b_acc
        new = list(old)
        for k in movers:
            direction = sign_e * away[k] * (1 if y >= current[k] else -1)
            proposal = old[k] + direction * step
            lower = old[k - 1] + gap if k > 0 else lower_edge
            upper = old[k + 1] - gap if k < BREAKPOINTS - 1 else upper_edge
            if lower <= proposal <= upper:
                new[k] = proposal
        b_acc = new
    compare[:] = rows
    return compare, b_acc


def adapt_pass(states, xs, es, params: AdaptParams | None = None, record: bool = False, change=None):
    """One pass over a capture, all branches in lockstep. Returns new states
    (and, with record, the per-sample breakpoint compare values of each branch).
    change = (n, later) applies the parameters later from sample n on, as a
    register write that lands during the pass."""
    params = params or AdaptParams()
    xs = np.asarray(xs, dtype=np.int64)
    es = np.asarray(es, dtype=np.int64)
    assert len(xs) == len(es)
    switch, later = change if change else (len(xs), params)
    before = np.arange(len(xs)) < switch
    sh_w = np.where(before, params.sh_w, later.sh_w)
    sh_a0 = np.where(before, params.sh_a0, later.sh_a0)
    results = []
    records = []
    for branch, state in enumerate(states):
        new = state.copy()
        ys = fir_stream(state.taps, xs)

        compare, b_acc = _breakpoint_loop(state, ys, es, params, change)
        new.b_acc = b_acc

        distance = np.abs(ys[:, None] - compare)
        increments = (es[:, None] * distance) >> sh_w[:, None]
        new.w_acc = [
            _saturating_sum(state.w_acc[k], increments[:, k], W_ACC_LO, W_ACC_HI)
            for k in range(BREAKPOINTS)
        ]
        new.a1_acc = _saturating_sum(state.a1_acc, (es * ys) >> sh_w, W_ACC_LO, W_ACC_HI)
        if branch == 0:
            new.a0_acc = _saturating_sum(
                state.a0_acc, (es << FRACTION_W) >> sh_a0, A0_ACC_LO, A0_ACC_HI
            )
        results.append(new)
        records.append(compare)
    return (results, records) if record else results


# ----------------------------------------------------------------------------
# Calibration set words
# ----------------------------------------------------------------------------
def pack_cal_set(state: CanonicalState) -> list:
    words = [
        join_word(state.taps, TAP_W),
        join_word(state.b, BP_W),
        join_word(state.w, WEIGHT_W),
        join_word([state.a0, state.a1], WEIGHT_W),
    ]
    return words


def unpack_cal_set(words) -> CanonicalState:
    return CanonicalState.from_values(
        taps=split_word(words[0], TAP_W, TAPS),
        b=split_word(words[1], BP_W, BREAKPOINTS),
        w=split_word(words[2], WEIGHT_W, BREAKPOINTS),
        a0=to_signed(words[3], WEIGHT_W),
        a1=to_signed(words[3] >> WEIGHT_W, WEIGHT_W),
    )


# ----------------------------------------------------------------------------
# STATE register window (offsets from 0x1100 + 0x80*b)
# ----------------------------------------------------------------------------
def state_register_read(state: CanonicalState, offset: int) -> int:
    if offset < 0x10:
        value = state.taps[offset >> 2]
    elif offset < 0x30:
        value = state.b[(offset - 0x10) >> 2]
    elif offset < 0x50:
        value = state.w[(offset - 0x30) >> 2]
    elif offset == 0x50:
        value = state.a0
    elif offset == 0x54:
        value = state.a1
    else:
        raise ValueError(f"unmapped state offset {offset:#x}")
    return to_unsigned(value, 32)


def state_register_write(state: CanonicalState, offset: int, data: int) -> None:
    if offset < 0x10:
        state.taps[offset >> 2] = to_signed(data, TAP_W)
    elif offset < 0x30:
        state.b_acc[(offset - 0x10) >> 2] = to_signed(data, BP_W) << FRACTION_W
    elif offset < 0x50:
        state.w_acc[(offset - 0x30) >> 2] = to_signed(data, WEIGHT_W) << FRACTION_W
    elif offset == 0x50:
        state.a0_acc = to_signed(data, WEIGHT_W) << FRACTION_W
    elif offset == 0x54:
        state.a1_acc = to_signed(data, WEIGHT_W) << FRACTION_W
    else:
        raise ValueError(f"unmapped state offset {offset:#x}")


# ----------------------------------------------------------------------------
# Cycle model of the correction pipeline at the pins
# ----------------------------------------------------------------------------
class Datapath:
    """step() applies the pin inputs at one clk_smp edge and returns the output
    pins as sampled at that same edge, so the word of call n comes back from
    call n + LATENCY.

    After a call, clamped tells whether that call's word was clamped in any
    lane. STATUS[9] (COR_SAT, cor_sat here) is set at the edge before the one
    that returns such a word, so a read whose response register loads at the
    returning edge or later sees it. clear_cor_sat() is a write of 1 to the
    bit, performed at the next edge, where a set at the same edge wins."""

    def __init__(self, branches: int = 2):
        assert 1 <= branches <= 3
        self.branches = branches
        self.reset()

    def reset(self) -> None:
        self.active = [CoefSet() for _ in range(self.branches)]
        self.shadow = [CoefSet() for _ in range(self.branches)]
        self.ready = [False] * self.branches
        self.swap_enable = False
        self.bypass = False
        self.swap_count = 0
        self.valid_count = 0
        self.history = [0, 0, 0]
        self.block_start = False
        self.swapped = False
        self.pipe = deque([(0, 0)] * LATENCY)
        self.clamped = False
        self.clamp_pipe = deque([False] * LATENCY)
        self.cor_sat = False
        self.clear_pending = False

    # control
    def set_swap_enable(self, enable: bool) -> None:
        self.swap_enable = bool(enable)

    def set_bypass(self, bypass: bool) -> None:
        self.bypass = bool(bypass)

    def start_conversion(self, branch: int) -> None:
        self.ready[branch] = False

    def write_shadow(self, branch: int, coef_set: CoefSet) -> None:
        self.shadow[branch] = coef_set.copy()
        self.ready[branch] = True

    def all_ready(self) -> bool:
        return all(self.ready)

    def clear_cor_sat(self) -> None:
        self.clear_pending = True

    # one edge
    def step(self, smp_valid: int, smp_word: int):
        self.block_start = False
        self.swapped = False
        self.clamped = False
        result = (0, 0)
        if smp_valid:
            self.block_start = self.valid_count % BLOCK_WORDS == 0
            self.valid_count += 1
            if self.block_start and self.swap_enable and self.all_ready():
                for branch in range(self.branches):
                    self.active[branch] = self.shadow[branch].copy()
                    self.ready[branch] = False
                self.swap_count += 1
                self.swapped = True

            lanes = split_word(smp_word)
            estimates = [[0] * LANES for _ in range(self.branches)]
            for branch, coef_set in enumerate(self.active):
                ys, _ = fir_word(coef_set.taps, self.history, lanes)
                estimates[branch] = [branch_estimate(y, coef_set) for y in ys]
            self.history = lanes[-3:]
            details = [
                correct_detail(lanes[i], [estimates[b][i] for b in range(self.branches)], self.bypass)
                for i in range(LANES)
            ]
            self.clamped = any(sum_clamped or difference_clamped for _, sum_clamped, difference_clamped in details)
            result = (1, join_word([value for value, _, _ in details], OUT_W))
        self.pipe.append(result)
        self.clamp_pipe.append(self.clamped)
        self.clamp_pipe.popleft()
        if self.clamp_pipe[0]:
            self.cor_sat = True
        elif self.clear_pending:
            self.cor_sat = False
        self.clear_pending = False
        return self.pipe.popleft()


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def capture(smp_stream, err_stream, start_cycle: int, err_offset: int, words: int = BLOCK_WORDS):
    """Streams are per-cycle (valid, word) pairs at the pins. Input word 0 is the
    first valid word at or after start_cycle; the error capture takes the first
    err_valid words at or after that cycle plus err_offset."""
    input_words = []
    first = None
    for cycle in range(start_cycle, len(smp_stream)):
        valid, word = smp_stream[cycle]
        if valid:
            if first is None:
                first = cycle
            input_words.append(word)
            if len(input_words) == words:
                break
    if len(input_words) < words:
        raise ValueError("input stream ends before the capture is full")

    error_words = []
    for cycle in range(first + err_offset, len(err_stream)):
        valid, word = err_stream[cycle]
        if valid:
            error_words.append(word)
            if len(error_words) == words:
                break
    if len(error_words) < words:
        raise ValueError("error stream ends before the capture is full")
    return input_words, error_words


def capture_location(word_index: int):
    return (word_index >> 8) & 3, word_index & 0xFF


def capture_slices(word: int) -> list:
    return [(word >> (32 * j)) & 0xFFFFFFFF for j in range(3)]


def words_to_samples(words, width: int = SAMPLE_W) -> np.ndarray:
    return np.array([v for word in words for v in split_word(word, width)], dtype=np.int64)


def samples_to_words(samples, width: int = SAMPLE_W) -> list:
    samples = list(samples)
    return [join_word(samples[i:i + LANES], width) for i in range(0, len(samples), LANES)]


# ----------------------------------------------------------------------------
# Synthetic plant
# ----------------------------------------------------------------------------
def clipped_cubic(amplitude: float, knee: float):
    def curve(y):
        u = np.clip(np.asarray(y, dtype=np.float64) / knee, -1.0, 1.0)
        return amplitude * u ** 3
    return curve


class Plant:
    """Band-edge distortion of the path: D[n] = offset + sum_b g_b(y_b[n]) in
    output LSBs, y_b the bit-exact FIR of the samples with the branch taps.
    The ideal estimate is therefore D itself."""

    def __init__(self, taps, curves, offset: float = 0.0, amplitude: int = 1800,
                 noise: float = 0.0, seed: int = 1):
        self.taps = [list(t) for t in taps]
        self.curves = list(curves)
        self.offset = offset
        self.amplitude = amplitude
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def samples(self, count: int) -> np.ndarray:
        return self.rng.integers(-self.amplitude, self.amplitude + 1, count).astype(np.int64)

    def distortion(self, xs, history3=(0, 0, 0)) -> np.ndarray:
        total = np.full(len(xs), float(self.offset))
        for taps, curve in zip(self.taps, self.curves):
            total += curve(fir_stream(taps, xs, history3))
        return total

    def error(self, xs, cors, distortion) -> np.ndarray:
        xs = np.asarray(xs, dtype=np.int64)
        residual = np.asarray(cors, dtype=np.float64) - 16.0 * xs + distortion
        if self.noise:
            residual = residual + self.rng.normal(0.0, self.noise, len(xs))
        limit = 1 << (ERROR_W - 1)
        return np.clip(np.floor(residual + 0.5), -limit, limit - 1).astype(np.int64)


def residual_power(es) -> float:
    es = np.asarray(es, dtype=np.float64)
    return float(np.mean(es * es))
