#!/usr/bin/env python3
# Writes a damaged copy of a change's layout: one unused spare, the inv1 of the lowest group that the binding does
# not use, is moved by one site to the right. The binding and the register map are copied unchanged.
# expect: spare_places
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy a layout with one unused spare moved.")
parser.add_argument("layout")
parser.add_argument("binding")
parser.add_argument("registers")
parser.add_argument("out", help="folder for final.def, spare_binding.txt and register_map.txt")
arguments = parser.parse_args()

with open(arguments.binding) as handle:
    used = set(re.findall(r"^cell \S+ \S+ \S+ (spare_g\d{2,})$", handle.read(), re.M))
with open(arguments.layout) as handle:
    text = handle.read()

# SPARE
site = 54  # DEF units, one site of the kit's rows at 1000 per um
pattern = re.compile(r"^(    - (spare_g\d{2,})_inv1 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
for match in pattern.finditer(text):
    if match.group(2) not in used:
        break
else:
    sys.exit("spare_moved: no inv1 spare outside the groups in use")
text = text[:match.start()] + f"{match.group(1)}{int(match.group(3)) + site} {match.group(4)}{match.group(5)}" \
    + text[match.end():]

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "final.def"), "w") as handle:
    handle.write(text)
shutil.copyfile(arguments.binding, os.path.join(arguments.out, "spare_binding.txt"))
shutil.copyfile(arguments.registers, os.path.join(arguments.out, "register_map.txt"))
print(f"spare_moved: {match.group(2)}_inv1 moved by {site} units", file=sys.stderr)
