"""Take a floorplan from a reference layout, and compare a floorplan with it.

Usage:
  floorplan_reference.py tcl REFERENCE.def > reference.tcl
      writes the die, the macros' placements, the clock root fence and every signal pin's layer and
      centre as Tcl, for the floorplan script to place them where the reference has them.
  floorplan_reference.py compare REFERENCE.def LAYOUT.def
      compares the die, every pin (signal and supply, every shape and placement), every macro (master,
      status, location, orientation), the clock root fence and the layer blockages of the keep-out, and
      fails on any difference or on an item missing from either side.

Both read DEF as written by the layout tool: one statement a line in DIEAREA, REGIONS, COMPONENTS and
BLOCKAGES, and pins as multi-line statements ending in ';'.
"""
import re
import sys

MACRO_MASTERS = re.compile(r"^fakeram7_")
ORIENT_TCL = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def sections(path):
    """The die line, pins, macros, regions and layer blockages of a DEF, each by name."""
    die = None
    units = None
    pins, macros, regions, blockages = {}, {}, {}, []
    section = None
    statement = []
    with open(path) as file:
        for raw in file:
            line = " ".join(raw.split())
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = line
            elif re.match(r"^(PINS|COMPONENTS|REGIONS|BLOCKAGES) \d+ ;$", line):
                section = line.split()[0]
                statement = []
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                statement.append(line)
                if line.endswith(";"):
                    text = " ".join(statement)
                    match = re.match(r"^- (\S+) ", text)
                    if not match:
                        sys.exit(f"floorplan_reference: {path}: cannot read pin '{text[:80]}'")
                    pins[match.group(1)] = text
                    statement = []
            elif section == "COMPONENTS" and line.startswith("- "):
                fields = line.split()
                if len(fields) > 2 and MACRO_MASTERS.match(fields[2]):
                    macros[fields[1]] = line
            elif section == "REGIONS" and line.startswith("- "):
                regions[line.split()[1]] = line
            elif section == "BLOCKAGES" and line.startswith("- LAYER"):
                blockages.append(line)
    for what, value in (("UNITS", units), ("DIEAREA", die)):
        if value is None:
            sys.exit(f"floorplan_reference: {path}: no {what}")
    if not pins or not macros or "clock_root" not in regions:
        sys.exit(f"floorplan_reference: {path}: pins, macros or the clock_root region missing")
    return units, die, pins, macros, regions, sorted(blockages)


def um(value):
    """A length in um as the shortest decimal that reads back to the same value."""
    text = repr(float(value))
    return text[:-2] if text.endswith(".0") else text


def write_tcl(path):
    units, die, pins, macros, regions, _ = sections(path)
    print(f"# Taken from {path} by scripts/floorplan_reference.py; generated, not edited.")
    numbers = [int(n) for n in re.findall(r"-?\d+", die)]
    print(f"set reference(die) {{{' '.join(um(n / units) for n in numbers)}}}")
    for name, line in sorted(macros.items()):
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
        if not match:
            sys.exit(f"floorplan_reference: cannot read macro '{line}'")
        x, y, orient = int(match.group(2)) / units, int(match.group(3)) / units, ORIENT_TCL[match.group(4)]
        print(f"set reference(macro,{name}) {{{um(x)} {um(y)} {orient}}}")
    numbers = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", regions["clock_root"])[0] +
               re.findall(r"\( (-?\d+) (-?\d+) \)", regions["clock_root"])[1]]
    print(f"set reference(fence) {{{' '.join(um(n / units) for n in numbers)}}}")
    for name, text in sorted(pins.items()):
        if "+ SPECIAL" in text:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if len(shapes) != 1 or not placed or placed.group(3) != "N":
            sys.exit(f"floorplan_reference: pin {name} is not one shape placed N")
        layer, x1, y1, x2, y2 = shapes[0][0], *map(int, shapes[0][1:])
        cx = (int(placed.group(1)) + (x1 + x2) / 2) / units
        cy = (int(placed.group(2)) + (y1 + y2) / 2) / units
        key = name.replace("[", "\\[").replace("]", "\\]")
        print(f"set reference(pin,{key}) {{{layer} {um(cx)} {um(cy)}}}")


def compare(reference, layout):
    ref = sections(reference)
    new = sections(layout)
    failures = []
    if ref[0] != new[0]:
        failures.append(f"units {ref[0]} against {new[0]}")
    if ref[1] != new[1]:
        failures.append(f"die '{new[1]}', reference '{ref[1]}'")
    for what, index in (("pin", 2), ("macro", 3)):
        for name in sorted(set(ref[index]) | set(new[index])):
            if name not in new[index]:
                failures.append(f"{what} {name} missing")
            elif name not in ref[index]:
                failures.append(f"{what} {name} not in the reference")
            elif ref[index][name] != new[index][name]:
                failures.append(f"{what} {name} differs: '{new[index][name][:160]}', reference '{ref[index][name][:160]}'")
    if ref[4].get("clock_root") != new[4].get("clock_root"):
        failures.append(f"clock root fence '{new[4].get('clock_root')}', reference '{ref[4].get('clock_root')}'")
    if ref[5] != new[5]:
        failures.append(f"layer blockages differ: {len(new[5])} against {len(ref[5])} in the reference, "
                        f"first difference '{next((a for a, b in zip(new[5], ref[5]) if a != b), '-')}'")
    print(f"floorplan reference {reference}, layout {layout}")
    print(f"{len(new[2])} pins, {len(new[3])} macros, die, clock root fence and {len(new[5])} layer blockages compared")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL floorplan_reference: {len(failures)} differences")
        sys.exit(1)
    print("PASS floorplan_reference: pins, macros, die, fence and keep-out equal the reference")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "tcl":
        write_tcl(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
