# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model
# ----------------------------------------------------------------------------
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from nlc_model import (  # noqa: E402
    B_HI_DEFAULT, B_LO_DEFAULT, BLOCK_SAMPLES, BLOCK_WORDS, BP_LSB, FRACTION_W, INTERCEPT_LSB,
    LANES, LATENCY, SET_W, SLOPE_LSB, W_ACC_HI, W_ACC_LO, A0_ACC_HI, A0_ACC_LO, AdaptParams,
    CanonicalState, CoefSet, Datapath, Plant, adapt_pass, branch_estimate, capture,
    capture_location, clamp_stream, clipped_cubic, convert, correct, correct_detail, correct_stream,
    estimate_stream, fir_stream, fir_word, id_value, join_word, pack_cal_set, residual_power, sat,
    samples_to_words, segment_index, split_word, state_register_read, state_register_write,
    unpack_cal_set, words_to_samples,
)


def figure(name, value):
    print(f"FIGURE {name} {value}")


# ----------------------------------------------------------------------------
# Common routines
# ----------------------------------------------------------------------------
def random_set(rng):
    return CoefSet(
        taps=[int(v) for v in rng.integers(-2048, 2048, 4)],
        bp=[int(v) for v in rng.integers(-8192, 8192, 8)],
        slope=[int(v) for v in rng.integers(-(1 << 17), 1 << 17, 9)],
        intercept=[int(v) for v in rng.integers(-(1 << 18), 1 << 18, 9)],
    )


def random_state(rng, b_lo=B_LO_DEFAULT, b_hi=B_HI_DEFAULT, fraction=False):
    b = sorted(int(v) for v in rng.integers(b_lo, b_hi + 1, 8))
    state = CanonicalState.from_values(
        taps=[int(v) for v in rng.integers(-2048, 2048, 4)],
        a0=int(rng.integers(-32768, 32768)),
        a1=int(rng.integers(-8192, 8192)),
        w=[int(v) for v in rng.integers(-8192, 8192, 8)],
        b=b,
    )
    if fraction:
        state.a1_acc = min(max(state.a1_acc + int(rng.integers(-4096, 4096)), W_ACC_LO), W_ACC_HI)
        state.w_acc = [min(max(v + int(rng.integers(-4096, 4096)), W_ACC_LO), W_ACC_HI)
                       for v in state.w_acc]
    return state


def reference_pass(states, xs, es, params, change=None):
    # one sample at a time, straight from the update rules
    switch, later = change if change else (len(xs), params)
    out = [s.copy() for s in states]
    w0 = [s.w for s in states]
    ys = [fir_stream(s.taps, xs).tolist() for s in states]
    for n in range(len(xs)):
        p = params if n < switch else later
        low_edge = p.b_lo << FRACTION_W
        high_edge = p.b_hi << FRACTION_W
        e = int(es[n])
        for branch, state in enumerate(out):
            y = ys[branch][n]
            compare = [acc >> FRACTION_W for acc in state.b_acc]
            old = list(state.b_acc)
            for k in range(8):
                state.w_acc[k] += (e * abs(y - compare[k])) >> p.sh_w
                state.w_acc[k] = min(max(state.w_acc[k], W_ACC_LO), W_ACC_HI)
            state.a1_acc = min(max(state.a1_acc + ((e * y) >> p.sh_w), W_ACC_LO), W_ACC_HI)
            if branch == 0:
                state.a0_acc += (e << FRACTION_W) >> p.sh_a0
                state.a0_acc = min(max(state.a0_acc, A0_ACC_LO), A0_ACC_HI)
            for k in range(8):
                direction = np.sign(e) * -np.sign(w0[branch][k]) * (1 if y >= compare[k] else -1)
                proposal = old[k] + int(direction) * p.step_b
                lower = (old[k - 1] if k > 0 else low_edge) + p.gap_b
                upper = (old[k + 1] if k < 7 else high_edge) - p.gap_b
                if lower <= proposal <= upper:
                    state.b_acc[k] = proposal
    return out


def iterate(plant, states, params, iterations, passes=1):
    # capture, pass, convert and swap, with the set of each capture active for all of it
    history = [0, 0, 0]
    sets = [convert(s, params.b_lo, params.b_hi)[0] for s in states]
    powers = []
    for _ in range(iterations):
        xs = plant.samples(BLOCK_SAMPLES)
        cors = correct_stream(xs, sets, False, history)
        es = plant.error(xs, cors, plant.distortion(xs, history))
        history = [int(v) for v in xs[-3:]]
        powers.append(residual_power(es))
        for _ in range(passes):
            states = adapt_pass(states, xs, es, params)
        sets = [convert(s, params.b_lo, params.b_hi)[0] for s in states]
    return powers, states


def least_squares_states(plant, taps_list, b_list, count=65536):
    xs = plant.samples(count)
    target = plant.distortion(xs)
    columns = [np.ones(count)]
    for taps, bps in zip(taps_list, b_list):
        y = fir_stream(taps, xs).astype(np.float64)
        columns.append(y / 4096.0)
        columns += [np.abs(y - b) / 4096.0 for b in bps]
    matrix = np.array(columns).T
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    floor = float(np.mean((target - matrix @ solution) ** 2))
    solution = np.round(solution).astype(int)
    states = []
    index = 1
    for branch, (taps, bps) in enumerate(zip(taps_list, b_list)):
        states.append(CanonicalState.from_values(
            taps=taps,
            a0=int(solution[0]) if branch == 0 else 0,
            a1=int(solution[index]),
            w=[int(v) for v in solution[index + 1:index + 9]],
            b=bps,
        ))
        index += 9
    return states, floor


# ----------------------------------------------------------------------------
# Arithmetic and layout
# ----------------------------------------------------------------------------
def test_layout_constants():
    assert (BP_LSB, SLOPE_LSB, INTERCEPT_LSB, SET_W) == (48, 160, 322, 493)


def test_saturation_and_rounding():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-5, 16) == -5
    assert fir_word([2047, 0, 0, 0], [0, 0, 0], [1, -1, 2047, -2048, 0, 0, 0, 0])[0][:4] == [1, -1, 2046, -2047]
    # y = (h*x + 2^10) >>> 11 rounds half up
    assert fir_word([1024, 0, 0, 0], [0, 0, 0], [1, -1, 3, -3, 0, 0, 0, 0])[0][:4] == [1, 0, 2, -1]


def test_segment_and_estimate():
    bp = [-300, -200, -100, 0, 100, 200, 300, 400]
    assert [segment_index(y, bp) for y in (-301, -300, 0, 99, 400, 8191)] == [0, 1, 4, 4, 8, 8]
    assert segment_index(0, [5, -5, 5, -5, 0, 0, 9, -9]) == 5
    coef_set = CoefSet(taps=[0] * 4, bp=bp, slope=[4096 * (s - 4) for s in range(9)],
                       intercept=[10 * s for s in range(9)])
    # segment 6: slope 2.0, intercept 60
    assert branch_estimate(250, coef_set) == 560
    # product rounding, half up
    half = CoefSet(taps=[0] * 4, bp=[-8192] * 8, slope=[2048] * 9, intercept=[0] * 9)
    assert [branch_estimate(y, half) for y in (1, -1, 3, -3)] == [1, 0, 2, -1]
    assert correct(100, [30000, 30000]) == sat(1600 - 32767, 16)
    assert correct(-2048, [32767]) == -32768
    assert correct(-2048, [32767], bypass=True) == -32768
    assert correct(2047, [-5], bypass=True) == 32752


def test_clamp_stages():
    # an output at a limit is not a clamp
    assert correct_detail(-2048, [0]) == (-32768, False, False)
    assert correct_detail(2047, [-15]) == (32767, False, False)
    assert correct_detail(2047, [-16]) == (32767, False, True)
    assert correct_detail(-2048, [1]) == (-32768, False, True)
    # branch sum alone, and with the subtraction
    assert correct_detail(0, [20000, 20000]) == (-32767, True, False)
    assert correct_detail(-1, [20000, 20000]) == (-32768, True, True)
    assert correct_detail(-2048, [-20000, -20000, 5]) == (0, True, False)
    assert correct_detail(0, [-20000, -20000, 5]) == (32767, True, True)
    # bypass drops the estimates
    assert correct_detail(2047, [-16, 40000], bypass=True) == (32752, False, False)
    assert id_value(1) == 0x4E4C0201 and id_value(3) == 0x4E4C0203


def test_clamp_stream_equals_samples():
    rng = np.random.default_rng(83)
    sets = [random_set(rng) for _ in range(3)]
    for coef_set in sets:
        coef_set.bp = sorted(coef_set.bp)
    xs = rng.integers(-2048, 2048, 8 * 64)
    sum_clamped, difference_clamped = clamp_stream(xs, sets)
    ys = [fir_stream(coef_set.taps, xs) for coef_set in sets]
    for n, x in enumerate(xs.tolist()):
        estimates = [branch_estimate(int(ys[b][n]), sets[b]) for b in range(3)]
        value, sum_flag, difference_flag = correct_detail(x, estimates)
        assert (bool(sum_clamped[n]), bool(difference_clamped[n])) == (sum_flag, difference_flag)
        assert value == correct(x, estimates)
    assert 0 < sum_clamped.sum() < len(xs) and 0 < difference_clamped.sum() < len(xs)
    assert correct_stream(xs, sets).tolist() == [correct(int(x), [branch_estimate(int(ys[b][n]), sets[b])
                                                                 for b in range(3)])
                                                 for n, x in enumerate(xs)]
    sum_clamped, difference_clamped = clamp_stream(xs, sets, bypass=True)
    assert not sum_clamped.any() and not difference_clamped.any()


def test_coef_set_pack_round_trip():
    rng = np.random.default_rng(11)
    for _ in range(200):
        coef_set = random_set(rng)
        value = coef_set.pack()
        assert 0 <= value < (1 << SET_W)
        assert CoefSet.unpack(value) == coef_set
    corner = CoefSet()
    corner.taps[0] = -1
    corner.intercept[8] = -(1 << 18)
    value = corner.pack()
    assert value & 0xFFF == 0xFFF
    assert value >> 492 == 1
    assert (value >> 48) & ((1 << 444) - 1) == 0


def test_cal_set_round_trip():
    rng = np.random.default_rng(12)
    for _ in range(200):
        state = random_state(rng, -8192, 8191)
        words = pack_cal_set(state)
        assert words[0] < 1 << 48 and words[1] < 1 << 112 and words[2] < 1 << 128
        assert words[3] < 1 << 32
        assert unpack_cal_set(words) == state
    state = CanonicalState.from_values(a0=-2, a1=3, w=[-1] + [0] * 7, b=[0] * 7 + [-8192])
    words = pack_cal_set(state)
    assert words[3] == 0x0003FFFE
    assert words[2] == 0xFFFF
    assert words[1] == 0x2000 << 98


def test_cal_set_stores_rounded_state():
    state = CanonicalState.from_values(a1=100, w=[7] * 8, b=[10 * k for k in range(8)])
    state.a1_acc += 4096
    state.w_acc[0] -= 4097
    state.b_acc[7] += 4095
    loaded = unpack_cal_set(pack_cal_set(state))
    assert (loaded.a1, loaded.w[0], loaded.b[7]) == (101, 6, 70)
    assert loaded.a1_acc == 101 << FRACTION_W


def test_state_register_window():
    state = CanonicalState()
    state_register_write(state, 0x30, 0xFFFF)
    state_register_write(state, 0x54, 0x12345)
    state_register_write(state, 0x2C, 0x2000)
    state_register_write(state, 0x0C, 0x800)
    assert state_register_read(state, 0x30) == 0xFFFFFFFF
    assert state.a1 == 0x2345
    assert state.b[7] == -8192
    assert state_register_read(state, 0x0C) == 0xFFFFF800
    state.w_acc[1] = (5 << FRACTION_W) + 4096
    assert state_register_read(state, 0x34) == 6


# ----------------------------------------------------------------------------
# Converter (DR-6)
# ----------------------------------------------------------------------------
def test_converter_matches_canonical_form():
    rng = np.random.default_rng(21)
    ys = np.arange(-8192, 8192)
    worst = 0.0
    for trial in range(60):
        state = random_state(rng, fraction=trial % 2 == 1)
        coef_set, flag = convert(state)
        assert not flag
        estimate = estimate_stream(ys, coef_set)
        exact = np.clip(state.estimate(ys), -32768, 32767)
        error = np.max(np.abs(estimate - exact))
        worst = max(worst, error)
        assert error <= 1.0
    figure("converter_worst_error_lsb", f"{worst:.3f}")

    state = CanonicalState.from_values(a0=5, a1=4096, w=[0] * 8, b=[-400 + 100 * k for k in range(8)])
    coef_set, _ = convert(state)
    assert branch_estimate(100, coef_set) == 105
    state = CanonicalState.from_values(a0=-7, w=[0, 0, 0, 2048, 0, 0, 0, 0], b=[-400 + 100 * k for k in range(8)])
    coef_set, _ = convert(state)
    assert [branch_estimate(y, coef_set) for y in (-300, -100, 0, 101)] == [93, -7, 43, 94]


def test_converter_extremes_do_not_saturate():
    b_lo, b_hi = -8192, 8191
    figures = {}
    for a0 in (-32768, 32767):
        for a1 in (-8192, 8191):
            for weight in (-8192, 8191):
                for b in ([b_lo] * 8, [b_hi] * 8, [b_lo] * 4 + [b_hi] * 4):
                    state = CanonicalState.from_values(a0=a0, a1=a1, w=[weight] * 8, b=b)
                    coef_set, flag = convert(state, b_lo, b_hi)
                    assert not flag
                    slopes = [a1 - 8 * weight + 2 * weight * s for s in range(9)]
                    assert coef_set.slope == slopes
                    figures[(a0, a1, weight, tuple(b))] = coef_set
    top = figures[(32767, 8191, 8191, tuple([b_lo] * 8))]
    assert top.slope[8] == 73719 and top.slope[0] == -57337
    bottom = figures[(32767, -8192, -8192, tuple([b_lo] * 8))]
    assert bottom.intercept[0] == 32767 + 131072
    assert bottom.intercept[8] == 32767 - 131072
    # case of the review: a1 = 0 and eight weights at 4096
    coef_set, flag = convert(CanonicalState.from_values(w=[4096] * 8, b=[0] * 8))
    assert not flag and coef_set.slope[8] == 32768 and coef_set.slope[0] == -32768


@pytest.mark.parametrize("field, value", [
    ("w", 8192), ("w", -8193), ("a1", 8192), ("a1", -8193), ("b_high", 8001), ("b_low", -8001),
])
def test_converter_flags_states_outside_range(field, value):
    state = CanonicalState.from_values(a0=3, a1=100, w=[50] * 8, b=[-700 + 200 * k for k in range(8)])
    clamped = state.copy()
    if field == "w":
        state.w_acc[3] = value << FRACTION_W
        clamped.w_acc[3] = max(min(value, 8191), -8192) << FRACTION_W
    elif field == "a1":
        state.a1_acc = value << FRACTION_W
        clamped.a1_acc = max(min(value, 8191), -8192) << FRACTION_W
    elif field == "b_high":
        state.b_acc[7] = value << FRACTION_W
        clamped.b_acc[7] = 8000 << FRACTION_W
    else:
        state.b_acc[0] = value << FRACTION_W
        clamped.b_acc[0] = -8000 << FRACTION_W
    coef_set, flag = convert(state)
    assert flag
    assert coef_set == convert(clamped)[0]
    assert not convert(clamped)[1]


# ----------------------------------------------------------------------------
# Adaptation pass
# ----------------------------------------------------------------------------
def test_adapt_pass_equals_sample_by_sample_rules():
    rng = np.random.default_rng(31)
    saturated = 0
    for trial in range(4):
        states = [random_state(rng, -3000, 3000, fraction=True) for _ in range(2)]
        for state in states:
            state.b_acc = [v + 40000 * k for k, v in enumerate(sorted(state.b_acc))]
        xs = rng.integers(-2048, 2048, 600)
        es = rng.integers(-2048, 2048, 600)
        params = AdaptParams(sh_w=int(rng.integers(4, 14)), sh_a0=int(rng.integers(0, 16)),
                             step_b=int(rng.integers(0, 30000)), gap_b=60000,
                             b_lo=-4000, b_hi=4000)
        if trial >= 2:
            # constant error and short shifts drive every accumulator into its bound
            es = np.full(600, 1500 if trial == 2 else -1500)
            params.sh_w = 4
            params.sh_a0 = 0
        fast = adapt_pass(states, xs, es, params)
        slow = reference_pass(states, xs, es, params)
        assert fast == slow
        assert any(f.b_acc != s.b_acc for f, s in zip(fast, states))
        for state in fast:
            saturated += sum(v in (W_ACC_LO, W_ACC_HI) for v in state.w_acc + [state.a1_acc])
        saturated += fast[0].a0_acc in (A0_ACC_LO, A0_ACC_HI)
    assert saturated >= 10


def test_adapt_pass_with_a_change_of_parameters():
    # a register write inside the pass: every parameter from sample n on
    rng = np.random.default_rng(37)
    states = [random_state(rng, -3000, 3000, fraction=True) for _ in range(2)]
    for state in states:
        state.b_acc = [v + 40000 * k for k, v in enumerate(sorted(state.b_acc))]
    xs = rng.integers(-2048, 2048, 500)
    es = rng.integers(-2048, 2048, 500)
    before = AdaptParams(sh_w=6, sh_a0=9, step_b=9000, gap_b=60000, b_lo=-4000, b_hi=4000)
    after = AdaptParams(sh_w=8, sh_a0=5, step_b=21000, gap_b=50000, b_lo=-3000, b_hi=3500)
    results = []
    for switch in (0, 1, 250, 499, 500):
        fast = adapt_pass(states, xs, es, before, change=(switch, after))
        assert fast == reference_pass(states, xs, es, before, (switch, after))
        results.append(fast)
    assert results[0] == adapt_pass(states, xs, es, after)
    assert results[-1] == adapt_pass(states, xs, es, before)
    assert all(a != b for a, b in zip(results, results[1:]))

    # a step change alone, with no breakpoint moving before it
    still = AdaptParams(sh_w=6, sh_a0=9, step_b=0, gap_b=60000, b_lo=-4000, b_hi=4000)
    fast = adapt_pass(states, xs, es, still, change=(100, before))
    assert fast == reference_pass(states, xs, es, still, (100, before))
    assert all(f.b_acc != s.b_acc for f, s in zip(fast, states))


def test_breakpoints_stop_at_limits():
    # Biased error, all weights positive, filtered input inside +-1600.
    rng = np.random.default_rng(41)
    xs = rng.integers(-1600, 1601, BLOCK_SAMPLES)
    es = np.full(BLOCK_SAMPLES, 40)
    state = CanonicalState.from_values(taps=[2047, 0, 0, 0], w=[100] * 8,
                                       b=[-6000, -5000, -4000, -3000, 3000, 4000, 5000, 6000])
    params = AdaptParams(step_b=1 << FRACTION_W, gap_b=2 << FRACTION_W)
    (result,), (compare,) = adapt_pass([state], xs, es, params, record=True)
    assert result.b == [-7998, -7996, -7994, -7992, 7992, 7994, 7996, 7998]
    assert result.b_acc[7] == (8000 << FRACTION_W) - (2 << FRACTION_W)
    assert np.all(np.diff(compare, axis=1) >= 2)
    assert compare.min() >= -8000 and compare.max() <= 8000
    assert np.all(np.abs(np.diff(compare, axis=0)) <= 1)

    # error reversed: the breakpoints close in on the signal, order kept
    (result,), (compare,) = adapt_pass([state], xs, -es, params, record=True)
    assert np.all(np.diff(compare, axis=1) >= 2)
    assert -1600 <= result.b[3] < result.b[4] <= 1600

    # case of the review: b7 = 6000 alone, limits at the 14-bit edge
    state = CanonicalState.from_values(taps=[2047, 0, 0, 0], w=[0] * 7 + [100],
                                       b=[-7000, -6000, -5000, -4000, -3000, -2000, -1000, 6000])
    params = AdaptParams(step_b=1 << FRACTION_W, gap_b=2 << FRACTION_W, b_lo=-8192, b_hi=8191)
    (result,), (compare,) = adapt_pass([state], xs, es, params, record=True)
    assert result.b[7] == 8189
    assert compare[:, 7].min() == 6000 and np.all(np.diff(compare[:, 7]) >= 0)


def test_dc_residual_one_pass_and_stale_passes():
    # a DC residual of +8 LSB, SH_A0 = 13 gives a loop gain of one per pass
    plant = Plant([[2047, 0, 0, 0]], [lambda y: 0.0 * y], offset=8.0, seed=51)
    xs = np.abs(plant.samples(BLOCK_SAMPLES))
    es = plant.error(xs, correct_stream(xs, [CoefSet()]), plant.distortion(xs))
    assert np.all(es == 8)
    params = AdaptParams(sh_w=31, sh_a0=13)
    states = [CanonicalState(), CanonicalState()]

    one = adapt_pass(states, xs, es, params)
    assert [s.a0 for s in one] == [8, 0]
    sets = [convert(s)[0] for s in one]
    assert np.all(plant.error(xs, correct_stream(xs, sets), plant.distortion(xs)) == 0)

    # three passes over the same capture reuse the stale error
    three = states
    for _ in range(3):
        three = adapt_pass(three, xs, es, params)
    assert three[0].a0 == 24
    sets = [convert(s)[0] for s in three]
    residual = plant.error(xs, correct_stream(xs, sets), plant.distortion(xs))
    assert np.all(residual == -16)
    figure("dc_case_a0_one_pass", one[0].a0)
    figure("dc_case_residual_three_passes", int(residual[0]))


def test_a0_clamps_at_whole_field_values():
    # A clamp at 2^28 - 1 would keep a fraction above 32767 and read 32767 here
    es = np.zeros(BLOCK_SAMPLES, dtype=np.int64)
    es[:512] = 2047
    es[512:640] = -64
    xs = np.zeros(BLOCK_SAMPLES, dtype=np.int64)
    state = CanonicalState.from_values(a0=32767)
    (result,) = adapt_pass([state], xs, es, AdaptParams(sh_a0=13))
    assert result.a0 == 32766
    assert result.a0_acc == 32766 << FRACTION_W

    state = CanonicalState.from_values(a0=-32768)
    (result,) = adapt_pass([state], xs, -es, AdaptParams(sh_a0=13))
    assert result.a0 == -32767
    assert result.a0_acc == -32767 << FRACTION_W


# ----------------------------------------------------------------------------
# Closed loop (DR-1 and the breakpoint drift case)
# ----------------------------------------------------------------------------
TAPS_0 = [2047, 0, 0, 0]
TAPS_1 = [1024, -1024, 0, 0]
BREAKS_0 = [-1400, -1000, -600, -200, 200, 600, 1000, 1400]
BREAKS_1 = [-700, -500, -300, -100, 100, 300, 500, 700]
LOOP_PARAMS = AdaptParams(sh_w=12, sh_a0=14, step_b=4)


def band_edge_plant(scale, offset, seed):
    curves = [clipped_cubic(160.0 * scale, 1500.0), clipped_cubic(40.0 * scale, 700.0)]
    return Plant([TAPS_0, TAPS_1], curves, offset=offset, seed=seed)


def test_convergence_two_branches_one_pass():
    # A set fitted at 90 % of the distortion and no offset is loaded, then the
    # plant moves to full distortion and +8 LSB offset.
    stored, _ = least_squares_states(band_edge_plant(0.9, 0.0, 5), [TAPS_0, TAPS_1], [BREAKS_0, BREAKS_1])
    plant = band_edge_plant(1.0, 8.0, 3)
    _, floor = least_squares_states(band_edge_plant(1.0, 8.0, 7), [TAPS_0, TAPS_1], [BREAKS_0, BREAKS_1])
    powers, states = iterate(plant, stored, LOOP_PARAMS, 12)
    figure("loop_floor_least_squares", f"{floor:.1f}")
    figure("loop_residual_power", " ".join(f"{p:.1f}" for p in powers))
    assert all(powers[i + 1] < powers[i] for i in range(4))
    assert powers[0] > 4 * floor
    assert max(powers[4:]) < 2.0 * floor
    assert np.mean(powers[6:]) < 1.8 * floor
    assert states[1].a0 == 0


def test_cold_start_is_slow():
    # From the all-zero state the residual falls every iteration, but the
    # weights of the breakpoint terms move slowly against the offset and slope.
    plant = band_edge_plant(1.0, 8.0, 3)
    _, floor = least_squares_states(band_edge_plant(1.0, 8.0, 7), [TAPS_0, TAPS_1], [BREAKS_0, BREAKS_1])
    states = [CanonicalState.from_values(taps=TAPS_0, b=BREAKS_0),
              CanonicalState.from_values(taps=TAPS_1, b=BREAKS_1)]
    powers, _ = iterate(plant, states, LOOP_PARAMS, 8)
    figure("cold_start_residual_power", " ".join(f"{p:.0f}" for p in powers))
    assert all(powers[i + 1] < powers[i] for i in range(7))
    assert powers[7] < 0.2 * powers[0]
    assert powers[7] > 20 * floor


def test_several_passes_per_capture_overshoot():
    # Demonstration: the same loop with three passes over each capture.
    stored, _ = least_squares_states(band_edge_plant(0.9, 0.0, 5), [TAPS_0, TAPS_1], [BREAKS_0, BREAKS_1])
    plant = band_edge_plant(1.0, 8.0, 3)
    powers, _ = iterate(plant, stored, LOOP_PARAMS, 4, passes=3)
    figure("loop_residual_power_three_passes", " ".join(f"{p:.1f}" for p in powers))
    assert all(powers[i + 1] > powers[i] for i in range(3))
    assert powers[3] > 100 * powers[0]


def drift_case(step_b, iterations):
    taps = [2047, 0, 0, 0]
    b_true = [-1500, -1100, -700, -300, 300, 700, 1100, 1500]
    w_true = [0, 0, 0, 0, 6000, 0, 0, 0]
    target = CanonicalState.from_values(taps=taps, a1=512, w=w_true, b=b_true)
    plant = Plant([taps], [target.estimate], seed=7)
    start = list(b_true)
    start[4] += 6
    states = [CanonicalState.from_values(taps=taps, a1=512, w=w_true, b=start)]
    params = AdaptParams(sh_w=12, sh_a0=14, step_b=step_b)
    history = [0, 0, 0]
    trace = [states[0].b_acc[4]]
    powers = []
    for _ in range(iterations):
        sets = [convert(s)[0] for s in states]
        xs = plant.samples(BLOCK_SAMPLES)
        es = plant.error(xs, correct_stream(xs, sets, False, history), plant.distortion(xs, history))
        history = [int(v) for v in xs[-3:]]
        powers.append(residual_power(es))
        states = adapt_pass(states, xs, es, params)
        trace.append(states[0].b_acc[4])
    return powers, trace


def test_breakpoint_drift_converges_with_fraction_bits():
    # One accumulator LSB per sample moves a breakpoint at most 1 LSB per pass.
    powers, trace = drift_case(1, 14)
    positions = [v / (1 << FRACTION_W) for v in trace]
    figure("drift_fraction_b4", " ".join(f"{p:.2f}" for p in positions))
    figure("drift_fraction_power", " ".join(f"{p:.1f}" for p in powers))
    assert all(abs(trace[i + 1] - trace[i]) <= 1 << FRACTION_W for i in range(len(trace) - 1))
    assert abs(positions[-1] - 300) <= 1.0
    assert np.mean(powers[-4:]) < 0.1 * powers[0]

    # Whole-LSB steps, as without fraction bits: the breakpoint jumps away.
    powers, trace = drift_case(1 << FRACTION_W, 2)
    figure("drift_integer_b4", " ".join(f"{v >> FRACTION_W}" for v in trace))
    figure("drift_integer_power", " ".join(f"{p:.1f}" for p in powers))
    assert abs((trace[1] >> FRACTION_W) - 300) > 100
    assert powers[1] > 100 * powers[0]


# ----------------------------------------------------------------------------
# Cycle model at the pins
# ----------------------------------------------------------------------------
def drive(datapath, stream):
    return [datapath.step(valid, word) for valid, word in stream]


def delay_set():
    # estimate = x[n-3] through the FIR and a slope of -1
    return CoefSet(taps=[0, 0, 0, -2048], bp=[0] * 8, slope=[-4096] * 9, intercept=[0] * 9)


def test_latency_and_idle_output():
    datapath = Datapath(2)
    stream = [(0, 0xFFF)] * 3 + [(1, join_word(range(1, 9)))] + [(0, 0)] * 14
    out = drive(datapath, stream)
    assert [i for i, (valid, _) in enumerate(out) if valid] == [3 + LATENCY]
    assert split_word(out[3 + LATENCY][1], 16) == [16 * v for v in range(1, 9)]
    assert all(word == 0 for valid, word in out if not valid)
    figure("latency_cycles", LATENCY)


def test_fir_history_through_valid_gaps():
    datapath = Datapath(1)
    datapath.write_shadow(0, delay_set())
    datapath.set_swap_enable(True)
    stream = [(1, join_word(range(1, 9)))]
    stream += [(0, join_word([-2048] * 8))] * 5
    stream += [(1, join_word(range(9, 17)))]
    stream += [(0, 0)] * LATENCY
    out = [word for valid, word in drive(datapath, stream) if valid]
    assert split_word(out[0], 16) == [16, 32, 48, 64 - 1, 80 - 2, 96 - 3, 112 - 4, 128 - 5]
    assert split_word(out[1], 16)[:3] == [144 - 6, 160 - 7, 176 - 8]

    # random stream with gaps against the gap-free vector form
    rng = np.random.default_rng(61)
    datapath = Datapath(2)
    sets = [random_set(rng) for _ in range(2)]
    for branch in range(2):
        sets[branch].bp = sorted(sets[branch].bp)
        sets[branch].slope = [int(v) for v in rng.integers(-8192, 8192, 9)]
        sets[branch].intercept = [int(v) for v in rng.integers(-200, 200, 9)]
        datapath.write_shadow(branch, sets[branch])
    datapath.set_swap_enable(True)
    samples = rng.integers(-2048, 2048, 8 * 300)
    words = samples_to_words(samples)
    stream = []
    for word in words:
        stream += [(0, int(rng.integers(0, 1 << 62)))] * int(rng.integers(0, 3))
        stream.append((1, word))
    stream += [(0, 0)] * LATENCY
    out = [word for valid, word in drive(datapath, stream) if valid]
    assert words_to_samples(out, 16).tolist() == correct_stream(samples, sets).tolist()


def test_swap_only_at_block_start_with_all_ready():
    set_a = delay_set()
    set_b = delay_set()
    set_b.intercept = [100] * 9
    datapath = Datapath(2)
    datapath.set_swap_enable(True)
    datapath.write_shadow(0, set_a)

    def run_words(count):
        starts = 0
        for index in range(count):
            if index % 7 == 3:
                datapath.step(0, 0)
                assert not datapath.block_start
            datapath.step(1, 0)
            starts += datapath.block_start
        return starts

    # branch 1 not ready at the first block start
    assert run_words(10) == 1
    assert datapath.swap_count == 0 and datapath.valid_count == 10
    datapath.write_shadow(1, set_b)
    assert run_words(BLOCK_WORDS - 10) == 0
    assert datapath.swap_count == 0
    assert run_words(1) == 1
    assert datapath.swapped and datapath.swap_count == 1
    assert datapath.ready == [False, False]
    assert datapath.active == [set_a, set_b]

    # swap_enable low at a block start holds the ready shadows
    datapath.write_shadow(0, set_b)
    datapath.write_shadow(1, set_a)
    datapath.set_swap_enable(False)
    run_words(BLOCK_WORDS)
    assert datapath.swap_count == 1 and datapath.block_start
    datapath.set_swap_enable(True)
    run_words(BLOCK_WORDS - 1)
    assert datapath.swap_count == 1
    run_words(1)
    assert datapath.swap_count == 2 and datapath.active == [set_b, set_a]

    # a conversion in progress clears ready and blocks the swap
    datapath.write_shadow(0, set_a)
    datapath.write_shadow(1, set_b)
    datapath.start_conversion(1)
    run_words(BLOCK_WORDS)
    assert datapath.swap_count == 2 and datapath.ready == [True, False]


def test_set_changes_only_at_block_boundary():
    rng = np.random.default_rng(71)
    datapath = Datapath(1)
    datapath.set_swap_enable(True)
    first = delay_set()
    second = delay_set()
    second.intercept = [7] * 9
    datapath.write_shadow(0, first)
    samples = rng.integers(-2048, 2048, 8 * 2 * BLOCK_WORDS)
    words = samples_to_words(samples)
    out = []
    for index, word in enumerate(words):
        if index == 500:
            datapath.write_shadow(0, second)
        if index % 5 == 0:
            out.append(datapath.step(0, 0))
        out.append(datapath.step(1, word))
    for _ in range(LATENCY):
        out.append(datapath.step(0, 0))
    cors = words_to_samples([word for valid, word in out if valid], 16)
    expect = np.concatenate([
        correct_stream(samples[:8 * BLOCK_WORDS], [first]),
        correct_stream(samples[8 * BLOCK_WORDS:], [second], history3=samples[8 * BLOCK_WORDS - 3:8 * BLOCK_WORDS]),
    ])
    assert cors.tolist() == expect.tolist()


def clamp_sets():
    """The testbench's clamp sets, from canonical states with tap 0, a0 and a1 only."""
    difference = CanonicalState.from_values(taps=[-2048, 0, 0, 0], a1=8191)
    high = CanonicalState.from_values(taps=[2047, 0, 0, 0], a0=14000, a1=8191)
    low = CanonicalState.from_values(taps=[2047, 0, 0, 0], a0=-14000, a1=8191)
    return [convert(state) for state in (difference, high, low)]


def lane_clamps(sets, x):
    estimates = [branch_estimate(fir_word(s.taps, [0, 0, 0], [x] * 8)[0][0], s) for s in sets]
    return correct_detail(x, estimates)[1:]


def test_clamp_sets_of_the_bench():
    (difference, flag_d), (high, flag_h), (low, flag_l) = clamp_sets()
    assert not (flag_d or flag_h or flag_l)
    assert difference.slope == [8191] * 9 and difference.intercept == [0] * 9 and difference.bp == [0] * 8
    assert high.intercept == [14000] * 9 and low.intercept == [-14000] * 9
    zero = CoefSet()
    for branches in (1, 2, 3):
        sets = [difference] + [zero] * (branches - 1)
        assert lane_clamps(sets, 2047) == (False, True)
        assert lane_clamps(sets, -2048) == (False, True)
        assert not any(any(lane_clamps(sets, x)) for x in range(-255, 256))
    for branches in (2, 3):
        extra = [zero] * (branches - 2)
        assert lane_clamps([high, high] + extra, 2047) == (True, False)
        assert not any(any(lane_clamps([high, high] + extra, x)) for x in range(-255, 256))
        assert lane_clamps([low, low] + extra, -2048) == (True, False)
        assert not any(any(lane_clamps([low, low] + extra, x)) for x in range(-255, 256))


def test_clamps_of_one_word():
    # branch estimates a0 + 2|y| and a0 - 2|y|, the third branch |y| / 4
    def v_set(a0, weight):
        coef_set, flag = convert(CanonicalState.from_values(taps=[2047, 0, 0, 0], a0=a0, w=[weight] * 8))
        assert not flag
        return coef_set

    high = [v_set(14000, 1024), v_set(14000, 1024), v_set(0, 128)]
    low = [v_set(-14000, -1024), v_set(-14000, -1024), v_set(0, -128)]
    for branches in (2, 3):
        assert lane_clamps(high[:branches], 2047) == (True, False)
        assert lane_clamps(high[:branches], -2048) == (True, True)
        assert lane_clamps(high[:branches], -1000) == (False, True)
        assert not any(any(lane_clamps(high[:branches], x)) for x in range(0, 256))
        assert lane_clamps(low[:branches], -2048) == (True, False)
        assert lane_clamps(low[:branches], 2047) == (True, True)
        assert lane_clamps(low[:branches], 1000) == (False, True)
        assert not any(any(lane_clamps(low[:branches], x)) for x in range(-255, 1))
    assert lane_clamps(high[:1], 2047) == (False, False)
    assert lane_clamps(high[:1], -2048) == (False, True)

    # one word with all three kinds sets COR_SAT once
    datapath = Datapath(2)
    for branch in range(2):
        datapath.write_shadow(branch, high[branch])
    datapath.set_swap_enable(True)
    datapath.step(1, 0)
    datapath.step(1, join_word([2047, -2048, -1000, 37, -2048, 2047, -1000, 0]))
    assert datapath.clamped
    out = [datapath.step(0, 0) for _ in range(LATENCY)]
    assert out[-1][0] == 1
    assert split_word(out[-1][1], 16) == [-15, -32768, -32768, -27556, -32768, -15, -32768, -28000]
    assert datapath.cor_sat


def clamping_datapath():
    datapath = Datapath(1)
    datapath.write_shadow(0, clamp_sets()[0][0])
    datapath.set_swap_enable(True)
    datapath.step(1, 0)
    for _ in range(LATENCY):
        datapath.step(0, 0)
    return datapath


def test_cor_sat_set_one_edge_before_the_word():
    datapath = clamping_datapath()
    assert not datapath.cor_sat
    datapath.step(1, join_word([0, 0, 2047, 0, 0, 0, 0, 0]))
    assert datapath.clamped
    flags = []
    out = []
    for _ in range(LATENCY + 2):
        out.append(datapath.step(0, 0))
        flags.append(datapath.cor_sat)
    assert [i for i, (valid, _) in enumerate(out) if valid] == [LATENCY - 1]
    assert flags.index(True) == LATENCY - 2 and all(flags[LATENCY - 2:])
    assert split_word(out[LATENCY - 1][1], 16)[2] == 32767

    # a word that does not clamp leaves the flag as it is
    datapath.clear_cor_sat()
    datapath.step(0, 0)
    datapath.step(1, join_word([100, -100, 0, 1, 2, 3, 4, 5]))
    assert not datapath.clamped
    for _ in range(LATENCY + 2):
        datapath.step(0, 0)
        assert not datapath.cor_sat


def test_cor_sat_valid_low_clear_and_reset():
    clamp_word = join_word([2047, -2048] * 4)
    datapath = clamping_datapath()
    for _ in range(3 * LATENCY):
        datapath.step(0, clamp_word)
        assert not datapath.cor_sat

    # a clear at the setting edge loses, one edge earlier it acts first
    datapath.step(1, clamp_word)
    for _ in range(LATENCY):
        datapath.step(0, 0)
    assert datapath.cor_sat
    for clear_at, final in ((LATENCY - 1, True), (LATENCY - 2, True), (LATENCY, False)):
        datapath.step(1, clamp_word)
        flags = []
        for call in range(1, LATENCY + 2):
            if call == clear_at:
                datapath.clear_cor_sat()
            datapath.step(0, 0)
            flags.append(datapath.cor_sat)
        assert flags[clear_at - 1] is (clear_at == LATENCY - 1)
        assert flags[-1] is final

    # a reset drops the flag and the clamped words in flight
    datapath.step(1, clamp_word)
    for _ in range(5):
        datapath.step(0, 0)
    datapath.reset()
    assert not datapath.cor_sat
    for _ in range(2 * LATENCY):
        assert datapath.step(0, clamp_word) == (0, 0)
        assert not datapath.cor_sat


def test_bypass():
    datapath = Datapath(1)
    datapath.write_shadow(0, delay_set())
    datapath.set_swap_enable(True)
    datapath.set_bypass(True)
    word = join_word([-2048, 2047, 1, -1, 0, 5, 6, 7])
    out = drive(datapath, [(1, word)] + [(0, 0)] * LATENCY)
    assert split_word(out[LATENCY][1], 16) == [-32768, 32752, 16, -16, 0, 80, 96, 112]


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def test_capture_pairs_words_through_gaps():
    # Review case: round trip 40 cycles, smp_valid low for 10 cycles at cycle 10.
    round_trip = 40
    valids = [1] * 1400
    for cycle in list(range(10, 20)) + list(range(600, 620)) + [1300, 1302]:
        valids[cycle] = 0
    smp = [(v, cycle if v else 0xABC) for cycle, v in enumerate(valids)]
    err = [(0, 0)] * round_trip + [(v, 1000000 + w if v else 0xDEF) for v, w in smp]

    inputs, errors = capture(smp, err, 0, round_trip)
    assert len(inputs) == len(errors) == BLOCK_WORDS
    assert inputs[:11] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 20]
    assert [e - 1000000 for e in errors] == inputs

    # an offset of 40 valid cycles starts at cycle 50 and pairs word 0 with word 10
    _, errors = capture(smp, err, 0, 50)
    assert errors[0] - 1000000 == inputs[10]

    # gaps before the start cycle and inside the block
    inputs, errors = capture(smp, err, 12, round_trip)
    assert inputs[0] == 20 and inputs[579] == 599 and inputs[580] == 620
    assert [e - 1000000 for e in errors] == inputs
    assert capture_location(0x3FF) == (3, 0xFF) and capture_location(0x100) == (1, 0)


def test_closed_loop_through_pins():
    # Sequencer in zero time on the pin model: wait swap, flush, wait block
    # start, capture with the combiner round trip, one pass, convert, write.
    plant = band_edge_plant(1.0, 8.0, 91)
    stored, _ = least_squares_states(band_edge_plant(0.9, 0.0, 5), [TAPS_0, TAPS_1], [BREAKS_0, BREAKS_1])
    states = stored
    datapath = Datapath(2)
    for branch in range(2):
        datapath.write_shadow(branch, convert(states[branch])[0])
    datapath.set_swap_enable(True)
    combiner_delay = 9
    err_offset = LATENCY + combiner_delay
    flush = 64
    rng = np.random.default_rng(92)

    history = [0, 0, 0]
    samples = []
    word_of_cycle = {}
    smp_stream = []
    err_stream = [(0, 0)] * combiner_delay
    pending = []
    sequence = "wait_swap"
    captures = []
    cycle = 0
    while len(captures) < 2:
        valid = int(rng.random() > 0.08)
        word = 0
        if valid:
            xs = plant.samples(LANES)
            pending.append((xs, plant.distortion(xs, history)))
            history = [int(v) for v in xs[-3:]]
            word_of_cycle[cycle] = len(samples) // LANES
            samples += xs.tolist()
            word = join_word(xs)
        cor_valid, cor_word = datapath.step(valid, word)
        smp_stream.append((valid, word))
        if cor_valid:
            xs, distortion = pending.pop(0)
            err_stream.append((1, join_word(plant.error(xs, split_word(cor_word, 16), distortion))))
        else:
            err_stream.append((0, 0))

        if sequence == "wait_swap" and datapath.swapped:
            sequence, flush_end = "flush", cycle + flush
        elif sequence == "flush" and cycle >= flush_end:
            sequence = "wait_start"
        elif sequence == "wait_start" and datapath.block_start:
            sequence, start = "capture", cycle
        elif sequence == "capture" and cycle >= start + err_offset:
            if sum(v for v, _ in err_stream[start + err_offset:cycle + 1]) == BLOCK_WORDS:
                inputs, errors = capture(smp_stream, err_stream, start, err_offset)
                xs = words_to_samples(inputs)
                es = words_to_samples(errors)
                captures.append((word_of_cycle[start], xs, es, [convert(s)[0] for s in states]))
                states = adapt_pass(states, xs, es, LOOP_PARAMS)
                for branch in range(2):
                    datapath.start_conversion(branch)
                    datapath.write_shadow(branch, convert(states[branch])[0])
                sequence = "wait_swap"
        cycle += 1

    powers = []
    for first_word, xs, es, sets in captures:
        assert first_word % BLOCK_WORDS == 0
        offset = first_word * LANES
        assert xs.tolist() == samples[offset:offset + BLOCK_SAMPLES]
        before = samples[offset - 3:offset]
        cors = correct_stream(xs, sets, history3=before)
        plant_check = Plant(plant.taps, plant.curves, plant.offset)
        assert es.tolist() == plant_check.error(xs, cors, plant_check.distortion(xs, before)).tolist()
        powers.append(residual_power(es))
    figure("pin_loop_residual_power", " ".join(f"{p:.1f}" for p in powers))
    figure("pin_loop_cycles", cycle)
    assert datapath.swap_count == 2
    assert powers[1] < 0.7 * powers[0]
