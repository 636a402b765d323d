import gzip
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def plain(name):
    """A name without the escape and its closing blank."""
    return name[1:] if name.startswith("\\") else name


def net_text(net):
    """A connection as it can be written again: an escaped name keeps a blank before what follows."""
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def register_name(instance):
    """The RTL register of a synthesized instance: the name up to the synthesis suffix."""
    return plain(instance).split("$", 1)[0]


# LIBERTY
def read_cells(paths):
    """Every cell of the libraries, as flop, latch or other. A clock gate's state table is other."""
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if len(parts) < 3:
            raise NetlistError(f"{path}: no cell found")
        for name, body in zip(parts[1::2], parts[2::2]):
            if re.search(r"^\s*ff\s*\(", body, re.M):
                kinds[name] = "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kinds[name] = "latch"
            else:
                kinds[name] = "other"
    return kinds


# VERILOG
def blank_comments(text):
    """Comments turned to blanks of the same length, so that offsets stay those of the file."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


class Instance:
    def __init__(self, cell, name, start, end, pins):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = pins


def read_netlist(text, top):
    """The instances of module top, in file order, with their offsets in text, and the offset just after the
    module header. Any statement that is neither a declaration nor an instance is an error."""
    scan = blank_comments(text)
    header = re.search(r"(?:^|\s)module\s+\\?%s\s*\(.*?\)\s*;" % re.escape(top), scan, re.S)
    if not header:
        raise NetlistError(f"module {top} not found")
    closing = re.compile(r"(?:^|\s)endmodule\b").search(scan, header.end())
    if not closing:
        raise NetlistError(f"module {top} has no end")

    instances = []
    last_end = header.end()
    for match in re.finditer(r"[^;]*;", scan[:closing.start() + 1]):
        if match.start() < header.end():
            continue
        last_end = match.end()
        body = match.group(0)[:-1]
        statement = body.strip()
        if not statement:
            continue
        if statement.split(None, 1)[0] in DECLARATIONS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError(f"unparsed statement: {' '.join(statement.split())[:120]}")
        pins = {pin: net_text(net) for pin, net in PIN.findall(found.group(3))}
        start = match.start() + len(body) - len(body.lstrip())
        instances.append(Instance(found.group(1), found.group(2), start, match.end(), pins))
    tail = scan[last_end:closing.start()]
    if tail.strip():
        raise NetlistError(f"unparsed text before the end of {top}: {' '.join(tail.split())[:80]}")
    return instances, header.end()


def registers(instances, kinds):
    """Registers by instance name, with their kind. A cell that no library holds is an error."""
    found = {}
    unknown = sorted({instance.cell for instance in instances if instance.cell not in kinds})
    if unknown:
        raise NetlistError(f"cells in no library: {', '.join(unknown[:5])}")
    for instance in instances:
        kind = kinds[instance.cell]
        if kind in ("flop", "latch"):
            found[plain(instance.name)] = kind
    return found
