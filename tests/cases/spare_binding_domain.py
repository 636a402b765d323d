#!/usr/bin/env python3
# Writes a damaged copy of a change's register map: the first register is given another clock domain than the
# leaf that its flop is on (hclk becomes clk_d4, any other domain hclk). The binding is copied unchanged.
# expect: spare_binding
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy a register map with one domain changed.")
parser.add_argument("layout")
parser.add_argument("binding")
parser.add_argument("registers")
parser.add_argument("out", help="folder for spare_binding.txt and register_map.txt")
arguments = parser.parse_args()

with open(arguments.registers) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    match = re.match(r"^(register \S+ \S+ \S+) (\S+)$", line.strip())
    if match:
        domain = "clk_d4" if match.group(2) == "hclk" else "hclk"
        lines[index] = f"{match.group(1)} {domain}\n"
        break
else:
    sys.exit("spare_binding_domain: no register in the map")

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "register_map.txt"), "w") as handle:
    handle.writelines(lines)
shutil.copyfile(arguments.binding, os.path.join(arguments.out, "spare_binding.txt"))
print(f"spare_binding_domain: {match.group(1).split()[1]} now {domain}", file=sys.stderr)
