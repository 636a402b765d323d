"""Bad case for the floorplan comparison: the clk_adc pin moved east by one placement site (0.054 um).

Usage: floorplan_pin_moved.py LAYOUT.def > moved.def
"""
# expect: clk_adc
import re
import sys

SITE = 54  # database units of 1 nm
moved = 0
inside = False
with open(sys.argv[1]) as file:
    for line in file:
        if re.match(r"^\s*- clk_adc \+ NET clk_adc\b", line):
            inside = True
        if inside:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x = int(match.group(2)) + SITE
                line = line[:match.start()] + f"+ {match.group(1)} ( {x} {match.group(3)} )" + line[match.end():]
                moved += 1
                inside = False
        sys.stdout.write(line)
if moved != 1:
    sys.exit("floorplan_pin_moved: clk_adc's placement not found")
