#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import NetlistError, read_cells, read_netlist, register_name, registers

parser = argparse.ArgumentParser(description="Compare the registers of a patched netlist with a base netlist.")
parser.add_argument("base")
parser.add_argument("patched")
parser.add_argument("--lib", action="append", required=True, help="Liberty file, once per file")
parser.add_argument("--new", action="append", default=[], help="RTL register that only the patch adds")
parser.add_argument("--top", default="hopak_mmt")
arguments = parser.parse_args()

# READ
try:
    kinds = read_cells(arguments.lib)
    found = {}
    for role, path in (("base", arguments.base), ("patched", arguments.patched)):
        with open(path) as handle:
            instances, _ = read_netlist(handle.read(), arguments.top)
        found[role] = registers(instances, kinds)
except (OSError, NetlistError) as error:
    sys.exit(f"REGISTERS FAIL: {error}")

for role, path in (("base", arguments.base), ("patched", arguments.patched)):
    count = Counter(found[role].values())
    print(f"{role:8} {len(found[role]):6} registers ({count['flop']} flip-flops, {count['latch']} latches) in {path}")
    if not found[role]:
        sys.exit(f"REGISTERS FAIL: no register in {path}")

# COMPARE
# A new register must appear exactly once in the patched netlist, under its RTL name and any synthesis suffix.
added = sorted(set(found["patched"]) - set(found["base"]))
removed = sorted(set(found["base"]) - set(found["patched"]))
failures = []
matched = Counter()
for name in added:
    register = register_name(name)
    if register in arguments.new:
        matched[register] += 1
        print(f"new      {name}")
    else:
        failures.append(f"register only in the patched netlist: {name}")
for name in removed:
    failures.append(f"register only in the base netlist: {name}")
for register in arguments.new:
    if matched[register] == 0:
        failures.append(f"new register missing from the patched netlist: {register}")
    elif matched[register] > 1:
        failures.append(f"new register found {matched[register]} times in the patched netlist: {register}")

print(f"difference {len(added)} only in the patched netlist, {len(removed)} only in the base netlist")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"REGISTERS FAIL: {len(failures)} differences beyond the {len(arguments.new)} new registers")
print(f"REGISTERS PASS: the netlists differ by the {len(arguments.new)} new registers alone")
