#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, plain, read_netlist, register_name

OUTPUTS = ("same", "inverted")

parser = argparse.ArgumentParser(description="Give the spare flops of a metal ECO the names of their RTL registers.")
parser.add_argument("netlist", help="final netlist of the ECO layout")
parser.add_argument("map", help="register map of the ECO stage")
parser.add_argument("reference", help="synthesized netlist of the patched RTL, for the registers' names")
parser.add_argument("output")
parser.add_argument("--expect", action="append", default=[], metavar="REGISTER:DOMAIN",
                    help="a register that the map must list, with its clock")
parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
parser.add_argument("--top", default="hopak_mmt")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"RENAME FAIL: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# MAP
entries = []
try:
    with open(arguments.map) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(error)
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 5 or fields[0] != "register" or fields[3] not in OUTPUTS:
        fail(f"{arguments.map}:{number}: unparsed line: {line.strip()}")
    entries.append(dict(register=fields[1], spare=fields[2], output=fields[3], domain=fields[4]))
if not entries:
    fail(f"{arguments.map} lists no register")
for key in ("register", "spare"):
    names = [entry[key] for entry in entries]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail(f"{key} listed twice in the map: {', '.join(repeated)}")

if arguments.expect:
    expected = dict(item.rsplit(":", 1) for item in arguments.expect)
    listed = {entry["register"]: entry["domain"] for entry in entries}
    for register in sorted(set(expected) - set(listed)):
        fail(f"register {register} missing from the map")
    for register in sorted(set(listed) - set(expected)):
        fail(f"register {register} in the map is not a new register")
    for register, domain in sorted(listed.items()):
        if domain != expected[register]:
            fail(f"register {register} is on {expected[register]}, the map says {domain}")

# NAMES AS SYNTHESIZED
try:
    with open(arguments.reference) as handle:
        reference, _ = read_netlist(handle.read(), arguments.top)
    with open(arguments.netlist) as handle:
        text = handle.read()
    instances, header_end = read_netlist(text, arguments.top)
except (OSError, NetlistError) as error:
    fail(error)

synthesized = {}
for instance in reference:
    synthesized.setdefault(register_name(instance.name), []).append(plain(instance.name))
by_name = {plain(instance.name): instance for instance in instances}
for entry in entries:
    names = synthesized.get(entry["register"], [])
    if len(names) != 1:
        fail(f"register {entry['register']} found {len(names)} times in {arguments.reference}")
    entry["name"] = names[0]
    if entry["name"] in by_name:
        fail(f"{entry['name']} is already in {arguments.netlist}")
    if entry["spare"] not in by_name:
        fail(f"spare {entry['spare']} not in {arguments.netlist}")
    spare = by_name[entry["spare"]]
    for pin in ("D", "QN"):
        if not spare.pins.get(pin):
            fail(f"spare {entry['spare']} ({spare.cell}) has no net on {pin}")

# RENAME
# A spare whose QN gives the register's value holds its complement. It gets an inverter at D and one after QN, so
# that it holds the value as the synthesized register does and the function is unchanged.
edits = []
wires = []
for entry in entries:
    spare = by_name[entry["spare"]]
    statement = text[spare.start:spare.end]
    statement, count = re.subn(r"^(\S+\s+)%s(\s*\()" % re.escape(spare.name),
                               lambda match: match.group(1) + escaped(entry["name"]) + match.group(2), statement)
    if count != 1:
        fail(f"cannot rename {entry['spare']}")
    if entry["output"] == "same":
        data = f"{entry['spare']}_data_complement"
        output = f"{entry['spare']}_output_complement"
        for name in (data, output, f"{entry['spare']}_data_inverter", f"{entry['spare']}_output_inverter"):
            if re.search(r"(?<![\w$.\\])%s(?![\w$])" % re.escape(name), text):
                fail(f"{name} is already in {arguments.netlist}")
        statement = re.sub(r"\.D\s*\([^()]*\)", f".D({data})", statement, count=1)
        statement = re.sub(r"\.QN\s*\([^()]*\)", f".QN({output})", statement, count=1)
        statement += (f"\n  {arguments.inverter} {entry['spare']}_data_inverter (.A({spare.pins['D']}), .Y({data}));"
                      f"\n  {arguments.inverter} {entry['spare']}_output_inverter (.A({output}), .Y({spare.pins['QN']}));")
        wires += [data, output]
    edits.append((spare.start, spare.end, statement))
    print(f"rename {entry['spare']} {entry['name']} output {entry['output']} domain {entry['domain']}")

edits.append((header_end, header_end, "".join(f"\n  wire {wire};" for wire in wires)))
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"RENAME PASS: {len(entries)} spares renamed in {arguments.output}")
