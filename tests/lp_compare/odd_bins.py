#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import hopak_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

# Every bench case has its tones on even bins, so each frame repeats after 512 samples and the capture words of
# points p and p + 256 are equal. A fault that feeds the butterfly the wrong one of the two words, or pair search
# the image word in place of the signal word, then changes nothing. This case puts one tone in every image class
# of bins 1 to 63, odd bins included.
ODD_BINS = cases.Case(
    "odd_bins",
    "63 tones, one in every image class of bins 1 to 63, so that odd bins are live and the frame does not repeat "
    "after 512 samples, full band.",
    tones=cases.class_filling_tones(1, seed=29),
    config=model.Config(low=1, high=511, ratio=0x8000, average=0, forget=1, shift=2, fraction=0x0100),
    loads=3, gains=cases.FOLDED_GAINS, skews=cases.FOLDED_SKEWS, seed=29)


def main():
    parser = argparse.ArgumentParser(description="Write the odd-bin case for the release comparison.")
    parser.add_argument("out", type=Path, help="folder that receives the case folder")
    arguments = parser.parse_args()

    if not any(tone % 2 for tone in ODD_BINS.tones):
        sys.exit("odd_bins: no tone on an odd bin")
    cases.generate(ODD_BINS, arguments.out, "tests/lp_compare/odd_bins.py")
    print(f"odd_bins: {len(ODD_BINS.tones)} tones written to {arguments.out / ODD_BINS.name}")


if __name__ == "__main__":
    main()
