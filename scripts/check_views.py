#!/usr/bin/env python3
"""Check the hand-off views against the final layout.

The abstract LEF must have the die's size, the layout's pins, an obstruction on
every metal layer, and none inside the keep-out square. Each Liberty view must
name the cell, carry the layout's signal pins, sit at its corner's voltage, and
the clock-to-output arcs must grow from the fast corner to the slow one, which
a view written with several corners loaded fails.

Usage: check_views.py DEF LEF SS.lib TT.lib FF.lib
Prints PASS or FAIL per rule and exits 1 on any failure or on a file it cannot
read or parse.
"""

import re
import sys

CELL = "hopak_mmt"
KEEPOUT_SHARE = 0.25
SITE = 0.054                # um, placement site width
ROW = 0.27                  # um, row height
METALS = [f"M{index}" for index in range(1, 10)]
VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
SUPPLIES = {"VDD", "VSS"}
# Clock-to-output arcs compared between corners.
ARCS = [("clk_adc", "coef_load"), ("hclk", "hreadyout"), ("hclk", "irq")]

failed = 0


def result(rule, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failed += 1


def read_def(path):
    text = open(path).read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (match and units and pins):
        raise ValueError(f"{path}: no DIEAREA, UNITS or PINS section")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in match.groups()]
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(2), re.M))
    if len(names) != int(pins.group(1)):
        raise ValueError(f"{path}: {len(names)} pins read, {pins.group(1)} declared")
    return die, {re.sub(r"\\", "", name) for name in names}


def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"^MACRO {CELL}\n(.*?)^END {CELL}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {CELL}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if not (size and obs):
        raise ValueError(f"{path}: no SIZE or OBS")
    pins = set(re.findall(r"^  PIN (\S+)", body, re.M))
    rects = []
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, [float(value) for value in words[1:5]]))
        elif words:
            raise ValueError(f"{path}: unread line in OBS: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, rects


def read_liberty(path):
    text = open(path).read()
    if text.count("{") != text.count("}"):
        raise ValueError(f"{path}: unbalanced braces")
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not (cell and voltage):
        raise ValueError(f"{path}: no cell or nom_voltage")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    return cell.group(1), float(voltage.group(1)), pins, text


def pin_block(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    return None


def first_rise(text, clock, pin):
    """The smallest value of the first cell_rise table of the arc from clock to pin."""
    block = pin_block(text, pin)
    if block is None:
        raise ValueError(f"no pin {pin}")
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", block, re.S):
        body = timing.group(1)
        if re.search(rf'related_pin\s*:\s*"{clock}"', body) and re.search(r"timing_type\s*:\s*rising_edge", body):
            table = re.search(r"cell_rise\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;", body, re.S)
            if table:
                return min(float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table.group(1)))
    raise ValueError(f"no rising-edge cell_rise arc from {clock} to {pin}")


def main(argv):
    if len(argv) != 6:
        print(__doc__)
        return 1
    def_path, lef_path = argv[1], argv[2]
    lib_paths = dict(zip(["ss", "tt", "ff"], argv[3:6]))
    try:
        die, def_pins = read_def(def_path)
        size, lef_pins, rects = read_lef(lef_path)
        libs = {corner: read_liberty(path) for corner, path in lib_paths.items()}
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    # ABSTRACT
    width, height = die[2] - die[0], die[3] - die[1]
    result("lef_size", abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
           f"{size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")
    result("lef_pins", lef_pins == def_pins,
           f"{len(lef_pins)} pins, {len(def_pins)} in the layout; "
           f"missing {sorted(def_pins - lef_pins)[:5]}, extra {sorted(lef_pins - def_pins)[:5]}")
    layers = {layer for layer, _ in rects}
    result("lef_layers", set(METALS) <= layers, f"obstructed metals {sorted(layers & set(METALS))}")
    # The floorplan puts the keep-out's edges on the site and row grids, up to half a site or a row from W/4.
    side = KEEPOUT_SHARE * width
    keepout = (die[2] - side + SITE / 2, die[1], die[2], die[1] + side - ROW / 2)
    inside = [(layer, rect) for layer, rect in rects
              if rect[0] < keepout[2] and rect[2] > keepout[0] and rect[1] < keepout[3] and rect[3] > keepout[1]]
    result("lef_keepout", not inside,
           f"{len(inside)} obstructions inside the keep-out x {keepout[0]:g} to {keepout[2]:g}, "
           f"y {keepout[1]:g} to {keepout[3]:g} um{'; first ' + str(inside[0]) if inside else ''}")

    # TIMING VIEWS
    signal_pins = {pin for pin in def_pins if pin not in SUPPLIES}
    for corner, (cell, voltage, pins, _) in libs.items():
        result(f"lib_cell_{corner}", cell == CELL, f"cell {cell}")
        result(f"lib_voltage_{corner}", abs(voltage - VOLTAGES[corner]) < 1e-3,
               f"nom_voltage {voltage:g} V, {VOLTAGES[corner]:g} V expected")
        result(f"lib_pins_{corner}", pins == signal_pins,
               f"{len(pins)} pins, {len(signal_pins)} signal pins in the layout; "
               f"missing {sorted(signal_pins - pins)[:5]}, extra {sorted(pins - signal_pins)[:5]}")
    for clock, pin in ARCS:
        try:
            delays = {corner: first_rise(libs[corner][3], clock, pin) for corner in libs}
        except ValueError as error:
            result(f"lib_corners_{pin}", False, str(error))
            continue
        ordered = delays["ff"] < delays["tt"] < delays["ss"]
        result(f"lib_corners_{pin}", ordered,
               f"{clock} to {pin}: FF {delays['ff']:g}, TT {delays['tt']:g}, SS {delays['ss']:g} ps")

    print(f"check_views: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
