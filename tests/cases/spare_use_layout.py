#!/usr/bin/env python3
# Binds spares in a copy of release 1.4's final DEF as a metal ECO would, and writes the binding and register map
# beside it. The new connections have no wires, so the copy is timed with estimated parasitics.
import re
import sys
from pathlib import Path

DOMAINS = ("clk_adc", "clk_d2", "clk_d4", "hclk")
# The hold registers in a chain from hwdata[1] through hclk and clk_d2 to a spare NAND2 in front of the solver's update
# register, so that the copy has a held-bus bit from hclk to clk_d2 and a clk_d2 to clk_d4 path into the solver.
REGISTERS = (
    ("hold_register", "u_ahb_regs.hold", "hclk", "u_ahb_regs."),
    ("hold_held", "u_ahb_regs.config_bus[63]", "hclk", "u_ahb_regs."),
    ("hold_staged", "u_frame_seq.staged[63]", "clk_d2", "u_frame_seq."),
    ("hold_applied", "u_frame_seq.hold", "clk_d2", "u_frame_seq."),
)
FIRST_DATA_NET = "hwdata[1]"
GATED_FLOP = "u_solver.update$_DFF_P_"
GATE_CELL = "hold_update_gate"
MAX_LEAF_DISTANCE = 30.0


def fail(message):
    print(f"spare_use_layout: {message}", file=sys.stderr)
    sys.exit(1)


def read_spare_map(path):
    groups = {}
    row = re.compile(r"^\s+(spare_g\d+)\s+\S+ \S+\s+(\S+) (\S+)\s+" + r"\s+".join([r"(\S+) (\S+)"] * len(DOMAINS)) + r"\s*$")
    for line in Path(path).read_text().splitlines():
        match = row.match(line)
        if match:
            values = match.groups()
            leaves = {domain: (values[3 + 2 * i], float(values[4 + 2 * i])) for i, domain in enumerate(DOMAINS)}
            groups[values[0]] = {"place": (float(values[1]), float(values[2])), "leaves": leaves}
    if not groups:
        fail(f"no group rows in {path}")
    return groups


class Layout:
    def __init__(self, text):
        self.text = text
        self.components = {}
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        place = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
        for match in place.finditer(text, start, end):
            self.components[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)

    def nets_span(self):
        start = self.text.index("\nNETS ")
        return start, self.text.index("\nEND NETS", start)

    def net_of(self, inst, pin):
        """Name and statement span of the net that holds the pin, or None."""
        start, end = self.nets_span()
        token = f"( {inst} {pin} )"
        at = self.text.find(token, start, end)
        if at < 0:
            return None
        if self.text.find(token, at + 1, end) >= 0:
            fail(f"{inst} {pin} is on two nets")
        head = self.text.rfind("\n    - ", start, at)
        name = self.text[head:].split(None, 2)[1]
        return name, at

    def detach(self, inst, pin):
        found = self.net_of(inst, pin)
        if found is None:
            return None
        name, at = found
        token = f"( {inst} {pin} ) "
        if self.text[at:at + len(token)] != token:
            token = token.rstrip()
        self.text = self.text[:at] + self.text[at + len(token):]
        return name

    def attach(self, net, inst, pin):
        start, end = self.nets_span()
        head = f"\n    - {net} "
        at = self.text.find(head, start, end)
        if at < 0:
            fail(f"no net {net}")
        at += len(head)
        self.text = self.text[:at] + f"( {inst} {pin} ) " + self.text[at:]

    def add_net(self, net, pins):
        start, end = self.nets_span()
        count = re.compile(r"\nNETS (\d+) ;")
        match = count.match(self.text, start)
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        self.text = (self.text[:match.start()] + f"\nNETS {int(match.group(1)) + 1} ;" + self.text[match.end():end]
                     + f"\n    - {net} {connections} + USE SIGNAL ;" + self.text[end:])


def centroid(layout, prefix):
    places = [(x, y) for name, (_, x, y) in layout.components.items() if name.startswith(prefix)]
    if not places:
        fail(f"no cell of {prefix}")
    return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    if len(sys.argv) != 4:
        fail("usage: spare_use_layout.py FINAL_DEF SPARE_MAP OUT_DIR")
    layout = Layout(Path(sys.argv[1]).read_text())
    groups = read_spare_map(sys.argv[2])
    out_dir = Path(sys.argv[3])

    # SPARE FLOPS
    # The group nearest each unit's cells among those with a leaf of the domain close by, both flops of it in turn.
    used = set()
    flops = []
    for cell, register, domain, unit in REGISTERS:
        middle = centroid(layout, unit)
        ranked = sorted((distance(entry["place"], middle), name) for name, entry in groups.items()
                        if entry["leaves"][domain][1] <= MAX_LEAF_DISTANCE)
        choice = next(((name, f"{name}_{flop}") for _, name in ranked for flop in ("dff0", "dff1")
                       if f"{name}_{flop}" not in used and f"{name}_{flop}" in layout.components), None)
        if choice is None:
            fail(f"no free spare flop for {register}")
        group, spare = choice
        used.add(spare)
        flops.append((cell, register, domain, group, spare, groups[group]["leaves"][domain][0]))

    target = layout.components.get(GATED_FLOP)
    if target is None:
        fail(f"no {GATED_FLOP}")
    gate_group = min(groups, key=lambda name: distance(groups[name]["place"], target[1:]))
    gate = f"{gate_group}_nand0"

    # CONNECTIONS
    data_net = FIRST_DATA_NET
    for cell, register, domain, group, spare, leaf in flops:
        for pin in ("CLK", "D", "QN"):
            layout.detach(spare, pin)
        layout.attach(leaf, spare, "CLK")
        layout.attach(data_net, spare, "D")
        data_net = f"eco_{cell}"
        layout.add_net(data_net, [(spare, "QN")])

    for pin in ("A", "B", "Y"):
        layout.detach(gate, pin)
    update_net = layout.detach(GATED_FLOP, "D")
    if update_net is None:
        fail(f"{GATED_FLOP} D is on no net")
    layout.attach(update_net, gate, "A")
    layout.attach(data_net, gate, "B")
    layout.add_net(f"eco_{GATE_CELL}", [(gate, "Y"), (GATED_FLOP, "D")])

    # FILES
    (out_dir / "reports").mkdir(parents=True, exist_ok=True)
    (out_dir / "final.def").write_text(layout.text)
    binding = ["# ECO cell, cell type, spare instance, group"]
    binding += [f"cell {cell} {layout.components[spare][0]} {spare} {group}" for cell, _, _, group, spare, _ in flops]
    binding.append(f"cell {GATE_CELL} {layout.components[gate][0]} {gate} {gate_group}")
    (out_dir / "reports" / "spare_binding.txt").write_text("\n".join(binding) + "\n")
    registers = ["# register  spare  output  domain"]
    registers += [f"register {register} {spare} inverted {domain}" for _, register, domain, _, spare, _ in flops]
    (out_dir / "reports" / "register_map.txt").write_text("\n".join(registers) + "\n")
    for cell, register, domain, group, spare, leaf in flops:
        print(f"{register}: {spare} on {leaf} ({domain})")
    print(f"{GATE_CELL}: {gate} in front of {GATED_FLOP} D")


if __name__ == "__main__":
    main()
