#!/usr/bin/env python3
# Writes a stand-in for release 1.5's final netlist from its synthesized netlist: each register of the map becomes
# the spare scan flop that the map names, with SE and SI tied low, as the metal ECO binds it. A register whose map
# entry says "same" is bound with an inverter at D and one after QN, so that QN gives its value.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import plain, read_netlist, register_name  # noqa: E402

SPARE_CELL = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"

if len(sys.argv) != 4:
    sys.exit("usage: eco2_spare_netlist.py NETLIST MAP OUTPUT")
with open(sys.argv[1]) as handle:
    text = handle.read()
with open(sys.argv[2]) as handle:
    entries = [line.split()[1:] for line in handle if line.startswith("register ")]
instances, header_end = read_netlist(text, "hopak_mmt")
by_register = {}
for instance in instances:
    by_register.setdefault(register_name(instance.name), []).append(instance)

# BINDING
edits = []
wires = ["spare_case_low"]
for register, spare, output, _ in entries:
    found = by_register.get(register, [])
    if len(found) != 1 or not re.match(r"DFFHQNx\d", found[0].cell):
        sys.exit(f"eco2_spare_netlist: register {register} not found once as a flop")
    pins = found[0].pins
    data, value = pins["D"], pins["QN"]
    lines = []
    if output == "same":
        data_inverted = f"{spare}_d_inverted"
        value_inverted = f"{spare}_qn_inverted"
        lines.append(f"{INVERTER} {spare}_d_inverter (.A({data}), .Y({data_inverted}));")
        lines.append(f"{INVERTER} {spare}_qn_inverter (.A({value_inverted}), .Y({value}));")
        wires += [data_inverted, value_inverted]
        data, value = data_inverted, value_inverted
    lines.append(f"{SPARE_CELL} {spare} (.CLK({pins['CLK']}), .QN({value}), .D({data}), .SE(spare_case_low), "
                 f".SI(spare_case_low));")
    edits.append((found[0].start, found[0].end, "\n  ".join(lines)))
    print(f"bound {plain(found[0].name)} to {spare} output {output}")

edits.append((header_end, header_end, "".join(f"\n  wire {wire};" for wire in wires)))
edits.append((instances[-1].end, instances[-1].end, f"\n  {TIE} spare_case_tie (.L(spare_case_low));"))
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(sys.argv[3], "w") as handle:
    handle.write(text)
