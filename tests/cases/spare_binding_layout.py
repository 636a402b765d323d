#!/usr/bin/env python3
# Generator of the good case of the spare check with a binding. It copies a layout's DEF and connects spares of two
# groups as a metal-only change would: a NAND2, two flops on an hclk leaf and an inverter in the group nearest an
# hclk leaf, a flop on a clk_d2 leaf and a NOR2 in the group nearest a clk_d2 leaf. Their inputs come off the tie nets
# onto nets of the function near the group, and each last output takes over the input of a nearby gate. It writes
# the DEF and the matching spare binding and register map. The hclk group gives up both flops, so that the map
# shows a group without an unused flop. The routing is left as it was.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

parser = argparse.ArgumentParser(description="Write a layout with a few spares bound, and its binding.")
parser.add_argument("layout", help="DEF of the released layout")
parser.add_argument("--lef", nargs="+", action="extend", required=True)
parser.add_argument("--base-map", required=True, help="spare map of the released layout")
parser.add_argument("--out", required=True, help="folder for final.def and reports/")
arguments = parser.parse_args()

masters = {}
for path in arguments.lef:
    check_spares.read_lef(path, masters)
layout = check_spares.read_def(arguments.layout)
netlist = check_spares.Netlist(layout, masters)
trees, clock_nets, _ = check_spares.find_trees(netlist)
spares, _, function, _ = check_spares.classify(layout, masters)

# GROUPS NEAREST A LEAF
# The Groups table of the map gives each group's nearest ungated leaf net and distance, domain by domain.
leaves = {}
with open(arguments.base_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 13 and re.match(r"^spare_g\d{2,}$", words[0]):
            leaves[words[0]] = {domain: (float(words[6 + 2 * index]), words[5 + 2 * index])
                                for index, domain in enumerate(check_spares.DOMAINS)}
if not leaves:
    sys.exit("spare_binding_layout: no group in the base map")
hold_group = min(leaves, key=lambda group: (leaves[group]["hclk"][0], group))
staged_group = min((group for group in leaves if group != hold_group),
                   key=lambda group: (leaves[group]["clk_d2"][0], group))


# NETS AND LOADS NEAR A GROUP
def group_box(group):
    roles = {name: component for name, component in spares.items() if name.startswith(group + "_")}
    return check_spares.group_boxes(layout, masters, {group: roles})[group]


tie_nets = {net for net in layout.nets if re.match(r"^spare_g\d{2,}_low[01]$", net)}
taken = set()


def nearby(group, count):
    box = group_box(group)
    cells = []
    for name in function:
        x, y = check_spares.centre(layout, masters, name)
        distance = check_spares.box_distance(box, x, y)
        if distance < 10.0:
            cells.append((distance, name))
    return [name for _, name in sorted(cells)][:count]


def signal_nets(group, count):
    nets = []
    for name in nearby(group, 200):
        outputs = [pin for pin, entry in netlist.master(name).pins.items() if entry[0] == "OUTPUT"]
        for pin in outputs:
            net = layout.pin_net.get((name, pin))
            if net and net not in clock_nets and net not in tie_nets and net not in taken and netlist.loads(net):
                nets.append(net)
                taken.add(net)
                break
        if len(nets) == count:
            return nets
    sys.exit(f"spare_binding_layout: too few signal nets near {group}")


def load_pin(group):
    for name in nearby(group, 200):
        if netlist.clock_pin(name) is not None:
            continue
        for pin, entry in netlist.master(name).pins.items():
            net = layout.pin_net.get((name, pin))
            if entry[0] == "INPUT" and entry[1] == "SIGNAL" and net and net not in clock_nets and net not in taken:
                taken.add(net)
                return name, pin, net
    sys.exit(f"spare_binding_layout: no gate input near {group}")


# DEF EDITS
with open(arguments.layout) as handle:
    text = handle.read()
nets_start = text.index("\nNETS ")


def head(net):
    # Start and end of the connections of a net, ahead of its first "+" or its ";".
    match = re.compile(r"^    - " + re.escape(net) + " ", re.M).search(text, nets_start)
    if not match:
        sys.exit(f"spare_binding_layout: no net {net}")
    end = re.compile(r" \+ | ;").search(text, match.end()).start()
    return match.end(), end


def move(instance, pin, old, new):
    global text
    start, end = head(old)
    connection = f"( {instance} {pin} )"
    if text.count(connection, start, end) != 1:
        sys.exit(f"spare_binding_layout: {instance}/{pin} not on {old}")
    text = text[:start] + text[start:end].replace(connection + " ", "").replace(connection, "") + text[end:]
    if new is not None:
        start, _ = head(new)
        text = text[:start] + connection + " " + text[start:]


added = []


def connect(net, pins):
    for instance, pin in pins:
        old = layout.pin_net.get((instance, pin))
        if old is not None:
            move(instance, pin, old, None)
    added.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n")


def tie(instance, pin):
    return layout.pin_net[(instance, pin)]


# HCLK GROUP
nand, flop, bus_flop, inverter = (f"{hold_group}_{role}" for role in ("nand0", "dff0", "dff1", "inv0"))
first, second = signal_nets(hold_group, 2)
load_cell, load, _ = load_pin(hold_group)
leaf = leaves[hold_group]["hclk"][1]
move(nand, "A", tie(nand, "A"), first)
move(bus_flop, "D", tie(bus_flop, "D"), second)
move(bus_flop, "CLK", tie(bus_flop, "CLK"), leaf)
move(flop, "CLK", tie(flop, "CLK"), leaf)
connect("eco_case_hold_bus_q", [(bus_flop, "QN"), (nand, "B")])
connect("eco_case_hold_next", [(nand, "Y"), (flop, "D")])
connect("eco_case_hold_q", [(flop, "QN"), (inverter, "A")])
connect("eco_case_hold", [(inverter, "Y"), (load_cell, load)])
hold = [("eco_case_hold_bus", bus_flop), ("eco_case_hold_nand", nand), ("eco_case_hold_reg", flop),
        ("eco_case_hold_inv", inverter)]

# CLK_D2 GROUP
staged_flop, nor = f"{staged_group}_dff1", f"{staged_group}_nor0"
data, other = signal_nets(staged_group, 2)
staged_cell, staged_load, _ = load_pin(staged_group)
staged_leaf = leaves[staged_group]["clk_d2"][1]
move(staged_flop, "D", tie(staged_flop, "D"), data)
move(staged_flop, "CLK", tie(staged_flop, "CLK"), staged_leaf)
move(nor, "B", tie(nor, "B"), other)
connect("eco_case_staged_q", [(staged_flop, "QN"), (nor, "A")])
connect("eco_case_staged", [(nor, "Y"), (staged_cell, staged_load)])
staged = [("eco_case_staged_reg", staged_flop), ("eco_case_staged_nor", nor)]

end = text.index("\nEND NETS", nets_start) + 1
text = text[:end] + "".join(added) + text[end:]
count = re.compile(r"^NETS (\d+) ;", re.M).search(text, nets_start - 1)
text = text[:count.start()] + f"NETS {int(count.group(1)) + len(added)} ;" + text[count.end():]

# OUTPUT
os.makedirs(os.path.join(arguments.out, "reports"), exist_ok=True)
with open(os.path.join(arguments.out, "final.def"), "w") as handle:
    handle.write(text)
with open(os.path.join(arguments.out, "reports", "spare_binding.txt"), "w") as handle:
    handle.write("# ECO cell, cell type, spare instance, group\n")
    for cell, instance in hold + staged:
        group = instance.rsplit("_", 1)[0]
        handle.write(f"cell {cell} {spares[instance].master} {instance} {group}\n")
with open(os.path.join(arguments.out, "reports", "register_map.txt"), "w") as handle:
    handle.write("# register  spare  output  domain\n")
    handle.write(f"register eco_case.hold_bus {bus_flop} same hclk\n")
    handle.write(f"register eco_case.hold_reg {flop} inverted hclk\n")
    handle.write(f"register eco_case.staged_reg {staged_flop} same clk_d2\n")
print(f"spare_binding_layout: {hold_group} on {leaf} (hclk), {staged_group} on {staged_leaf} (clk_d2), "
      f"loads {load_cell}/{load} and {staged_cell}/{staged_load}, {len(added)} nets added", file=sys.stderr)
