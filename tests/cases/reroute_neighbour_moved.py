#!/usr/bin/env python3
# Writes a copy of a metal ECO's DEF in which the first wire segment of one held net is shifted by one track pitch,
# as a router that moves a neighbour to make way would leave it. It prints the net.
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one held net's wire moved.")
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--net", default="net5268")
arguments = parser.parse_args()

inside = False
moved = False
with open(arguments.layout) as source, open(arguments.out, "w") as copy:
    for line in source:
        text = line.strip()
        if text.startswith("- "):
            inside = text.split()[1] == arguments.net
        if inside and not moved and ("+ ROUTED" in text or text.startswith("NEW ")) and "RECT" not in text:
            point = re.search(r"\( (-?\d+) (-?\d+)", line)
            if point:
                x = int(point.group(1)) + 144
                line = line[:point.start(1)] + str(x) + line[point.end(1):]
                moved = True
        copy.write(line)
if not moved:
    sys.exit(f"reroute_neighbour_moved: no routed net {arguments.net}")
print(arguments.net)
