"""Read a metal ECO netlist (one structural Verilog module of spare cell types) and write it as Tcl lists.

Usage: eco_netlist.py ECO.v > cone.tcl

Ports are nets of the routed design. An input carries its release net name; an input with eco_clock names a clock
domain; an output is a new net, and its eco_pins attribute lists the design pins that move onto it. A flop with
eco_register names the RTL register it implements and whether its QN is the register's value (same) or its
complement (inverted). Only inverted is taken: a flop whose Q holds the complement of its register makes the
register-by-register equivalence fail, so D must take the register's next value.
"""
import re
import sys


def tcl(text):
    return "{" + text.lstrip("\\") + "}"


def parse(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise SystemExit(f"eco_netlist: {path} holds no module")
    body = module.group(3)
    identifier = r"(\\\S+\s|[A-Za-z_][\w$\[\]]*)"
    inputs, outputs, clocks, moves, wires = [], [], {}, {}, set()
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    cells, pins, registers = [], [], []
    for statement in statements:
        attributes = dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', " ".join(re.findall(r"\(\*(.*?)\*\)", statement))))
        statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
        declaration = re.match(r"(input|output|wire)\s+(.*)$", statement, re.S)
        if declaration:
            kind, names = declaration.groups()
            for name in [name.strip() for name in names.split(",") if name.strip()]:
                if kind == "input":
                    inputs.append(name)
                    if "eco_clock" in attributes:
                        clocks[name] = attributes["eco_clock"]
                elif kind == "output":
                    outputs.append(name)
                    wires.add(name)
                    moves[name] = attributes.get("eco_pins", "").split()
                    if not moves[name]:
                        raise SystemExit(f"eco_netlist: output {name} moves no pin")
                else:
                    wires.add(name)
            continue
        instance = re.match(r"(\w+)\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if instance is None:
            raise SystemExit(f"eco_netlist: cannot read '{statement[:60]}'")
        master, name, connections = instance.group(1), instance.group(2).strip(), instance.group(3)
        cells.append((name, master))
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            net = net.strip()
            if net not in inputs and net not in wires:
                raise SystemExit(f"eco_netlist: {name}/{pin} is on {net}, which is neither a port nor a wire")
            pins.append((name, pin, net))
        if "eco_register" in attributes:
            if attributes.get("eco_output") not in ("same", "inverted"):
                raise SystemExit(f"eco_netlist: {name} needs eco_output same or inverted")
            if attributes["eco_output"] == "same":
                raise SystemExit(f"eco_netlist: {name} holds the complement of {attributes['eco_register']} "
                                 "(eco_output same); its D must take the register's next value")
            registers.append((name, attributes["eco_register"], attributes["eco_output"]))
    driven = {net for cell, pin, net in pins if pin in ("Y", "QN")}
    for net in wires:
        if net not in driven:
            raise SystemExit(f"eco_netlist: {net} has no driver")
    return module.group(1), inputs, clocks, moves, cells, pins, registers


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    name, inputs, clocks, moves, cells, pins, registers = parse(sys.argv[1])
    print(f"# Written by scripts/eco_netlist.py from {sys.argv[1]}; not edited by hand.")
    print(f"set eco_module {name}")
    print("set eco_inputs [list " + " ".join(tcl(net) for net in inputs if net not in clocks) + "]")
    print("set eco_clocks [list " + " ".join(f"{tcl(net)} {domain}" for net, domain in clocks.items()) + "]")
    print("set eco_moves [list " + " ".join(f"{tcl(net)} {tcl(' '.join(targets))}" for net, targets in moves.items()) + "]")
    print("set eco_cells [list " + " ".join(f"{{{tcl(cell)} {master}}}" for cell, master in cells) + "]")
    print("set eco_pins [list " + " ".join(f"{{{tcl(cell)} {pin} {tcl(net)}}}" for cell, pin, net in pins) + "]")
    print("set eco_registers [list " + " ".join(f"{{{tcl(cell)} {tcl(register)} {output}}}" for cell, register, output in registers) + "]")


if __name__ == "__main__":
    main()
