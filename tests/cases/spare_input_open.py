#!/usr/bin/env python3
# Writes a damaged copy of a layout's DEF: one spare input pin is taken off its tie net and left open.
# expect: spare_ties
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one spare input left open.")
parser.add_argument("layout")
parser.add_argument("--pin", help="INSTANCE/PIN to open (default: the clock pin of the lowest group's dff0)")
arguments = parser.parse_args()

with open(arguments.layout) as handle:
    text = handle.read()

# PIN
if arguments.pin:
    instance, pin = arguments.pin.rsplit("/", 1)
else:
    numbers = sorted({int(number) for number in re.findall(r"^\s*- spare_g(\d{2,})_dff0 ", text, re.M)})
    if not numbers:
        sys.exit("spare_input_open: no spare flip-flop in the layout")
    instance, pin = f"spare_g{numbers[0]:02d}_dff0", "CLK"

# NET
# The pin must sit on a tie net, ahead of the routing, and is cut from there alone.
connection = f"( {instance} {pin} )"
pattern = re.compile(r"^    - (spare_g\d{2,}_low[01]) ([^+;]*?)" + re.escape(connection) + " ?", re.M)
match = pattern.search(text)
if not match or pattern.search(text, match.end()):
    sys.exit(f"spare_input_open: {instance}/{pin} is not on exactly one tie net")
text = text[:match.start()] + f"    - {match.group(1)} {match.group(2)}" + text[match.end():]
sys.stdout.write(text)
print(f"spare_input_open: {instance}/{pin} taken off {match.group(1)}", file=sys.stderr)
