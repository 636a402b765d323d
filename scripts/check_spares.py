#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

# DESIGN
DOMAINS = ("clk_adc", "clk_d2", "clk_d4", "hclk")
SCAN_CLOCK = "scan_clk"
# Roots as traced in the netlist: clk_adc and hclk start at the output of their root mux, the one cell that both
# their port and scan_clk reach through buffers and inverters. clk_d2 and clk_d4 start at the output of their
# divider gate, where the constraints define them, and that gate must hang on the clk_adc root through buffers
# alone. A leaf behind any other clock gate is gated.
MUXED_DOMAINS = ("clk_adc", "hclk")
DIVIDERS = {"clk_d2": "u_clock_reset.u_d2_gate.u_cell", "clk_d4": "u_clock_reset.u_d4_gate.u_cell"}
DIVIDER_SOURCE = "clk_adc"
COVERAGE_LIMIT = 15.0  # um, x plus y
PLACE_TOLERANCE = 0.005  # um, against the rounding of the group report

# CELL CLASSES
FLAVOR = r"\w*_ASAP7_75t_(?:R|L|SL)$"
BUFFER = re.compile(r"^(?:BUFx|HB\dxp|INVx|CKINVDCx)" + FLAVOR)
CLOCK_GATE = re.compile(r"^ICGx" + FLAVOR)
SCAN_FLOP = re.compile(r"^SDF[HL]x" + FLAVOR)
PHYSICAL = (
    ("taps and end caps", re.compile(r"^TAPCELL" + FLAVOR)),
    ("fill", re.compile(r"^FILLER" + FLAVOR)),
    ("decaps", re.compile(r"^DECAPx" + FLAVOR)),
)
MACRO_CLOCK_PINS = {"clk"}

# SPARE GROUPS
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(g\d{2,})_(\w+)$")
ROLES = {
    "inv0": "INVx", "inv1": "INVx",
    "nand0": "NAND2x", "nand1": "NAND2x",
    "nor0": "NOR2x", "nor1": "NOR2x",
    "aoi22": "AOI22x", "oai22": "OAI22x", "xor2": "XOR2x", "buf": "BUFx",
    "dff0": "SDFHx", "dff1": "SDFHx",
    "tie0": "TIELOx", "tie1": "TIELOx",
}
TIES = {"tie0": "low0", "tie1": "low1"}
TIE_OUTPUT = "L"


class InputError(Exception):
    pass


def fail_input(message):
    print(f"FAIL input: {message}")
    print("check_spares: input not read, no rule judged")
    sys.exit(2)


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}  # name -> [direction, use, x, y]


def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    master = None
    pin = None
    state = "outside"
    rects = []
    pending = []
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        keyword = words[0]

        if state == "outside":
            if keyword == "MACRO":
                master = Master(words[1])
                state = "macro"
            elif keyword == "PROPERTYDEFINITIONS":
                state = "properties"
            continue

        if state == "properties":
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                state = "outside"
            continue

        if state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
            continue

        if state == "port":
            if pending or keyword == "POLYGON":
                pending += words
                if ";" in pending:
                    values = [float(word) for word in pending[1:-1] if word != "MASK"]
                    rects.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                    pending = []
            elif keyword == "RECT":
                values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[1] == "MASK":
                    values = values[1:]
                if len(values) != 4:
                    raise InputError(f"{where}: unread RECT: {line.strip()}")
                rects.append(tuple(values))
            elif keyword == "END" and len(words) == 1:
                state = "pin"
            elif keyword not in ("LAYER", "CLASS", "VIA"):
                raise InputError(f"{where}: unread line in PORT: {line.strip()}")
            continue

        if state == "pin":
            if keyword == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif keyword == "USE":
                master.pins[pin][1] = words[1]
            elif keyword == "PORT":
                state = "port"
            elif keyword == "END" and words[1:2] == [pin]:
                if not rects:
                    raise InputError(f"{where}: pin {pin} of {master.name} has no shape")
                master.pins[pin][2] = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
                master.pins[pin][3] = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
                state = "macro"
            elif keyword not in ("SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY") and not keyword.startswith("ANTENNA"):
                raise InputError(f"{where}: unread line in PIN {pin}: {line.strip()}")
            continue

        # macro body
        if keyword == "CLASS":
            master.kind = words[1]
        elif keyword == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{where}: unread SIZE: {line.strip()}")
            master.size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            if float(words[1]) != 0 or float(words[2]) != 0:
                raise InputError(f"{where}: {master.name} has an origin other than 0 0")
        elif keyword == "PIN":
            pin = words[1]
            master.pins[pin] = [None, "SIGNAL", None, None]
            rects = []
            state = "pin"
        elif keyword == "OBS":
            state = "obs"
        elif keyword == "END" and words[1:2] == [master.name]:
            if master.kind is None or master.size is None:
                raise InputError(f"{where}: {master.name} has no CLASS or SIZE")
            for name, entry in master.pins.items():
                if entry[0] is None:
                    raise InputError(f"{where}: pin {name} of {master.name} has no DIRECTION")
            masters[master.name] = master
            state = "outside"
        elif keyword not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "DENSITY"):
            raise InputError(f"{where}: unread line in MACRO {master.name}: {line.strip()}")
    if state != "outside":
        raise InputError(f"{path}: ends inside a {state} block")


# DEF
class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.components = {}
        self.ports = {}  # name -> direction
        self.nets = {}  # name -> [(instance, pin)], a port as ("PIN", name)
        self.pin_net = {}  # (instance, pin) -> net


def statements(lines, section, where):
    # Yield each "- ..." statement of a section as a token list, with its first line number.
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != [section] or tokens:
                raise InputError(f"{where}:{number}: section {section} ends inside a statement or wrongly")
            return
        if not tokens:
            if words[0] != "-":
                raise InputError(f"{where}:{number}: unread line in {section}: {line.strip()}")
            start = number
        tokens += words
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    raise InputError(f"{where}: no END {section}")


def read_components(lines, layout, where, declared):
    for number, words in statements(lines, "COMPONENTS", where):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise InputError(f"{where}:{number}: unread placement of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise InputError(f"{where}:{number}: {name} is not placed")
        if name in layout.components:
            raise InputError(f"{where}:{number}: {name} appears twice")
        layout.components[name] = Component(name, master, place[0], place[1], place[2])
    if len(layout.components) != declared:
        raise InputError(f"{where}: {len(layout.components)} components read, {declared} declared")


def read_pins(lines, layout, where, declared):
    for number, words in statements(lines, "PINS", where):
        if "DIRECTION" not in words:
            raise InputError(f"{where}:{number}: pin {words[1]} has no DIRECTION")
        layout.ports[words[1]] = words[words.index("DIRECTION") + 1]
    if len(layout.ports) != declared:
        raise InputError(f"{where}: {len(layout.ports)} pins read, {declared} declared")


def read_nets(lines, layout, where, declared):
    # Only the connections ahead of the first "+" are read. Routing lines are skipped up to the ";" that
    # ends the statement, which saves most of the time on a routed layout.
    name = None
    connecting = False
    pending = []
    count = 0
    for number, line in lines:
        if name is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise InputError(f"{where}:{number}: unread line in NETS: {line.strip()}")
                break
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{where}:{number}: unread line in NETS: {line.strip()}")
            name = words[1]
            if name in layout.nets:
                raise InputError(f"{where}:{number}: net {name} appears twice")
            layout.nets[name] = []
            connecting = True
            words = words[2:]
        elif connecting:
            words = line.split()
        else:
            if line.rstrip().endswith(";"):
                name = None
                count += 1
            continue

        index = 0
        while connecting and index < len(words):
            word = words[index]
            if pending or word == "(":
                pending.append(word)
                if word == ")":
                    inner = [token for token in pending[1:-1] if token not in ("+", "SYNTHESIZED")]
                    if len(inner) != 2:
                        raise InputError(f"{where}:{number}: unread connection in net {name}: {' '.join(pending)}")
                    layout.nets[name].append((inner[0], inner[1]))
                    if inner[0] != "PIN":
                        if (inner[0], inner[1]) in layout.pin_net:
                            raise InputError(f"{where}:{number}: {inner[0]}/{inner[1]} is on two nets")
                        layout.pin_net[(inner[0], inner[1])] = name
                    pending = []
            elif word == "+":
                connecting = False
            elif word == ";":
                connecting = False
            else:
                raise InputError(f"{where}:{number}: unread word '{word}' in net {name}")
            index += 1
        if name is not None and not connecting and line.rstrip().endswith(";"):
            name = None
            count += 1
    else:
        raise InputError(f"{where}: no END NETS")
    if name is not None or pending:
        raise InputError(f"{where}: NETS ends inside net {name}")
    if count != declared:
        raise InputError(f"{where}: {count} nets read, {declared} declared")


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS",
                    "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
SINGLE_LINES = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
                "GCELLGRID"}


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    lines = enumerate(handle, 1)
    seen = set()
    ended = False
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "UNITS":
            layout.dbu = int(words[3])
        elif keyword == "DIEAREA":
            values = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            if len(values) != 4:
                raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
            layout.die = values
        elif keyword == "COMPONENTS":
            read_components(lines, layout, path, int(words[1]))
        elif keyword == "PINS":
            read_pins(lines, layout, path, int(words[1]))
        elif keyword == "NETS":
            read_nets(lines, layout, path, int(words[1]))
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            ended = True
            break
        elif keyword in SKIPPED_SECTIONS:
            for number, line in lines:
                if line.split()[:2] == ["END", keyword]:
                    break
            else:
                raise InputError(f"{path}: no END {keyword}")
        elif keyword not in SINGLE_LINES:
            raise InputError(f"{path}:{number}: unread line: {line.strip()[:80]}")
        seen.add(keyword)
    handle.close()
    for section in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise InputError(f"{path}: no {section} section")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    return layout


# GEOMETRY
def footprint(component, master):
    width, height = master.size
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return width, height


def pin_place(layout, masters, instance, pin):
    component = layout.components[instance]
    master = masters[component.master]
    width, height = master.size
    x, y = master.pins[pin][2], master.pins[pin][3]
    x0, y0 = component.x / layout.dbu, component.y / layout.dbu
    transform = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = transform[component.orient]
    return x0 + dx, y0 + dy


def box_distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


class PointIndex:
    # Points in square buckets. A query walks rings of buckets outwards and stops once the next ring
    # cannot hold a nearer point in x plus y.
    def __init__(self, points, bucket=5.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // bucket), int(point[1] // bucket))].append(point)
        keys = list(self.cells)
        self.span = max(max(abs(key[0]) for key in keys), max(abs(key[1]) for key in keys)) + 1 if keys else 0

    def nearest(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        best = None
        for ring in range(0, 2 * self.span + 2):
            for i in range(column - ring, column + ring + 1):
                for j in (range(row - ring, row + ring + 1) if i in (column - ring, column + ring)
                          else (row - ring, row + ring)):
                    for point in self.cells.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
            if best is not None and best[0] <= ring * self.bucket:
                break
        return best


# NETLIST
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        unknown = sorted({component.master for component in layout.components.values()} - set(masters))
        if unknown:
            raise InputError(f"no LEF macro for {len(unknown)} masters: {' '.join(unknown[:5])}")
        for net, pins in layout.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"net {net} names port {pin}, which PINS does not hold")
                    continue
                if instance not in layout.components:
                    raise InputError(f"net {net} names instance {instance}, which COMPONENTS does not hold")
                if pin not in masters[layout.components[instance].master].pins:
                    raise InputError(f"net {net} names pin {pin} of {instance}, which its LEF macro lacks")

    def master(self, instance):
        return self.masters[self.layout.components[instance].master]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports[pin], "INOUT")
        return self.master(instance).pins[pin][0]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets[net]
                if self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets[net]
                if self.direction(instance, pin) == "INPUT"]

    def output_net(self, instance):
        outputs = [pin for pin, entry in self.master(instance).pins.items() if entry[0] == "OUTPUT"]
        if len(outputs) != 1:
            raise InputError(f"{instance} has {len(outputs)} outputs where one was expected")
        return self.layout.pin_net.get((instance, outputs[0]))

    def port_net(self, port):
        for net, pins in self.layout.nets.items():
            if ("PIN", port) in pins:
                return net
        raise InputError(f"no net on port {port}")

    def clock_sink(self, instance, pin):
        master = self.master(instance)
        if master.kind == "BLOCK":
            return pin in MACRO_CLOCK_PINS
        entry = master.pins[pin]
        return entry[0] == "INPUT" and entry[1] == "CLOCK" and not CLOCK_GATE.match(master.name)

    def clock_pin(self, instance):
        pins = [pin for pin, entry in self.master(instance).pins.items() if entry[0] == "INPUT" and entry[1] == "CLOCK"]
        return pins[0] if len(pins) == 1 else None


# CLOCK TREE
def buffered_loads(netlist, net):
    # Nets reached through buffers and inverters alone, and the other cell inputs on them.
    nets, loads = [], []
    queue = [net]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.append(net)
        for instance, pin in netlist.loads(net):
            if instance != "PIN" and BUFFER.match(netlist.layout.components[instance].master):
                after = netlist.output_net(instance)
                if after is not None:
                    queue.append(after)
            else:
                loads.append((instance, pin))
    return nets, loads


class Tree:
    def __init__(self, domain, root_net, root_pin):
        self.domain = domain
        self.root_net = root_net
        self.root_pin = root_pin
        self.nets = set()
        self.sinks = defaultdict(list)  # leaf net -> clock pins
        self.gated = set()  # nets behind a gate other than the dividers
        self.gates = []
        self.dividers = {}  # divider instance -> net of its clock pin
        self.other = []  # data pins on the tree


def trace_domain(netlist, domain, root_net, root_pin):
    tree = Tree(domain, root_net, root_pin)
    stops = set(DIVIDERS.values())
    queue = [(root_net, False)]
    while queue:
        net, gated = queue.pop()
        if net in tree.nets:
            continue
        tree.nets.add(net)
        if gated:
            tree.gated.add(net)
        for instance, pin in netlist.loads(net):
            if instance == "PIN":
                tree.other.append((instance, pin))
                continue
            master = netlist.layout.components[instance].master
            if BUFFER.match(master):
                after = netlist.output_net(instance)
                if after is not None:
                    queue.append((after, gated))
            elif CLOCK_GATE.match(master) and pin == netlist.clock_pin(instance):
                if instance in stops:
                    tree.dividers[instance] = net
                    continue
                tree.gates.append(instance)
                after = netlist.output_net(instance)
                if after is not None:
                    queue.append((after, True))
            elif netlist.clock_sink(instance, pin):
                tree.sinks[net].append((instance, pin))
            else:
                tree.other.append((instance, pin))
    return tree


def find_trees(netlist):
    notes = []
    clock_nets = set()

    # ROOT MUXES
    scan_nets, scan_loads = buffered_loads(netlist, netlist.port_net(SCAN_CLOCK))
    clock_nets.update(scan_nets)
    scan_cells = {instance for instance, _ in scan_loads}
    roots = {}
    for domain in MUXED_DOMAINS:
        nets, loads = buffered_loads(netlist, netlist.port_net(domain))
        clock_nets.update(nets)
        muxes = sorted({instance for instance, _ in loads if instance in scan_cells})
        if len(muxes) != 1:
            raise InputError(f"{domain} and {SCAN_CLOCK} meet in {len(muxes)} cells, not in one root mux")
        ahead = [f"{instance}/{pin}" for instance, pin in loads if instance != muxes[0]]
        if ahead:
            notes.append(f"{domain} reaches other pins ahead of its root mux ({len(ahead)}, such as {ahead[0]})")
        root_net = netlist.output_net(muxes[0])
        if root_net is None:
            raise InputError(f"root mux {muxes[0]} of {domain} drives no net")
        output = [pin for pin, entry in netlist.master(muxes[0]).pins.items() if entry[0] == "OUTPUT"][0]
        roots[domain] = (root_net, f"{muxes[0]}/{output}")
    stray = sorted({instance for instance, _ in scan_loads} - {roots[domain][1].split("/")[0] for domain in MUXED_DOMAINS})
    if stray:
        notes.append(f"{SCAN_CLOCK} reaches cells besides the root muxes ({len(stray)}, such as {stray[0]})")

    # DOMAIN TREES
    trees = {}
    for domain in MUXED_DOMAINS:
        trees[domain] = trace_domain(netlist, domain, *roots[domain])
    for domain, gate in DIVIDERS.items():
        if gate not in trees[DIVIDER_SOURCE].dividers:
            raise InputError(f"divider {gate} of {domain} is not reached from the {DIVIDER_SOURCE} root through buffers")
        output = [pin for pin, entry in netlist.master(gate).pins.items() if entry[0] == "OUTPUT"][0]
        root_net = netlist.output_net(gate)
        if root_net is None:
            raise InputError(f"divider {gate} drives no net")
        trees[domain] = trace_domain(netlist, domain, root_net, f"{gate}/{output}")
    for tree in trees.values():
        clock_nets.update(tree.nets)
        if tree.other:
            instance, pin = tree.other[0]
            notes.append(f"{tree.domain} reaches data pins on its tree ({len(tree.other)}, such as {instance}/{pin})")
    return trees, clock_nets, notes


def leaf_pins(netlist, tree):
    # Every pin of each ungated leaf net, with its place.
    points = []
    for net in tree.sinks:
        if net in tree.gated:
            continue
        for instance, pin in netlist.layout.nets[net]:
            if instance != "PIN":
                x, y = pin_place(netlist.layout, netlist.masters, instance, pin)
                points.append((x, y, net))
    return points


# REPORTS OF THE LAYOUT STAGE
def read_groups(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    number_pattern = r"(-?\d+(?:\.\d+)?)"
    pattern = re.compile(rf"^group (spare_g\d{{2,}}) lattice {number_pattern} {number_pattern} placed "
                         rf"{number_pattern} {number_pattern}$")
    groups = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise InputError(f"{path}:{number}: unread line: {line.strip()}")
        name = match.group(1)[len(SPARE_PREFIX):]
        if name in groups:
            raise InputError(f"{path}:{number}: group {match.group(1)} listed twice")
        groups[name] = tuple(float(value) for value in match.groups()[1:])
    if not groups:
        raise InputError(f"{path}: no group listed")
    return groups


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    pattern = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+ \d+(?: \+ \S+ \d+)*)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unread line: {line.strip()}")
        length = int(match.group(2))
        segments = sum(int(count) for count in re.findall(r"(\d+)(?: \+|$)", match.group(3)))
        if segments != length:
            raise InputError(f"{path}:{number}: segments add to {segments}, not {length}")
        names = [match.group(5), match.group(6)]
        if match.group(4) != "-":
            names += match.group(4).split(",")
        chains.append((int(match.group(1)), length, names))
    if not chains:
        raise InputError(f"{path}: no chain listed")
    return chains


# REPORTS OF THE ECO STAGE
def report_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.strip() and not line.startswith("#"):
            yield number, line.strip()


def read_binding(path):
    pattern = re.compile(r"^cell (\S+) (\S+) (\S+) (\S+)$")
    binding = {}
    cells = set()
    for number, line in report_lines(path):
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unread line: {line}")
        cell, master, spare, group = match.groups()
        if spare in binding or cell in cells:
            raise InputError(f"{path}:{number}: {spare if spare in binding else cell} listed twice")
        binding[spare] = (cell, master, group)
        cells.add(cell)
    if not binding:
        raise InputError(f"{path}: no cell listed")
    return binding


def read_registers(path):
    pattern = re.compile(r"^register (\S+) (\S+) (same|inverted) (\S+)$")
    registers = {}
    for number, line in report_lines(path):
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unread line: {line}")
        register, spare, output, domain = match.groups()
        if domain not in DOMAINS:
            raise InputError(f"{path}:{number}: unknown domain {domain}")
        if spare in registers:
            raise InputError(f"{path}:{number}: {spare} listed twice")
        registers[spare] = (register, output, domain)
    return registers


def read_base_map(path):
    # Instance, cell and place of every spare in the sections Spares and Used spares of an earlier map.
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    spares = {}
    section = None
    for number, line in enumerate(lines, 1):
        following = lines[number] if number < len(lines) else ""
        if line and following and set(following) == {"-"} and len(following) == len(line):
            section = line if line in ("Spares", "Used spares") else None
            continue
        words = line.split()
        if section is None or not line.startswith("  ") or words[:1] in ([], ["instance"]):
            continue
        if len(words) < 5 or not SPARE_NAME.match(words[0]) or words[0] in spares:
            raise InputError(f"{path}:{number}: unread line in {section}: {line.strip()}")
        try:
            spares[words[0]] = (words[1], float(words[3]), float(words[4]))
        except ValueError:
            raise InputError(f"{path}:{number}: unread place: {line.strip()}")
    if not spares:
        raise InputError(f"{path}: no spare listed")
    return spares


# RULES
failed = []


def result(rule, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failed.append(rule)


def examples(items, count=3):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def classify(layout, masters):
    spares, physical, function, macros = {}, {label: 0 for label, _ in PHYSICAL}, [], []
    for name, component in layout.components.items():
        master = masters[component.master]
        if name.startswith(SPARE_PREFIX):
            spares[name] = component
        elif master.kind == "BLOCK":
            macros.append(name)
        else:
            for label, pattern in PHYSICAL:
                if pattern.match(component.master):
                    physical[label] += 1
                    break
            else:
                function.append(name)
    return spares, physical, function, macros


def group_boxes(layout, masters, members):
    boxes = {}
    for group, roles in members.items():
        corners = []
        for component in roles.values():
            width, height = footprint(component, masters[component.master])
            x, y = component.x / layout.dbu, component.y / layout.dbu
            corners.append((x, y, x + width, y + height))
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))
    return boxes


def centre(layout, masters, name):
    component = layout.components[name]
    width, height = footprint(component, masters[component.master])
    return component.x / layout.dbu + width / 2, component.y / layout.dbu + height / 2


def check(arguments, layout, masters, netlist):
    groups = read_groups(arguments.groups)
    chains = read_chains(arguments.scan_chains)
    spares, physical, function, macros = classify(layout, masters)
    binding, registers, base = {}, {}, {}
    if arguments.binding:
        binding = read_binding(arguments.binding)
        registers = read_registers(arguments.registers)
        base = read_base_map(arguments.base_map)
    used = {name for name in binding if name in spares}
    kind = "unused spare" if binding else "spare"

    print(f"layout {arguments.layout}: {len(layout.components)} components, {len(layout.nets)} nets")
    print(f"counted: {len(function)} function cells, {len(macros)} macros, {len(spares)} spares, "
          + ", ".join(f"{count} {label}" for label, count in physical.items()))
    print(f"listed: {len(groups)} groups in {arguments.groups}, {len(chains)} scan chains in {arguments.scan_chains}")
    if binding:
        print(f"bound: {len(binding)} spares in {arguments.binding}, {len(registers)} registers in "
              f"{arguments.registers}, {len(base)} spares in {arguments.base_map}")

    # GROUPS
    members = defaultdict(dict)
    outside = []
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES or match.group(1) not in groups:
            outside.append(name)
            continue
        members[match.group(1)][match.group(2)] = component
    problems = []
    for group in groups:
        roles = members.get(group, {})
        if not roles:
            problems.append(f"{SPARE_PREFIX}{group} missing")
            continue
        missing = [role for role in ROLES if role not in roles]
        if missing:
            problems.append(f"{SPARE_PREFIX}{group} lacks {' '.join(missing)}")
        for role, component in roles.items():
            if not re.match(rf"^{ROLES[role]}" + FLAVOR, component.master):
                problems.append(f"{component.name} is {component.master}")
    problems += [f"{name} outside a listed group" for name in outside]
    complete = sum(1 for group in groups if len(members.get(group, {})) == len(ROLES))

    # A group whose lower-left corner is not where the layout stage placed it was moved by a later stage.
    boxes = group_boxes(layout, masters, members)
    for group, box in boxes.items():
        listed = groups[group][2:]
        if abs(box[0] - listed[0]) + abs(box[1] - listed[1]) > PLACE_TOLERANCE:
            problems.append(f"{SPARE_PREFIX}{group} at ({box[0]:.3f}, {box[1]:.3f}), listed at "
                            f"({listed[0]:.3f}, {listed[1]:.3f})")
    extents = sorted(box[2] - box[0] + box[3] - box[1] for box in boxes.values())
    if extents:
        print(f"group extent, width plus height: {extents[0]:.2f} to {extents[-1]:.2f} um")
    result("spare_groups", not problems and len(spares) > 0,
           f"{len(groups)} groups listed, {complete} complete, {len(spares)} spares, {len(outside)} outside a group"
           + (f": {examples(problems)}" if problems else ""))

    # PLACES AGAINST THE BASE MAP
    if binding:
        moved = []
        for name, component in sorted(spares.items()):
            x, y = component.x / layout.dbu, component.y / layout.dbu
            entry = base.get(name)
            if entry is None:
                moved.append(f"{name} not in the base map")
            elif entry[0] != component.master:
                moved.append(f"{name} is {component.master}, was {entry[0]}")
            elif abs(x - entry[1]) + abs(y - entry[2]) > PLACE_TOLERANCE:
                moved.append(f"{name} at ({x:.3f}, {y:.3f}), was at ({entry[1]:.3f}, {entry[2]:.3f})")
        moved += [f"{name} missing" for name in sorted(set(base) - set(spares))]
        result("spare_places", not moved,
               f"{len(spares)} spares, {len(base)} in the base map, {len(moved)} moved, changed or missing"
               + (f": {examples(moved)}" if moved else ""))

    # TIES AND LOADS
    ties_wrong, loaded = [], []
    inputs_judged = outputs_judged = 0
    for group, roles in members.items():
        tie_nets = {}
        for role, suffix in TIES.items():
            net = f"{SPARE_PREFIX}{group}_{suffix}"
            tie = roles.get(role)
            if net not in layout.nets:
                # An ECO can leave a tie net without loads, and the router may then drop it.
                if not binding:
                    ties_wrong.append(f"no net {net}")
                continue
            if tie is None or netlist.drivers(net) != [(tie.name, TIE_OUTPUT)]:
                ties_wrong.append(f"{net} driven by {examples(f'{i}/{p}' for i, p in netlist.drivers(net)) or 'nothing'}")
                continue
            strangers = [f"{i}/{p}" for i, p in layout.nets[net]
                         if i == "PIN" or not (i.startswith(f"{SPARE_PREFIX}{group}_") and i in spares)]
            if strangers:
                ties_wrong.append(f"{net} reaches {examples(strangers)}")
            tie_nets[net] = tie.name
        for role, component in roles.items():
            if component.name in used:
                continue
            for pin, entry in masters[component.master].pins.items():
                if entry[1] in ("POWER", "GROUND"):
                    continue
                net = layout.pin_net.get((component.name, pin))
                if entry[0] == "INPUT":
                    inputs_judged += 1
                    if net is None:
                        ties_wrong.append(f"{component.name}/{pin} open")
                    elif net not in tie_nets:
                        ties_wrong.append(f"{component.name}/{pin} on {net}")
                elif role not in TIES:
                    outputs_judged += 1
                    if net is not None and len(layout.nets[net]) > 1:
                        loaded.append(f"{component.name}/{pin} drives {net}")
    result("spare_ties", not ties_wrong and inputs_judged > 0,
           f"{inputs_judged} {kind} inputs, {len(ties_wrong)} off their own group's tie nets"
           + (f": {examples(ties_wrong)}" if ties_wrong else ""))
    result("spare_loads", not loaded and outputs_judged > 0,
           f"{outputs_judged} {kind} outputs, {len(loaded)} with a load"
           + (f": {examples(loaded)}" if loaded else ""))

    # SCAN CHAINS AND CLOCK NETS
    chained = sorted({name for _, _, names in chains for name in names if name.startswith(SPARE_PREFIX)})
    stitched = sum(length for _, length, _ in chains)
    scan_flops = sum(1 for name in function if SCAN_FLOP.match(layout.components[name].master))
    result("spare_scan", not chained and stitched == scan_flops,
           f"{len(chains)} chains of {stitched} flops, {scan_flops} scan flops outside the spares"
           + (f", spares named: {examples(chained)}" if chained else ""))

    # A pin that the trace cannot follow would hide the clock nets and leaves beyond it.
    trees, clock_nets, notes = find_trees(netlist)
    result("clock_trace", not notes,
           f"{len(DOMAINS)} roots, {sum(len(tree.sinks) for tree in trees.values())} leaf nets, "
           f"{len(notes)} stops at pins other than buffers, gates and clock pins"
           + (f": {'; '.join(notes)}" if notes else ""))
    on_clock = sorted(f"{instance}/{pin} on {net}" for net in clock_nets for instance, pin in layout.nets[net]
                      if instance in spares and instance not in used)
    result("spare_clock", not on_clock and len(clock_nets) > 0,
           f"{len(clock_nets)} clock nets, {len(on_clock)} {kind} pins on them"
           + (f": {examples(on_clock)}" if on_clock else ""))

    if binding:
        problems = check_binding(layout, masters, netlist, spares, binding, registers, trees, clock_nets)
        flops = sum(1 for name in used if SCAN_FLOP.match(spares[name].master))
        result("spare_binding", not problems,
               f"{len(binding)} spares bound, {flops} of them flops, {len(registers)} registers, "
               f"{len(problems)} fault{'' if len(problems) == 1 else 's'}"
               + (f": {examples(problems)}" if problems else ""))
        for problem in problems[:20]:
            print(f"    {problem}")

    # COVERAGE
    # With a binding, a group counts while it keeps one unused cell, and the reach of each cell type is reported
    # beside the rule (floorplan notes, section Spare check on a layout with used spares).
    serving = boxes
    if binding:
        serving = {group: box for group, box in boxes.items()
                   if any(role not in TIES and component.name not in used
                          for role, component in members[group].items())}
    distances = []
    for name in function if serving else ():
        x, y = centre(layout, masters, name)
        distance, group = min((box_distance(box, x, y), group) for group, box in serving.items())
        distances.append((distance, x, y, name, SPARE_PREFIX + group))
    if distances:
        distances.sort(reverse=True)
        beyond = sum(1 for entry in distances if entry[0] > COVERAGE_LIMIT)
        result("spare_coverage", beyond == 0,
               f"{len(function)} function cells, {beyond} farther than {COVERAGE_LIMIT:g} um from a group, worst "
               f"{distances[0][0]:.2f} um ({distances[0][3]} to {distances[0][4]})")
        for distance, x, y, name, group in worst_places(distances) if beyond else ():
            print(f"    {distance:6.2f} um: {name} at ({x:.2f}, {y:.2f}), nearest group {group}")
    else:
        result("spare_coverage", False, f"{len(function)} function cells, {len(serving)} groups placed")
    reach = type_reach(members, used, serving, distances) if binding and distances else []
    for family, count, beyond, worst in reach:
        print(f"reach {family}: {count} groups with an unused cell, {beyond} function cells farther than "
              f"{COVERAGE_LIMIT:g} um, worst {worst:.2f} um")

    # UNGATED LEAVES
    # The distance serves a new flop, so a group whose flops are all used is listed in the map but not judged.
    judged = list(boxes)
    label = "groups"
    if binding:
        judged = [group for group in boxes if any(SCAN_FLOP.match(component.master) and component.name not in used
                                                 for component in members[group].values())]
        label = "groups with an unused flop"
    nearest = {}
    for domain in DOMAINS:
        points = leaf_pins(netlist, trees[domain])
        for group, box in boxes.items():
            nearest[(group, domain)] = min(((box_distance(box, x, y), net) for x, y, net in points),
                                           default=(math.inf, None))
        if not judged or not points:
            result(f"spare_leaf {domain}", False, f"{len(judged)} {label} placed, {len(points)} ungated leaf pins")
            continue
        limit = arguments.leaf_distance[domain]
        far = [group for group in judged if nearest[(group, domain)][0] > limit]
        distance, group = max((nearest[(group, domain)][0], group) for group in judged)
        result(f"spare_leaf {domain}", not far,
               f"{len(judged)} {label}, {len(far)} farther than {limit:g} um from an ungated leaf, "
               f"worst {distance:.2f} um at {SPARE_PREFIX}{group} ({nearest[(group, domain)][1]})")

    write_map(arguments, layout, masters, trees, groups, members, boxes, nearest, binding, registers, reach)


def check_binding(layout, masters, netlist, spares, binding, registers, trees, clock_nets):
    problems = []
    tie_nets = set()
    for name in spares:
        match = SPARE_NAME.match(name)
        if match and match.group(2) in TIES and layout.pin_net.get((name, TIE_OUTPUT)):
            tie_nets.add(layout.pin_net[(name, TIE_OUTPUT)])

    # BOUND SPARES
    for name, (cell, master, group) in binding.items():
        match = SPARE_NAME.match(name)
        if name not in spares or not match or match.group(2) not in ROLES:
            problems.append(f"{name} (for {cell}) is not a spare of the layout")
            continue
        component = spares[name]
        role = match.group(2)
        if SPARE_PREFIX + match.group(1) != group:
            problems.append(f"{name} is in {SPARE_PREFIX}{match.group(1)}, the binding says {group}")
        if component.master != master:
            problems.append(f"{name} is {component.master}, the binding says {master}")
        if role in TIES:
            problems.append(f"{name} (for {cell}) is a tie cell")
            continue
        flop = SCAN_FLOP.match(component.master) is not None
        register = registers.get(name)
        if flop and register is None:
            problems.append(f"{name} (for {cell}) is a flop that the register map does not name")
        elif register and not flop:
            problems.append(f"{name} (for {cell}) is no flop, the register map names it for {register[0]}")
        own_ties = {f"{SPARE_PREFIX}{match.group(1)}_{suffix}" for suffix in TIES.values()}
        clock = netlist.clock_pin(name) if flop else None
        tied = []
        for pin, entry in masters[component.master].pins.items():
            if entry[1] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))

            # A used flop stays out of the chains with its scan enable and scan input tied low.
            if flop and pin in ("SE", "SI"):
                if net not in own_ties:
                    problems.append(f"{name}/{pin} on {net or 'no net'}, not on a tie net of its group")
                continue
            if entry[0] == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} open")
                elif net in tie_nets:
                    tied.append(pin)
                elif not netlist.drivers(net):
                    problems.append(f"{name}/{pin} on {net}, which has no driver")
                elif pin == clock and register:
                    tree = trees[register[2]]
                    if net not in tree.sinks:
                        problems.append(f"{name}/{pin} on {net}, not a leaf net of {register[2]}")
                    elif net in tree.gated:
                        problems.append(f"{name}/{pin} on {net}, a gated leaf of {register[2]}")
                elif net in clock_nets:
                    problems.append(f"{name}/{pin} on clock net {net}")
                continue
            loads = netlist.loads(net) if net is not None else []
            if not loads:
                problems.append(f"{name}/{pin} (for {cell}) drives no load")
            elif net in clock_nets:
                problems.append(f"{name}/{pin} drives clock net {net}")
            scan_inputs = [f"{instance}/{load}" for instance, load in loads if instance != "PIN" and load == "SI"
                           and SCAN_FLOP.match(layout.components[instance].master)]
            if scan_inputs:
                problems.append(f"{name}/{pin} drives the scan input {examples(scan_inputs)}")
        if tied:
            problems.append(f"{name} (for {cell}) still tied at {' '.join(tied)}")
    for name, (register, _, _) in registers.items():
        if name not in binding:
            problems.append(f"register {register} on {name}, which the binding does not name")

    # CONNECTED SPARES OUTSIDE THE BINDING
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if name in binding or not match or match.group(2) in TIES:
            continue
        own_ties = {f"{SPARE_PREFIX}{match.group(1)}_{suffix}" for suffix in TIES.values()}
        connected = []
        for pin, entry in masters[component.master].pins.items():
            net = layout.pin_net.get((name, pin))
            if entry[1] in ("POWER", "GROUND") or net is None:
                continue
            if (entry[0] == "INPUT" and net not in own_ties) or (entry[0] != "INPUT" and len(layout.nets[net]) > 1):
                connected.append(f"{pin} on {net}")
        if connected:
            problems.append(f"{name} connected ({', '.join(connected)}) but not in the binding")
    return problems


def type_reach(members, used, serving, distances):
    # Per cell type: the groups that keep an unused cell of it, and the function cells beyond the coverage
    # limit from all of them. Only cells whose nearest serving group lacks the type are measured again.
    reach = []
    for family in dict.fromkeys(prefix for role, prefix in ROLES.items() if role not in TIES):
        keeping = {group: box for group, box in serving.items()
                   if any(re.match(rf"^{family}" + FLAVOR, component.master) and component.name not in used
                          for component in members[group].values())}
        values = []
        for distance, x, y, name, group in distances:
            if group[len(SPARE_PREFIX):] not in keeping:
                distance = min((box_distance(box, x, y) for box in keeping.values()), default=math.inf)
            values.append(distance)
        reach.append((family, len(keeping), sum(1 for value in values if value > COVERAGE_LIMIT), max(values)))
    return reach


def write_map(arguments, layout, masters, trees, groups, members, boxes, nearest, binding=None, registers=None,
              reach=()):
    binding = binding or {}
    sources = arguments.layout.split('/')[-1]
    if binding:
        sources += f" and {arguments.binding.split('/')[-1]}"
    lines = ["Spare map", "=========", ""]
    lines += [f"Written by scripts/check_spares.py from {sources}, not edited by hand. "
              "Places are lower-left corners in um. A distance is x plus y in um, from the group's bounding box "
              "to the nearest pin of the net.", ""]
    if binding:
        lines += ["Used spares are bound to a cell of a metal-only change. Spares lists the unused ones, which "
                  "the next change can take.", ""]
    lines += ["Clock roots", "-----------", "", "::", ""]
    lines.append(f"  {'domain':8} {'root pin':36} {'root net':24} {'ungated leaves':>14} {'gated leaves':>12}")
    for domain in DOMAINS:
        tree = trees[domain]
        ungated = sum(1 for net in tree.sinks if net not in tree.gated)
        lines.append(f"  {domain:8} {tree.root_pin:36} {tree.root_net:24} {ungated:14d} {len(tree.sinks) - ungated:12d}")
    lines += ["", "Groups", "------", "", "Each domain's column gives the nearest ungated leaf net and its distance.", "",
              "::", ""]
    lines.append(f"  {'group':12} {'lattice':>16} {'placed':>16}  " + "  ".join(f"{domain:40}" for domain in DOMAINS))
    for group in groups:
        if group not in boxes:
            lines.append(f"  {SPARE_PREFIX}{group:6} missing")
            continue
        lattice = f"{groups[group][0]:.2f} {groups[group][1]:.2f}"
        placed = f"{boxes[group][0]:.3f} {boxes[group][1]:.3f}"
        cells = []
        for domain in DOMAINS:
            distance, net = nearest[(group, domain)]
            cells.append(f"{(net or '-') + f' {distance:.2f}':40}")
        lines.append(f"  {SPARE_PREFIX + group:12} {lattice:>16} {placed:>16}  " + "  ".join(cells).rstrip())
    if binding:
        lines += ["", "Used spares", "-----------", "",
                  "A flop's register column gives the RTL register, whether QN is that register's value (same) or "
                  "its complement (inverted), and the clock domain.", "", "::", ""]
        lines.append(f"  {'instance':24} {'cell':24} {'group':12} {'x':>9} {'y':>9}  {'ECO cell':32} register")
        for group in groups:
            for role in ROLES:
                component = members.get(group, {}).get(role)
                if component is not None and component.name in binding:
                    register = " ".join((registers or {}).get(component.name, ("-",)))
                    lines.append(f"  {component.name:24} {component.master:24} {SPARE_PREFIX + group:12} "
                                 f"{component.x / layout.dbu:9.3f} {component.y / layout.dbu:9.3f}  "
                                 f"{binding[component.name][0]:32} {register}")
        lines += ["", "Reach by type", "-------------", "",
                  f"Function cells farther than {COVERAGE_LIMIT:g} um from every group that keeps an unused cell "
                  "of the type. This is measured, not judged, since a metal-only change cannot add spares.", "",
                  "::", ""]
        lines.append(f"  {'type':8} {'groups':>6} {'cells beyond':>12} {'worst um':>9}")
        for family, count, beyond, worst in reach:
            lines.append(f"  {family:8} {count:6d} {beyond:12d} {worst:9.2f}")
    lines += ["", "Spares", "------", "", "::", ""]
    lines.append(f"  {'instance':24} {'cell':24} {'group':12} {'x':>9} {'y':>9}")
    for group in groups:
        for role in ROLES:
            component = members.get(group, {}).get(role)
            if component is not None and component.name not in binding:
                lines.append(f"  {component.name:24} {component.master:24} {SPARE_PREFIX + group:12} "
                             f"{component.x / layout.dbu:9.3f} {component.y / layout.dbu:9.3f}")
    try:
        with open(arguments.map, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        result("spare_map", False, f"{arguments.map}: {error.strerror}")
        return
    print(f"spare map: {arguments.map}")


def worst_places(entries, count=3, apart=10.0):
    # The worst entries (distance, x, y, ...) of a list sorted worst first, each from a different place.
    places = []
    for entry in entries:
        if all(abs(entry[1] - place[1]) + abs(entry[2] - place[2]) > apart for place in places):
            places.append(entry)
            if len(places) == count:
                break
    return places


# SURVEY
def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def survey(arguments, layout, masters, netlist):
    spares, physical, function, macros = classify(layout, masters)
    print(f"layout {arguments.layout}: {len(layout.components)} components, {len(layout.nets)} nets")
    print(f"counted: {len(function)} function cells, {len(macros)} macros, {len(spares)} spares, "
          + ", ".join(f"{count} {label}" for label, count in physical.items()))
    trees, clock_nets, notes = find_trees(netlist)
    for note in notes:
        print(f"FAIL clock_trace: {note}")
    places = [centre(layout, masters, name) + (name,) for name in function]
    print(f"\nnearest ungated leaf pin from every function cell's centre, x plus y in um, {len(places)} cells")
    print(f"{'domain':8} {'root pin':34} {'ungated':>8} {'sinks':>6} {'gated':>6} {'sinks':>6} {'gates':>5} "
          f"{'median':>7} {'p95':>7} {'p99':>7} {'max':>7}  worst places")
    ok = not notes
    for domain in DOMAINS:
        tree = trees[domain]
        ungated = [net for net in tree.sinks if net not in tree.gated]
        gated = [net for net in tree.sinks if net in tree.gated]
        index = PointIndex(leaf_pins(netlist, tree))
        if not ungated:
            print(f"{domain:8} no ungated leaf")
            ok = False
            continue
        distances = []
        for x, y, name in places:
            distance, point = index.nearest(x, y)
            distances.append((distance, x, y, name, point[2]))
        distances.sort(reverse=True)
        spots = worst_places(distances)
        values = [entry[0] for entry in distances]
        print(f"{domain:8} {tree.root_pin:34} {len(ungated):8d} {sum(len(tree.sinks[n]) for n in ungated):6d} "
              f"{len(gated):6d} {sum(len(tree.sinks[n]) for n in gated):6d} {len(tree.gates):5d} "
              f"{percentile(values, 0.5):7.2f} {percentile(values, 0.95):7.2f} {percentile(values, 0.99):7.2f} "
              f"{values[0]:7.2f}  " + "; ".join(f"{d:.1f} at ({x:.1f}, {y:.1f})" for d, x, y, _, _ in spots))
        for distance, x, y, name, net in spots:
            print(f"    {distance:6.2f} um: {name} at ({x:.2f}, {y:.2f}), nearest leaf {net}")
    for domain in DOMAINS:
        print(f"root {domain}: net {trees[domain].root_net}, driven by {trees[domain].root_pin}")
    return ok


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout and write the spare map.")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell and macro LEF files")
    parser.add_argument("--groups", help="spare group report of the layout stage")
    parser.add_argument("--scan-chains", help="scan chain report of the layout stage")
    parser.add_argument("--leaf-distance", nargs="+", metavar="DOMAIN=UM",
                        help="largest distance from a group to an ungated leaf of each domain (um)")
    parser.add_argument("--map", help="spare map to write")
    parser.add_argument("--binding", help="spare binding of a metal-only change (every used spare)")
    parser.add_argument("--registers", help="register map of the change (the used spare flops)")
    parser.add_argument("--base-map", help="spare map of the layout that the change starts from")
    parser.add_argument("--survey", action="store_true",
                        help="only measure each function cell's distance to the ungated leaves (no spares needed)")
    arguments = parser.parse_args()
    if not arguments.survey:
        missing = [option for option in ("groups", "scan_chains", "leaf_distance", "map")
                   if getattr(arguments, option) is None]
        if missing:
            parser.error("missing " + ", ".join("--" + option.replace("_", "-") for option in missing))
        given = [option for option in ("binding", "registers", "base_map") if getattr(arguments, option) is not None]
        if given and len(given) < 3:
            parser.error("--binding, --registers and --base-map go together")
        limits = {}
        for item in arguments.leaf_distance:
            domain, _, value = item.partition("=")
            try:
                limits[domain] = float(value)
            except ValueError:
                parser.error(f"--leaf-distance {item}: not DOMAIN=UM")
            if domain not in DOMAINS or not limits[domain] > 0:
                parser.error(f"--leaf-distance {item}: unknown domain or a distance that is not positive")
        if sorted(limits) != sorted(DOMAINS):
            parser.error("--leaf-distance needs a distance for each of " + ", ".join(DOMAINS))
        arguments.leaf_distance = limits

    try:
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        layout = read_def(arguments.layout)
        netlist = Netlist(layout, masters)
        if arguments.survey:
            sys.exit(0 if survey(arguments, layout, masters, netlist) else 1)
        check(arguments, layout, masters, netlist)
    except InputError as error:
        fail_input(str(error))
    print(f"check_spares: {len(failed)} failed" + (f" ({' '.join(failed)})" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
