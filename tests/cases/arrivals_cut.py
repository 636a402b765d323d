#!/usr/bin/env python3
# Copies a folder of sink arrivals with the last line of one corner's file cut, as a clock check that stopped early
# leaves it.
# expect: did not finish
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: arrivals_cut.py FOLDER CORNER OUT_FOLDER")
source, corner, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for path in source.glob("*.arrivals"):
    shutil.copy(path, target / path.name)
cut = target / f"{corner}.arrivals"
lines = cut.read_text().splitlines(keepends=True)
if not lines or not lines[-1].startswith("end "):
    sys.exit(f"arrivals_cut: {cut} has no last line to cut")
cut.write_text("".join(lines[:-1]))
