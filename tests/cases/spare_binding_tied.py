#!/usr/bin/env python3
# Writes a damaged copy of a change's spare binding: one more line binds a NAND2 spare that the layout still
# leaves tied, in the lowest group that the binding does not use. The register map is copied unchanged.
# expect: spare_binding
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy a spare binding with a tied spare added.")
parser.add_argument("layout")
parser.add_argument("binding")
parser.add_argument("registers")
parser.add_argument("out", help="folder for spare_binding.txt and register_map.txt")
arguments = parser.parse_args()

with open(arguments.binding) as handle:
    binding = handle.read()
used = set(re.findall(r"^cell \S+ \S+ \S+ (spare_g\d{2,})$", binding, re.M))

# SPARE
spare = None
with open(arguments.layout) as handle:
    for line in handle:
        match = re.match(r"^\s*- (spare_(g\d{2,})_nand1) (\S+) ", line)
        if match and f"spare_{match.group(2)}" not in used:
            spare, group, master = match.group(1), f"spare_{match.group(2)}", match.group(3)
            break
        if line.startswith("END COMPONENTS"):
            break
if spare is None:
    sys.exit("spare_binding_tied: no NAND2 spare outside the groups in use")

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "spare_binding.txt"), "w") as handle:
    handle.write(binding.rstrip("\n") + f"\ncell eco_case_tied {master} {spare} {group}\n")
shutil.copyfile(arguments.registers, os.path.join(arguments.out, "register_map.txt"))
print(f"spare_binding_tied: {spare} bound while tied", file=sys.stderr)
