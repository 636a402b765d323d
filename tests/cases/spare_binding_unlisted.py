#!/usr/bin/env python3
# Writes a damaged copy of a change's spare binding: the line of the first bound gate is left out, so the layout
# holds a connected spare that the binding does not name. The register map is copied unchanged.
# expect: spare_binding
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy a spare binding without its first gate.")
parser.add_argument("layout")
parser.add_argument("binding")
parser.add_argument("registers")
parser.add_argument("out", help="folder for spare_binding.txt and register_map.txt")
arguments = parser.parse_args()

with open(arguments.binding) as handle:
    lines = handle.readlines()
gates = [index for index, line in enumerate(lines) if re.match(r"^cell \S+ (?!SDF)\S+ spare_g\d{2,}_\w+ ", line)]
if not gates:
    sys.exit("spare_binding_unlisted: no gate in the binding")
dropped = lines.pop(gates[0])

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "spare_binding.txt"), "w") as handle:
    handle.writelines(lines)
shutil.copyfile(arguments.registers, os.path.join(arguments.out, "register_map.txt"))
print(f"spare_binding_unlisted: left out {dropped.split()[3]}", file=sys.stderr)
