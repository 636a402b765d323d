import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import hopak_model as model  # noqa: E402
import make_cases  # noqa: E402

TABLE = model.reference_twiddles()
CASE_NAMES = [case.name for case in make_cases.CASES]


def find_case(name):
    return next(case for case in make_cases.CASES if case.name == name)


def run_case(name):
    case = find_case(name)
    samples = make_cases.make_samples(case)[0]
    tracker = model.Tracker(case.config, TABLE)
    return case, tracker, tracker.run(samples, case.loads)


def sparse_spectrum(values):
    stored = [(0, 0)] * model.BINS
    for k, value in values.items():
        stored[k] = value
    return stored


def errors_against_truth(case, load):
    truth = make_cases.truth_words(case)
    gain_error = max(abs(load.gains[i] - truth[i]) for i in range(8)) / 65536
    skew_error = max(abs(load.skews[i] - truth[8 + i]) for i in range(8)) / 65536
    return gain_error, skew_error


# TRANSFORM

def random_frame():
    rng = random.Random(2)
    return [rng.randint(-2048, 2047) for _ in range(model.FRAME_SAMPLES)]


@pytest.mark.parametrize("source", ["random", "converge", "folded"])
def test_transform_matches_numpy(source):
    if source == "random":
        samples = random_frame()
    else:
        samples = make_cases.make_samples(find_case(source))[0]
    bins = model.real_transform(samples, TABLE)
    computed = np.array([complex(re, im) for re, im in bins])
    reference = np.fft.rfft(np.array(samples, dtype=float))

    # Q1.15 twiddles (C[0] = 32767 in each of ten passes) and the rounding
    # of every butterfly and split step
    bound = 10 * 2.0 ** -15 * np.abs(reference).max() + 32
    assert len(bins) == 513
    assert np.abs(computed - reference).max() <= bound


# ESTIMATOR ACCURACY

@pytest.mark.parametrize("name", ["converge", "workload", "gain_one", "folded"])
def test_estimates_within_tolerance(name):
    case, _, loads = run_case(name)
    gain_tolerance, skew_tolerance = case.tolerance
    for load in loads:
        assert load.frozen == 0 and load.empty == 0
        gain_error, skew_error = errors_against_truth(case, load)
        assert gain_error <= gain_tolerance
        assert skew_error <= skew_tolerance


def test_converge_counts_every_tone():
    case, _, loads = run_case("converge")
    assert all(load.counts == [len(case.tones)] * 7 for load in loads)
    assert [load.frame_count for load in loads] == list(range(1, case.loads + 1))


# DESIGN REVIEW CASES

def test_gain_error_on_subconverter_one_lands_on_one():
    case, _, loads = run_case("gain_one")
    gains = [g / 65536 for g in loads[-1].gains]
    assert max(range(8), key=lambda i: gains[i]) == 1
    assert gains[1] == pytest.approx(0.02 * 7 / 8 / 1.0025, abs=0.0005)
    assert gains[7] == pytest.approx(-0.02 / 8 / 1.0025, abs=0.0005)


def test_tone_at_bin_64_gives_no_pair():
    _, _, loads = run_case("bin64")
    for load in loads:
        assert load.counts == [0] * 7
        assert load.empty == 0x7F and load.frozen == 0x7F

    stored = sparse_spectrum({64: (20000, 5000), 192: (30, 20)})
    pairs = []
    orders = model.pair_search(stored, model.bin_powers(stored), model.Config(ratio=0), pairs)
    assert pairs == [] and all(order.count == 0 for order in orders)


def test_zero_input_is_empty_and_frozen_without_division():
    _, tracker, loads = run_case("zero")
    for load in loads:
        assert load.counts == [0] * 7
        assert load.empty == 0x7F and load.frozen == 0x7F
        assert load.gains == [0] * 8 and load.skews == [0] * 8
    assert tracker.solver.divisions == 0


def test_single_tone_is_frozen_by_determinant():
    _, tracker, loads = run_case("single_tone")
    for load in loads:
        assert load.counts == [1] * 7
        assert load.empty == 0 and load.frozen == 0x7F
        assert load.gains == [0] * 8 and load.skews == [0] * 8
    assert tracker.solver.divisions == 0


# The saturation case: the weighted cross term saturates at both bounds of both parts, and a
# bound moved by one LSB in one part changes at least four of the case's coefficient loads.
CROSS_LOW, CROSS_HIGH = -(1 << 24), (1 << 24) - 1


def run_with_cross_bounds(case, part=None, low=CROSS_LOW, high=CROSS_HIGH, seen=None):
    """Runs the case with the bounds of one part's weighted cross term (0 real, 1 imaginary) replaced.
    The pair search saturates the real part and then the imaginary part of each pair, and nothing
    else in it saturates to 25 bits, so the calls alternate between the two parts."""
    search = model.pair_search
    calls = [0]

    def cross_saturate(value, bits):
        assert bits == 25
        which = calls[0] % 2
        calls[0] += 1
        if seen is not None:
            seen.append((which, value))
        if which == part:
            return max(low, min(high, value))
        return model_saturate(value, bits)

    def altered_search(*args, **kwargs):
        model.saturate = cross_saturate
        try:
            return search(*args, **kwargs)
        finally:
            model.saturate = model_saturate

    model_saturate = model.saturate
    model.pair_search = altered_search
    try:
        tracker = model.Tracker(case.config, TABLE)
        loads = tracker.run(make_cases.make_samples(case)[0], case.loads)
    finally:
        model.pair_search = search
    assert calls[0] % 2 == 0
    return [load.coefficient_line() for load in loads]


def test_saturation_case_reaches_both_bounds_of_both_parts():
    case = find_case("saturation")
    seen = []
    lines = run_with_cross_bounds(case, seen=seen)
    assert lines == read_hex(ROOT / "tests" / "cases" / "saturation" / "expect.hex")
    for part in (0, 1):
        assert any(value < CROSS_LOW for which, value in seen if which == part)
        assert any(value > CROSS_HIGH for which, value in seen if which == part)


@pytest.mark.parametrize("part", [0, 1])
@pytest.mark.parametrize("bound", ["low", "high"])
def test_saturation_case_depends_on_each_bound(part, bound):
    case = find_case("saturation")
    committed = read_hex(ROOT / "tests" / "cases" / "saturation" / "expect.hex")
    moved = {"low": {"low": CROSS_LOW + 1}, "high": {"high": CROSS_HIGH - 1}}[bound]
    lines = run_with_cross_bounds(case, part=part, **moved)
    assert sum(a != b for a, b in zip(lines, committed)) >= 4


def test_silent_frames_keep_sums_and_solution():
    case, tracker, _ = run_case("converge")
    sums = [list(order) for order in tracker.solver.sums]
    solution = list(tracker.solver.solution)
    silent = [model.OrderSums()] * 7
    for _ in range(900):
        result = tracker.solver.update(silent, case.config.forget, case.config.fraction)
    assert tracker.solver.sums == sums and tracker.solver.solution == solution
    assert result.empty == 0x7F and result.frozen == 0x7F
    assert any(result.gains)


# FREEZE THRESHOLD

def solver_inputs(name):
    case = find_case(name)
    tracker = model.Tracker(case.config, TABLE)
    inputs = []
    update = tracker.solver.update

    def record(orders, forget, fraction):
        inputs.append(orders)
        return update(orders, forget, fraction)

    tracker.solver.update = record
    loads = tracker.run(make_cases.make_samples(case)[0], case.loads)
    return case, inputs, loads


def frozen_per_load(case, inputs, fraction):
    solver = model.Solver()
    return [solver.update(orders, case.config.forget, fraction).frozen for orders in inputs]


def test_threshold_case_sits_at_the_freeze_threshold():
    case, inputs, loads = solver_inputs("threshold")
    fraction = case.config.fraction
    frozen = frozen_per_load(case, inputs, fraction)
    assert frozen == [load.frozen for load in loads] == [0x00, 0x7F, 0x7F]
    assert frozen_per_load(case, inputs, fraction - 1) == [0x00] * 3
    assert frozen_per_load(case, inputs, fraction + 1) == [0x7F] * 3

    # bit 4 is clear, so setting it freezes the solved load
    assert fraction & 0x10 == 0
    assert frozen_per_load(case, inputs, fraction | 0x10)[0] == 0x7F
    for bit in range(16):
        assert frozen_per_load(case, inputs, fraction ^ (1 << bit)) != frozen, f"FRACTION bit {bit}"


def test_threshold_case_solution_within_tolerance():
    case, _, loads = solver_inputs("threshold")
    gain_tolerance, skew_tolerance = case.tolerance
    assert loads[0].gains != [0] * 8
    for load in loads:
        assert load.gains == loads[0].gains and load.skews == loads[0].skews
        gain_error, skew_error = errors_against_truth(case, load)
        assert gain_error <= gain_tolerance
        assert skew_error <= skew_tolerance


# FOLDED IMAGES

def order_term(stored, order, k):
    config = model.Config(low=k, high=k, ratio=0x8000)
    orders = model.pair_search(stored, model.bin_powers(stored), config)
    sums = orders[order - 1]
    assert sums.count == 1
    return complex(sums.b0_re, sums.b0_im) / sums.a0


def test_folded_image_is_conjugated():
    # m = 1, k = 500: index 628 folds to bin 396, which holds conj(0.01 * S) for S = j
    assert model.image_bin(1, 500) == (396, True)
    stored = sparse_spectrum({500: (0, 16384), 396: (0, -164)})
    term = order_term(stored, 1, 500)
    assert term.real == pytest.approx(0.01, abs=2e-4)
    assert term.imag == pytest.approx(0.0, abs=2e-4)


def test_wrapped_image_is_not_conjugated():
    # m = 7, k = 200: index 1096 wraps to bin 72, which holds 0.01j * S unconjugated
    assert model.image_bin(7, 200) == (72, False)
    stored = sparse_spectrum({200: (16384, 0), 72: (0, 164)})
    term = order_term(stored, 7, 200)
    assert term.real == pytest.approx(0.0, abs=2e-4)
    assert term.imag == pytest.approx(0.01, abs=2e-4)


def test_folded_case_uses_review_bins():
    _, _, loads = run_case("folded")
    pairs = {(p.order, p.k): (p.image, p.folded) for p in loads[0].pairs}
    assert pairs[(1, 500)] == (396, True)
    assert pairs[(7, 200)] == (72, False)


# CASE FILES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py")
    return lines[1:]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_follow_format(name):
    case = find_case(name)
    folder = ROOT / "tests" / "cases" / name
    frame = read_hex(folder / "frame.hex")
    assert len(frame) == 64 and all(len(line) == 48 for line in frame)
    assert model.frame_samples([int(line, 16) for line in frame]) == make_cases.make_samples(case)[0]

    twiddles = read_hex(folder / "twiddle.hex")
    assert model.twiddles_from_words([int(line, 16) for line in twiddles]) == TABLE

    registers = [int(line, 16) for line in read_hex(folder / "config.hex")]
    assert len(registers) == 4 and model.Config.from_registers(*registers) == case.config

    expect = read_hex(folder / "expect.hex")
    status = read_hex(folder / "status.hex")
    assert len(expect) == len(status) == case.loads >= 3
    assert all(len(line) == 64 for line in expect + status)
    assert [int(line[56:], 16) & 0xFFFF for line in status] == list(range(1, case.loads + 1))
    assert len(read_hex(folder / "truth.hex")) == 16


def test_cases_are_up_to_date(tmp_path):
    committed = ROOT / "tests" / "cases"
    for case in make_cases.CASES:
        make_cases.generate(case, tmp_path)
        fresh = sorted(p.name for p in (tmp_path / case.name).iterdir())
        stored = sorted(p.name for p in (committed / case.name).iterdir())
        assert fresh == stored, case.name
        for name in fresh:
            path = f"{case.name}/{name}"
            assert (tmp_path / path).read_bytes() == (committed / path).read_bytes(), path
