#!/usr/bin/env python3
# Writes a damaged copy of a layout's DEF: one whole spare group, its components and every net that only
# they reach, is taken out, while the layout stage's group report still lists it.
# expect: spare_groups
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF without one spare group.")
parser.add_argument("layout")
parser.add_argument("--group", help="group to remove, such as g07 (default: the lowest number)")
arguments = parser.parse_args()

with open(arguments.layout) as handle:
    lines = handle.readlines()

# GROUP
numbers = sorted({int(number) for number in re.findall(r"^\s*- spare_g(\d{2,})_\S+ ", "".join(lines), re.M)})
if not numbers:
    sys.exit("spare_group_removed: no spare in the layout")
group = arguments.group or f"g{numbers[0]:02d}"
prefix = f"spare_{group}_"

# COPY
output = []
counts = {}
removed = {"COMPONENTS": 0, "NETS": 0}
section = None
statement = []
for line in lines:
    words = line.split()
    if section is None:
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            counts[section] = len(output)
        output.append(line)
        continue
    if words[:2] == ["END", section]:
        section = None
        output.append(line)
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = "".join(statement)
    statement = []
    if section == "COMPONENTS":
        if text.split()[1].startswith(prefix):
            removed["COMPONENTS"] += 1
            continue
        output.append(text)
        continue

    # Connections stand ahead of the first "+"; the group's pins leave the net, and a net left empty goes.
    head, plus, tail = text.partition(" + ")
    if plus == "" and head.rstrip().endswith(";"):
        head, tail = head.rstrip()[:-1], " ;\n"
        plus = ""
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    kept = [pair for pair in connections if not pair[0].startswith(prefix)]
    if len(kept) == len(connections):
        output.append(text)
        continue
    if not kept:
        removed["NETS"] += 1
        continue
    name = head.split()[1]
    head = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in kept)
    output.append(head + plus + tail)

if removed["COMPONENTS"] == 0:
    sys.exit(f"spare_group_removed: no component of spare_{group}")
for section, index in counts.items():
    declared = int(output[index].split()[1])
    output[index] = f"{section} {declared - removed[section]} ;\n"
sys.stdout.writelines(output)
print(f"spare_group_removed: spare_{group} taken out, {removed['COMPONENTS']} components and "
      f"{removed['NETS']} nets", file=sys.stderr)
