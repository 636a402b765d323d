"""Bind the cells of a metal ECO netlist to unused spares of the routed design, and choose each flop's clock leaf.

Usage: eco_bind.py --eco ECO.v --def FINAL.def --map SPARE_MAP.rst --lef LEF... --leaf-distance DOMAIN=UM...
                   --tcl BINDING.tcl --binding SPARE_BINDING.txt --registers REGISTER_MAP.txt
                   [--port-leaves DOMAIN...] [--prefer-groups GROUP...]

Each cell takes the group that is nearest, in x plus y, to the pins it connects: the nearest pin of every design
net it reads, each design pin that moves onto its output, and the cells of the netlist already bound. Groups named
by --prefer-groups are taken first, while one of them has a free cell of the type. A flop takes
the nearest ungated leaf of its domain whose sinks hold no crossing register and no port register.
"""
import argparse
import re
import sys
from collections import defaultdict

import check_spares
import eco_netlist

SEQUENTIAL = re.compile(r"^(?:SDF|DFF|DHL|DLL|ICG|fakeram)")
SCAN_PINS = {"SE", "SI"}


def stop(message):
    print(f"eco_bind: {message}", file=sys.stderr)
    sys.exit(1)


def read_spares(path):
    # The Spares table of a spare map: instance, cell, group, x, y.
    spares = {}
    section = None
    previous = ""
    for line in open(path):
        text = line.rstrip("\n")
        if set(text) == {"-"} and previous:
            section = previous.strip()
        previous = text
        fields = text.split()
        if section == "Spares" and len(fields) == 5 and fields[0].startswith("spare_"):
            spares[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
    if not spares:
        stop(f"{path} lists no unused spare")
    return spares


def register_domains(netlist, trees):
    domain_of = {}
    for domain, tree in trees.items():
        for pins in tree.sinks.values():
            for instance, _ in pins:
                domain_of[instance] = domain
    return domain_of


def crossing_or_port(netlist, domain_of):
    # Labels of sources in each net's fan-in and of sinks in its fan-out, through combinational cells only: a
    # register's domain, or "port".
    layout = netlist.layout
    sequential = {name for name, component in layout.components.items()
                  if SEQUENTIAL.match(component.master) or netlist.masters[component.master].kind == "BLOCK"}
    fanin = defaultdict(set)
    fanout = defaultdict(set)
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            direction = netlist.direction(instance, pin)
            if instance == "PIN":
                if direction == "OUTPUT":
                    fanin[net].add("port")
                else:
                    fanout[net].add("port")
            elif direction == "OUTPUT":
                outputs_of[instance].append(net)
                if instance in sequential:
                    fanin[net].add(domain_of.get(instance, "other"))
            elif direction == "INPUT" and pin not in SCAN_PINS:
                inputs_of[instance].append(net)
                if instance in sequential:
                    fanout[net].add(domain_of.get(instance, "other"))
    combinational = [name for name in layout.components if name not in sequential and outputs_of.get(name)]
    for _ in range(64):
        changed = False
        for name in combinational:
            sources = set().union(*(fanin[net] for net in inputs_of[name])) if inputs_of[name] else set()
            sinks = set().union(*(fanout[net] for net in outputs_of[name]))
            for net in outputs_of[name]:
                if not sources <= fanin[net]:
                    fanin[net] |= sources
                    changed = True
            for net in inputs_of[name]:
                if not sinks <= fanout[net]:
                    fanout[net] |= sinks
                    changed = True
        if not changed:
            break
    else:
        stop("fan-in and fan-out labels did not settle in 64 passes")
    flagged = {}
    for name in sequential:
        domain = domain_of.get(name)
        labels = set()
        for net in inputs_of.get(name, []):
            labels |= fanin[net]
        for net in outputs_of.get(name, []):
            labels |= fanout[net]
        kinds = set()
        if "port" in labels:
            kinds.add("port register")
        if labels - {domain, "other", "port"}:
            kinds.add("crossing register")
        if kinds:
            flagged[name] = kinds
    return flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--leaf-distance", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--port-leaves", nargs="*", default=[],
                        help="domains whose leaves may clock port registers, because all of them do")
    parser.add_argument("--prefer-groups", nargs="*", default=[],
                        help="groups whose free cells are taken before those of any other group")
    options = parser.parse_args()

    name, inputs, clocks, moves, cells, pins, registers = eco_netlist.parse(options.eco)
    limits = dict((item.split("=")[0], float(item.split("=")[1])) for item in options.leaf_distance)
    try:
        masters = {}
        for path in options.lef:
            check_spares.read_lef(path, masters)
        layout = check_spares.read_def(options.layout)
        netlist = check_spares.Netlist(layout, masters)
        trees, clock_nets, _ = check_spares.find_trees(netlist)
    except check_spares.InputError as error:
        stop(str(error))
    spares = read_spares(options.map)
    unknown = set(options.prefer_groups) - {group for _, group, _, _ in spares.values()}
    if unknown:
        stop(f"preferred groups {' '.join(sorted(unknown))} have no free spare in {options.map}")

    # DESIGN NETS AND PINS
    def design_net(net):
        return net.lstrip("\\")

    def place(instance, pin):
        return check_spares.pin_place(layout, masters, instance, pin)

    anchors = defaultdict(list)
    for cell, pin, net in pins:
        if net in inputs and net not in clocks:
            if design_net(net) not in layout.nets:
                stop(f"{cell}/{pin} reads {net}, which the design does not hold")
            anchors[cell].append([place(*pin_) for pin_ in layout.nets[design_net(net)] if pin_[0] != "PIN"])
    for net, targets in moves.items():
        points = []
        for target in targets:
            instance, pin = target.rsplit("/", 1)
            instance = instance.replace("[", "\\[").replace("]", "\\]")
            if instance not in layout.components or pin not in masters[layout.components[instance].master].pins:
                stop(f"{net} moves {target}, which the design does not hold")
            if (instance, pin) not in layout.pin_net:
                stop(f"{net} moves {target}, which is on no net")
            points.append([place(instance, pin)])
        for cell, pin, pin_net in pins:
            if pin_net == net and pin in ("Y", "QN"):
                anchors[cell].extend(points)
    internal = defaultdict(set)
    for cell, pin, net in pins:
        if net not in inputs:
            internal[net].add(cell)

    # FREE SPARES BY TYPE
    free = defaultdict(list)
    for instance, (master, group, x, y) in spares.items():
        if instance not in layout.components or layout.components[instance].master != master:
            stop(f"spare {instance} of the map is not a {master} in the design")
        free[master].append(instance)
    wanted = defaultdict(list)
    for cell, master in cells:
        wanted[master].append(cell)
    for master, names in wanted.items():
        if len(names) > len(free[master]):
            stop(f"{len(names)} cells need {master} ({' '.join(names[:3])}) and {len(free[master])} spares of it are free")

    def cost(cell, instance, bound):
        _, _, x, y = spares[instance]
        total = 0.0
        for points in anchors[cell]:
            total += min(abs(px - x) + abs(py - y) for px, py in points)
        for net, members in internal.items():
            if cell in members:
                for other in members - {cell}:
                    if other in bound:
                        _, _, ox, oy = spares[bound[other]]
                        total += abs(ox - x) + abs(oy - y)
        return total

    master_of = dict(cells)
    order = sorted(master_of, key=lambda cell: -len(anchors[cell]))
    bound = {}
    for _ in range(3):
        for cell in order:
            bound.pop(cell, None)
            taken = set(bound.values())
            choices = [instance for instance in free[master_of[cell]] if instance not in taken]
            preferred = [instance for instance in choices if spares[instance][1] in options.prefer_groups]
            bound[cell] = min(preferred or choices, key=lambda instance: (cost(cell, instance, bound), instance))

    # IMPROVEMENT
    # The passes above settle on the first cells' choices. Swaps of two cells of one type, and moves to a free spare
    # that the preference allows, are kept while they shorten the sum of all distances.
    def total():
        return sum(cost(cell, bound[cell], bound) for cell in bound)

    def allowed(instance):
        return not options.prefer_groups or spares[instance][1] in options.prefer_groups

    improved = True
    while improved:
        improved = False
        for first in order:
            for second in order:
                if first >= second or master_of[first] != master_of[second]:
                    continue
                before = total()
                bound[first], bound[second] = bound[second], bound[first]
                if total() < before - 1e-6:
                    improved = True
                else:
                    bound[first], bound[second] = bound[second], bound[first]
        for cell in order:
            for instance in free[master_of[cell]]:
                if instance in bound.values() or not allowed(instance):
                    continue
                before, previous = total(), bound[cell]
                bound[cell] = instance
                if total() < before - 1e-6:
                    improved = True
                else:
                    bound[cell] = previous

    # CLOCK LEAVES
    domain_of = register_domains(netlist, trees)
    flagged = crossing_or_port(netlist, domain_of)
    leaves = {}
    for cell, pin, net in pins:
        if net not in clocks:
            continue
        domain = clocks[net]
        if domain not in trees:
            stop(f"{cell} names clock domain {domain}, which the design does not have")
        instance = bound[cell]
        sx, sy = place(instance, "CLK")
        best = None
        for leaf, sinks in trees[domain].sinks.items():
            kinds = set().union(*(flagged[sink] for sink, _ in sinks if sink in flagged))
            if domain in options.port_leaves:
                kinds.discard("port register")
            if leaf in trees[domain].gated or kinds:
                continue
            distance = min(abs(px - sx) + abs(py - sy) for px, py in
                           (place(*pin_) for pin_ in layout.nets[leaf] if pin_[0] != "PIN"))
            if best is None or distance < best[0]:
                best = (distance, leaf)
        if best is None or best[0] > limits[domain]:
            stop(f"no ungated {domain} leaf without crossing or port registers within {limits[domain]} um of {instance}")
        leaves[cell] = (best[1], domain, best[0])
        ports = sum(1 for sink, _ in trees[domain].sinks[best[1]] if "port register" in flagged.get(sink, ()))
        if ports:
            print(f"note: {cell} takes {domain} leaf {best[1]}, which clocks {ports} port registers")

    # OUTPUTS
    with open(options.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/eco_bind.py from {options.eco} and {options.map}; not edited by hand.\n")
        tcl.write("set eco_binding [list " + " ".join(f"{{{cell}}} {instance}" for cell, instance in bound.items()) + "]\n")
        tcl.write("set eco_leaves [list " + " ".join(f"{{{cell}}} {{{leaf}}}" for cell, (leaf, _, _) in leaves.items()) + "]\n")
    with open(options.binding, "w") as file:
        file.write("# ECO cell, cell type, spare instance, group\n")
        for cell, instance in bound.items():
            file.write(f"cell {cell} {master_of[cell]} {instance} {spares[instance][1]}\n")
    with open(options.registers, "w") as file:
        file.write("# register  spare  output  domain\n")
        for cell, register, output in registers:
            domain = leaves[cell][1] if cell in leaves else "none"
            file.write(f"register {register} {bound[cell]} {output} {domain}\n")
    for cell, instance in bound.items():
        print(f"bound {cell} {master_of[cell]} to {instance}, {cost(cell, instance, bound):.1f} um to its pins")
    for cell, (leaf, domain, distance) in leaves.items():
        print(f"leaf {cell} ({bound[cell]}) on {domain} leaf {leaf}, {distance:.1f} um")
    groups = sorted({spares[instance][1] for instance in bound.values()})
    print(f"eco_bind: {len(bound)} cells in {len(groups)} groups ({' '.join(groups)}), {len(leaves)} clock leaves, "
          f"{total():.1f} um in all")


if __name__ == "__main__":
    main()
