import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hopak_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


@dataclass
class Case:
    name: str
    summary: str
    tones: list
    config: model.Config
    loads: int
    gains: list = field(default_factory=lambda: [0.0] * 8)
    skews: list = field(default_factory=lambda: [0.0] * 8)
    peak: float = 1800.0
    seed: int = 1
    tolerance: tuple = None     # gain and skew, against truth, at every load
    any_bin: bool = False       # RATIO 0 lets every bin with power qualify, tone or not


# Every live bin must hold a tone or one of its images, because a bin with
# rounding noise alone gets a power of 1 or 2 from the floor of the spectrum
# shift and would qualify with full weight. Tones on multiples of 8 (or 4,
# 2) leave every other bin exactly 0, and one tone in each class of bins
# that are images of one another (k and -k modulo 128) covers the rest.
# Tones on odd multiples of 16 or 32 leave only two classes or one.

def class_filling_tones(step, seed, fixed=()):
    rng = random.Random(seed)
    taken = {min(k % 128, 128 - k % 128) for k in fixed}
    tones = list(fixed)
    for residue in range(step, 64, step):
        if residue in taken:
            continue
        block = rng.randrange(4)
        tones.append(128 * block + residue if rng.random() < 0.5 else 128 * block + 128 - residue)
    return sorted(tones)


# Gain and skew errors are built from image terms of equal size in every
# order, each skew term within 45 degrees of its gain term so that the j of
# the skew image keeps the two near quadrature. No order's image then falls
# far below another's, which would let a pair of two images of one tone
# pass the ratio test.

def flat_mismatch(seed, gain_term, skew_term):
    rng = random.Random(seed)
    gain_terms = [0j] * 8
    skew_terms = [0j] * 8
    for m in range(1, 4):
        angle = rng.uniform(0, 2 * math.pi)
        offset = rng.uniform(-math.pi / 4, math.pi / 4)
        gain_terms[m] = gain_term * cmath.exp(1j * angle)
        skew_terms[m] = skew_term * cmath.exp(1j * (angle + offset))
        gain_terms[8 - m] = gain_terms[m].conjugate()
        skew_terms[8 - m] = skew_terms[m].conjugate()
    gain_terms[4] = rng.choice([gain_term, -gain_term])
    skew_terms[4] = rng.choice([skew_term, -skew_term])
    gains = [round(sum(gain_terms[m] * cmath.exp(2j * math.pi * m * i / 8) for m in range(8)).real, 4)
             for i in range(8)]
    skews = [round(sum(skew_terms[m] * cmath.exp(2j * math.pi * m * i / 8) for m in range(8)).real, 4)
             for i in range(8)]
    return gains, skews


CONVERGE_GAINS, CONVERGE_SKEWS = flat_mismatch(21, 0.003, 0.0015)
FOLDED_GAINS, FOLDED_SKEWS = flat_mismatch(22, 0.003, 0.0015)
WORKLOAD_GAINS, WORKLOAD_SKEWS = flat_mismatch(23, 0.003, 0.0015)
SATURATION_GAINS, SATURATION_SKEWS = flat_mismatch(220, 0.001, 0.0005)

CASES = [
    Case("workload",
         "31 tones on even bins, one per image class, gain and skew mismatch on every sub-converter, "
         "full band. Sustained run.",
         tones=class_filling_tones(2, seed=7),
         config=model.Config(low=1, high=511, ratio=0x8000, average=1, forget=3, shift=2, fraction=0x0100),
         loads=10, gains=WORKLOAD_GAINS, skews=WORKLOAD_SKEWS, seed=11, tolerance=(0.0005, 0.0003)),
    Case("converge",
         "7 tones on multiples of 8 from bin 56 to 504, one per image class, gain and skew mismatch "
         "on every sub-converter, full band.",
         tones=[56, 80, 152, 224, 296, 368, 504],
         config=model.Config(low=1, high=511, ratio=0x8000, average=0, forget=2, shift=3, fraction=0x0100),
         loads=4, gains=CONVERGE_GAINS, skews=CONVERGE_SKEWS, seed=3, tolerance=(0.0006, 0.0003)),
    Case("gain_one",
         "2 tones at bins 48 and 400, the two image classes of odd multiples of 16, full band, "
         "gain error 0.02 on sub-converter 1 only.",
         tones=[48, 400],
         config=model.Config(low=1, high=511, ratio=0x8000, average=1, forget=3, shift=4, fraction=0x0100),
         loads=3, gains=[0.0, 0.02, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0], seed=5, tolerance=(0.0005, 0.0005)),
    Case("bin64",
         "1 tone at bin 64 with the converge mismatch, full band. Every pair is excluded.",
         tones=[64],
         config=model.Config(low=0, high=511, ratio=0x1000, average=0, forget=2, shift=5, fraction=0x0100),
         loads=3, gains=CONVERGE_GAINS, skews=CONVERGE_SKEWS, seed=9),
    Case("zero",
         "Zero input with the reset configuration. Every order is empty and frozen.",
         tones=[],
         config=model.Config(),
         loads=3),
    Case("single_tone",
         "1 tone at bin 352, an odd multiple of 32, full band, converge mismatch. One pair per order, "
         "frozen by the determinant test.",
         tones=[352],
         config=model.Config(low=1, high=511, ratio=0x8000, average=1, forget=2, shift=5, fraction=0x0100),
         loads=3, gains=CONVERGE_GAINS, skews=CONVERGE_SKEWS, seed=13),
    Case("folded",
         "15 tones on multiples of 4, one per image class, among them bin 500 (order 1 folds to "
         "bin 396) and bin 200 (order 7 wraps to bin 72 unfolded), full band.",
         tones=class_filling_tones(4, seed=19, fixed=(200, 500)),
         config=model.Config(low=1, high=511, ratio=0x8000, average=0, forget=1, shift=2, fraction=0x0100),
         loads=3, gains=FOLDED_GAINS, skews=FOLDED_SKEWS, seed=17, tolerance=(0.0012, 0.0006)),
    # FRACTION equals 65536*det/(A0n*A2n), rounded up, of loads 2 and 3, and is one below that of
    # load 1, so load 1 is solved and the later loads are frozen. Any change of FRACTION, one bit
    # or more, then moves the decision of at least one load.
    Case("threshold",
         "2 tones at bins 48 and 368, one in each image class of odd multiples of 16, full band, "
         "converge mismatch, FRACTION at the freeze threshold: every order is solved in load 1 "
         "and frozen in loads 2 and 3.",
         tones=[48, 368],
         config=model.Config(low=1, high=511, ratio=0x8000, average=0, forget=3, shift=4, fraction=0x5F2D),
         loads=3, gains=CONVERGE_GAINS, skews=CONVERGE_SKEWS, seed=5, tolerance=(0.0006, 0.0004)),
    # With RATIO 0 the ratio test passes every bin with power, so bins whose image is the tone
    # qualify with the tone as image, and their weighted cross terms lie far beyond 25 bits. The
    # solver's sums then hold values saturated at both bounds of both parts, and among the 16
    # loads each bound of each part decides at least four coefficient loads bit for bit. The
    # coefficients are those of the rule, not an estimate of the mismatch.
    Case("saturation",
         "1 tone at bin 504, small mismatch on every sub-converter, full band, RATIO 0: every bin "
         "with power qualifies, and the pairs that have the tone as image saturate the weighted "
         "cross term at both bounds of both parts in orders 1 to 4.",
         tones=[504],
         config=model.Config(low=1, high=511, ratio=0, average=0, forget=5, shift=5, fraction=0),
         loads=16, gains=SATURATION_GAINS, skews=SATURATION_SKEWS, seed=640, any_bin=True),
]


# SIGNAL

def unit_signal(case, phases):
    values = []
    for n in range(model.FRAME_SAMPLES):
        sub = n % 8
        total = 0.0
        for k, phase in zip(case.tones, phases):
            total += math.cos(2 * math.pi * k * (n + case.skews[sub]) / 1024 + phase)
        values.append((1 + case.gains[sub]) * total)
    return values


def make_samples(case):
    if not case.tones:
        return [0] * model.FRAME_SAMPLES, 0, []
    rng = random.Random(case.seed)
    phases = [rng.uniform(0, 2 * math.pi) for _ in case.tones]
    values = unit_signal(case, phases)
    amplitude = int(case.peak / max(abs(v) for v in values))
    samples = []
    for v in values:
        scaled = amplitude * v
        # refuse near-ties, because a last-place difference in cos between hosts could flip them
        if abs(scaled - math.floor(scaled) - 0.5) < 1e-6:
            raise ValueError(f"{case.name}: sample {scaled} too close to a rounding tie")
        samples.append(max(-2048, min(2047, round(scaled))))
    return samples, amplitude, phases


def truth_words(case):
    mean_gain = sum(case.gains) / 8
    mean_skew = sum(case.skews) / 8
    gains = [(g - mean_gain) / (1 + mean_gain) for g in case.gains]
    skews = [d - mean_skew for d in case.skews]
    return [round(v * 65536) for v in gains + skews]


def check_case(case, samples, loads):
    if any(s in (-2048, 2047) for s in samples):
        raise ValueError(f"{case.name}: samples reach full scale")
    table = model.reference_twiddles()
    bins = model.real_transform(samples, table)
    if model.saturated_bins(bins, case.config.shift):
        raise ValueError(f"{case.name}: spectrum saturates with SHIFT {case.config.shift}")
    stray = sorted({p.k for load in loads for p in load.pairs} - set(case.tones))
    if stray and not case.any_bin:
        raise ValueError(f"{case.name}: pairs qualify at non-tone bins {stray[:8]}")


# FILES

def write_lines(path, case_name, lines, generator="model/make_cases.py"):
    text = f"// generated by {generator} from case {case_name}\n" + "".join(f"{line}\n" for line in lines)
    path.write_text(text)


def describe(case, amplitude, phases, samples, loads, truth):
    config = case.config
    last = loads[-1]
    if case.tolerance:
        gain_tolerance, skew_tolerance = case.tolerance
        convergence = (f"tolerance against truth at every load: gain {gain_tolerance} "
                       f"({round(gain_tolerance * 65536)} LSB), skew {skew_tolerance} "
                       f"({round(skew_tolerance * 65536)} LSB)")
    elif all(value == 0 for load in loads for value in load.gains + load.skews):
        convergence = "no convergence check: the coefficients stay 0"
    else:
        convergence = "no convergence check: the coefficients follow the rule bit for bit, not the truth"
    lines = [
        case.summary,
        "",
        f"tones (bin, phase in rad): {', '.join(f'{k} {p:.4f}' for k, p in zip(case.tones, phases)) or 'none'}",
        f"amplitude per tone: {amplitude}, peak sample: {max((abs(s) for s in samples), default=0)}",
        f"gain errors: {' '.join(f'{g:+.4f}' for g in case.gains)}",
        f"skews (sample periods): {' '.join(f'{d:+.4f}' for d in case.skews)}",
        f"LOW {config.low}, HIGH {config.high}, RATIO 0x{config.ratio:04x}, AVERAGE {config.average}, "
        f"FORGET {config.forget}, SHIFT {config.shift}, FRACTION 0x{config.fraction:04x}",
        f"loads K: {len(loads)}, first load from captured frame {loads[0].captured_frame} (counting from 0)",
        f"pairs per order 1..7: {' '.join(str(c) for c in last.counts)}",
        f"FROZEN 0x{last.frozen:02x}, EMPTY 0x{last.empty:02x}",
        convergence,
        "truth: the errors less their mean, gains divided by 1 + mean gain, as the coefficients give them",
        "",
        "sub-converter     truth gain   load K gain   truth skew   load K skew",
    ]
    for i in range(8):
        lines.append(f"{i:13d}   {truth[i] / 65536:+11.6f}   {last.gains[i] / 65536:+11.6f}"
                     f"   {truth[8 + i] / 65536:+10.6f}   {last.skews[i] / 65536:+11.6f}")
    return lines


def generate(case, out_dir, generator="model/make_cases.py"):
    samples, amplitude, phases = make_samples(case)
    table = model.reference_twiddles()
    tracker = model.Tracker(case.config, table)
    loads = tracker.run(samples, case.loads)
    check_case(case, samples, loads)
    truth = truth_words(case)

    folder = out_dir / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "frame.hex", case.name, [f"{w:048x}" for w in model.frame_words(samples)], generator)
    write_lines(folder / "twiddle.hex", case.name, [f"{w:08x}" for w in model.twiddle_words(table)], generator)
    write_lines(folder / "config.hex", case.name, [f"{r:08x}" for r in case.config.registers()], generator)
    write_lines(folder / "expect.hex", case.name, [load.coefficient_line() for load in loads], generator)
    write_lines(folder / "status.hex", case.name, [load.status_line() for load in loads], generator)
    write_lines(folder / "truth.hex", case.name, [f"{v & 0xFFFF:04x}" for v in truth], generator)
    write_lines(folder / "meta.txt", case.name, describe(case, amplitude, phases, samples, loads, truth), generator)
    return loads


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()
    names = set(args.cases) or {case.name for case in CASES}
    unknown = names - {case.name for case in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for case in CASES:
        if case.name in names:
            generate(case, args.out)


if __name__ == "__main__":
    main()
