#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 1e-4

# Top-level cells by the names that the flow gives them
TOP_LEVEL = [
    ("clock tree buffers (clkbuf_*)", re.compile(r"clkbuf_")),
    ("repair buffers (rebuffer*)", re.compile(r"rebuffer\d+$")),
    ("hold buffers (hold*)", re.compile(r"hold\d+$")),
    ("port buffers (input*, output*)", re.compile(r"(input|output)\d+$")),
    ("scan lockup latches and output gates", re.compile(r"scan_(lockup|out_gate)_")),
    ("fillers, taps and edge cells", re.compile(r"(FILLER|TAP|PHY_EDGE)_")),
]
OTHER_TOP_LEVEL = "other top-level cells"

# Expected access shares, by macro
PLAN_SHARES = {
    "u_capture.u_buffer0.u_ram": "1/8 searched, 10% filled",
    "u_capture.u_buffer1.u_ram": "1/8 searched, 10% filled",
    "u_fft.u_bank0.u_ram": "32.5%",
    "u_fft.u_bank1.u_ram": "32.5%",
    "u_fft.u_bank2.u_ram": "32.5%",
    "u_fft.u_bank3.u_ram": "32.5%",
    "u_fft.u_twiddle.u_ram": "72% of clk_d2",
    "u_power_map.u_map0.u_ram": "100% previous, 7% current",
    "u_power_map.u_map1.u_ram": "100% previous, 7% current",
    "u_power_map.u_map2.u_ram": "100% previous, 7% current",
    "u_power_map.u_map3.u_ram": "100% previous, 7% current",
}

# Map banks of one parity: (map A macro, map B macro, update read register, update write register)
MAP_BANKS = [
    ("u_power_map.u_map0.u_ram", "u_power_map.u_map2.u_ram", "u_power_map.read_valid[0]", "u_power_map.write_valid[0]"),
    ("u_power_map.u_map1.u_ram", "u_power_map.u_map3.u_ram", "u_power_map.read_valid[1]", "u_power_map.write_valid[1]"),
]
SEARCH_READ = "u_pair_search.map_read"
ENABLE_PIN = "ce_in"


class Broken(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Broken(f"{path}: missing")
    return path


# READERS
def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Broken(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Broken(f"{path}: no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Broken(f"{path}: no figure {name}")
    return report.get("name") or folder.name, figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Broken(f"{path} line 1: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Broken(f"{path} line {number}: cannot parse: {line[:100]}")
        if fields[0] in rows:
            raise Broken(f"{path} line {number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], *watts)
    return rows


def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    text = path.read_text()
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Broken(f"{path}: the session did not finish")
    groups = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("GROUP"):
            continue
        found = re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)
        if not found:
            raise Broken(f"{path} line {number}: cannot parse: {line[:100]}")
        # A register that drives a clock is counted as clock, as the sign-off does.
        if groups.get(found[2]) != "clock":
            groups[found[2]] = found[1]
    if not groups:
        raise Broken(f"{path}: no GROUP lines")
    return groups


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Broken("unbalanced braces")


def energies(path, body, kind):
    found = re.search(kind + r"_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
    if not found:
        raise Broken(f"{path}: the clock pin has no {kind}_power")
    values = {float(value) for value in found[1].split(",")}
    # The table is indexed by clock slew, which the activity does not give, so only a flat table is taken.
    if len(values) != 1:
        raise Broken(f"{path}: the clock pin's {kind}_power depends on slew ({found[1]})")
    return values.pop()


def read_macro_libs(folder):
    paths = sorted((folder / "power").glob("macro*.lib"))
    if not paths:
        raise Broken(f"{folder / 'power'}: no macro*.lib")
    cells = {}
    for path in paths:
        text = path.read_text()
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r"voltage_unit\s*:\s*\"1V\"", text):
            raise Broken(f"{path}: units other than 1 pF and 1 V, so the energy is not in pJ")
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not cell:
            raise Broken(f"{path}: no cell")
        clock = None
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body = block(text, pin.start())
            if re.search(r"\bclock\s*:\s*true", body):
                clock = (pin[1], energies(path, body, "rise"), energies(path, body, "fall"))
        if not clock:
            raise Broken(f"{path}: no clock pin")
        cells[cell[1]] = clock
    return cells


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("foreach "):
                break
            found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\n?', line)
            try:
                activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
            except (TypeError, ValueError):
                raise Broken(f"{path} line {number}: cannot parse: {line.rstrip()[:100]}")
    if not activity:
        raise Broken(f"{path}: no activity")
    return activity


def read_fixed(path):
    try:
        limits = tomllib.loads(need(path).read_text())
        fixed = limits["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Broken(f"{path}: no power.macro_mw ({error})")
    return fixed


def register_duty(activity, path, name):
    # Only an inverted output is left on most flops, so its duty is turned round.
    pins = [key for key in activity if key.startswith(name + "$") and key.rsplit(".", 1)[1] in ("Q", "QN")]
    if len(pins) != 1:
        raise Broken(f"{path}: {len(pins)} output pins of register {name}, not one")
    rate, duty = activity[pins[0]]
    return 1 - duty if pins[0].endswith(".QN") else duty


# BREAKDOWN OF ONE FOLDER
def breakdown(folder, fixed):
    name, figures = read_report(folder)
    rows = read_instances(folder)
    groups = read_groups(folder)
    libs = read_macro_libs(folder)
    activity = read_activity(folder)
    activity_path = folder / "activity" / "activity.tcl"

    macros = sorted(instance for instance, row in rows.items() if row[0] in libs)
    for instance in macros:
        if rows[instance][0] not in fixed:
            raise Broken(f"no macro power for {rows[instance][0]} in the limits")

    # by unit
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: [0, 0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        if instance in macros:
            continue
        if "." in instance:
            unit = instance.split(".")[0]
        else:
            unit = next((label for label, pattern in TOP_LEVEL if pattern.match(instance)), OTHER_TOP_LEVEL)
        group = groups.get(instance, "combinational")
        entry = units[unit]
        entry["cells"] += 1
        entry[group] += total * 1e3
        entry["total"] += total * 1e3
        if group == "sequential":
            enabled = "$_DFFE_" in instance
            entry["registers"] += 1
            entry["enabled"] += total * 1e3 if enabled else 0.0
            stem = re.sub(r"\$_.*$", "", re.sub(r"\[\d+\]", "", instance))
            banks[stem][0] += 1
            banks[stem][1] += enabled
            banks[stem][2] += total * 1e3

    # by macro
    macro_rows = []
    for instance in macros:
        cell, internal, switching, leakage, total = rows[instance]
        pin, rise, fall = libs[cell]
        clock_key, enable_key = f"{instance}.{pin}", f"{instance}.{ENABLE_PIN}"
        for key in (clock_key, enable_key):
            if key not in activity:
                raise Broken(f"{activity_path}: no activity for {key}")
        toggles = activity[clock_key][0]
        energy = (rise + fall) / 2 * 1e-12 * 1e3
        wrapper = instance.rsplit(".", 1)[0]
        gate = [key for key in activity if key.startswith(wrapper + ".u_gate.") and key.endswith(".CLK")]
        if len(gate) > 1:
            raise Broken(f"{activity_path}: {len(gate)} clock gate inputs in {wrapper}")
        free_toggles = activity[gate[0]][0] if gate else toggles
        macro_rows.append({
            "instance": instance, "cell": cell, "pin": pin,
            "internal": internal * 1e3, "switching": switching * 1e3, "leakage": leakage * 1e3,
            "fixed": fixed[cell], "total": total * 1e3 + fixed[cell],
            "edges_mhz": toggles / 2 / 1e6, "clock_pin": toggles * energy, "free_pin": free_toggles * energy,
            "share": activity[enable_key][1], "kept": toggles / free_toggles if free_toggles else 0.0,
            "gated": bool(gate),
        })
    return {"name": name, "figures": figures, "units": units, "banks": banks, "macros": macro_rows,
            "libs": libs, "rows": rows, "activity": activity, "activity_path": activity_path}


# CONSISTENCY
def check(result):
    figures = result["figures"]
    parts = sum(sum(row[column] for row in result["rows"].values()) for column in (1, 2, 3)) * 1e3
    fixed = sum(macro["fixed"] for macro in result["macros"])
    macro_rows = sum(result["rows"][macro["instance"]][4] for macro in result["macros"]) * 1e3
    units = result["units"].values()
    sums = [
        ("internal + switching + leakage", figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"], parts),
        ("the same + fixed macro power", figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"] + fixed, figures["power_mw"]),
        ("clock + sequential + combinational + macro + pad", sum(figures[f"{part}_power_mw"] for part in ("clock", "sequential", "combinational", "macro", "pad")), figures["power_mw"]),
        ("macro less its instance rows", figures["macro_power_mw"] - macro_rows, fixed),
        ("clock by unit", figures["clock_power_mw"], sum(unit["clock"] for unit in units)),
        ("sequential by unit", figures["sequential_power_mw"], sum(unit["sequential"] for unit in units)),
        ("combinational by unit", figures["combinational_power_mw"], sum(unit["combinational"] for unit in units)),
    ]
    for label, left, right in sums:
        if abs(left - right) > TOLERANCE_MW:
            raise Broken(f"{result['name']}: {label} is {left:.6f} mW against {right:.6f} mW")
    return fixed


# TABLES
def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+\d.,]*", row[column]) for row in text[1:]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def print_categories(results):
    labels = [result["name"] for result in results]
    headers = ["Category (mW)"] + labels + (["Change"] if len(results) == 2 else [])
    order = [("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
             ("Leakage", "leakage_power_mw"), ("Fixed macro power", None), ("Clock", "clock_power_mw"),
             ("Sequential", "sequential_power_mw"), ("Combinational", "combinational_power_mw"),
             ("Macro", "macro_power_mw"), ("Pad", "pad_power_mw")]
    rows = []
    for label, key in order:
        values = [result["figures"][key] if key else result["fixed"] for result in results]
        rows.append([label] + [mw(value) for value in values] + ([mw(values[1] - values[0])] if len(values) == 2 else []))
    print("By the sign-off's categories, in mW over the workload run at TT:\n")
    print(table(headers, rows))
    print("\nThe categories overlap. Internal, switching and leakage add up to the instance report, and with"
          "\nthe fixed macro power to the total. Clock, sequential, combinational, macro and pad partition the"
          "\ntotal by instance, and macro holds the macros' own Liberty power and the fixed macro power."
          "\nAll of these sums were checked to 1e-4 mW.\n")


def print_units(result):
    total = result["figures"]["power_mw"]
    units = result["units"]
    named = sorted((unit for unit in units if unit.startswith("u_")), key=lambda unit: -units[unit]["total"])
    top = [label for label, pattern in TOP_LEVEL] + [OTHER_TOP_LEVEL]
    rows = []
    for unit in named + [label for label in top if label in units]:
        entry = units[unit]
        rows.append([unit, f"{int(entry['cells']):,}", f"{int(entry['registers']):,}", mw(entry["sequential"]),
                     mw(entry["enabled"]), mw(entry["clock"]), mw(entry["combinational"]), "", mw(entry["total"]),
                     percent(entry["total"] / total)])
    for macro in result["macros"]:
        rows.append([macro["instance"], "1", "", "", "", "", "", mw(macro["total"]), mw(macro["total"]),
                     percent(macro["total"] / total)])
    sums = [sum(entry[key] for entry in units.values()) for key in ("cells", "registers", "sequential", "enabled", "clock", "combinational")]
    macro_sum = sum(macro["total"] for macro in result["macros"])
    rows.append(["all", f"{int(sums[0]) + len(result['macros']):,}", f"{int(sums[1]):,}", mw(sums[2]), mw(sums[3]),
                 mw(sums[4]), mw(sums[5]), mw(macro_sum), mw(sum(sums[2:3] + sums[4:6]) + macro_sum), "100.0"])
    print(f"{result['name']}, by unit, in mW (macros with the fixed macro power; enabled: registers with a load enable):\n")
    print(table(["Unit", "Cells", "Registers", "Sequential", "Enabled", "Clock", "Combinational", "Macro",
                 "Total", "Share (%)"], rows))
    print()


def print_banks(result, count):
    banks = sorted(result["banks"].items(), key=lambda item: -item[1][2])[:count]
    rows = [[stem, f"{registers:,}", "all" if enabled == registers else ("none" if not enabled else f"{enabled:,}"), mw(power)]
            for stem, (registers, enabled, power) in banks]
    print(f"{result['name']}, the {count} register banks that draw most, in mW:\n")
    print(table(["Register bank", "Registers", "With load enable", "Sequential"], rows))
    print()


def print_macros(result):
    rows = []
    for macro in result["macros"]:
        rows.append([macro["instance"], macro["cell"], f"{macro['edges_mhz']:.2f}", mw(macro["internal"]),
                     mw(macro["switching"]), mw(macro["leakage"]), mw(macro["fixed"]), mw(macro["total"]),
                     mw(macro["clock_pin"]), percent(macro["clock_pin"] / macro["internal"])])
    rows.append(["all", "", "", mw(sum(macro["internal"] for macro in result["macros"])),
                 mw(sum(macro["switching"] for macro in result["macros"])),
                 mw(sum(macro["leakage"] for macro in result["macros"])),
                 mw(sum(macro["fixed"] for macro in result["macros"])),
                 mw(sum(macro["total"] for macro in result["macros"])),
                 mw(sum(macro["clock_pin"] for macro in result["macros"])), ""])
    print(f"{result['name']}, by macro, in mW (clock in rising edges per us at the clock pin):\n")
    print(table(["Macro", "Cell", "Clock", "Internal", "Switching", "Leakage", "Fixed", "Total", "Clock pin",
                 "Of internal (%)"], rows))
    used = sorted({macro["cell"] for macro in result["macros"]})
    energy = [[cell, result["libs"][cell][0], f"{result['libs'][cell][1]:.3f}", f"{result['libs'][cell][2]:.3f}"]
              for cell in used]
    print("\nClock-pin energy from the macros' Liberty, in pJ, with no condition on ce_in:\n")
    print(table(["Cell", "Pin", "Rising edge", "Falling edge"], energy))
    print()


def print_access(result, estimate):
    gated = any(macro["gated"] for macro in result["macros"])
    rows = []
    for macro in result["macros"]:
        row = [macro["instance"], PLAN_SHARES.get(macro["instance"], "none"), percent(macro["share"]),
               mw(macro["free_pin"]), mw(macro["free_pin"] * macro["share"])]
        if gated:
            row += [percent(macro["kept"]) if macro["gated"] else "free-running", mw(macro["clock_pin"])]
        if estimate:
            share = estimate["shares"][macro["instance"]]
            row += [percent(share), mw(macro["free_pin"] * share)]
        rows.append(row)
    headers = ["Macro", "Expected", "Measured (%)", "Clock pin", "Kept if gated"]
    if gated:
        headers += ["Edges kept (%)", "Clock pin, measured"]
    if estimate:
        headers += ["Own parity (%)", "Kept, own parity"]
    print(f"{result['name']}, share of the macro's clock edges with {ENABLE_PIN} high, and clock-pin power in mW"
          "\n(free-running, and kept if the macro is clocked only at those edges):\n")
    print(table(headers, rows))
    print(f"\nThe measured share is the time share of {ENABLE_PIN} high over the whole workload run. {ENABLE_PIN} comes from"
          "\nregisters on the macro's clock or a clock divided from it, so in the simulation without delays"
          "\nit changes only at the macro's rising edges, and its time share equals the share of those edges"
          "\nwithin the simulation's resolution.\n")


# RELEASE 1.3 ESTIMATE
def estimate(result):
    activity, path = result["activity"], result["activity_path"]
    search = register_duty(activity, path, SEARCH_READ)
    shares = {macro["instance"]: macro["share"] for macro in result["macros"]}
    lines = []
    for first, second, read, write in MAP_BANKS:
        for instance in (first, second):
            if instance not in shares:
                raise Broken(f"no macro {instance}")
        update = (register_duty(activity, path, read) + register_duty(activity, path, write)) / 2
        measured = shares[first] + shares[second]
        # The search reads are the previous map's accesses. They must account for the pair's share with the
        # updates, or halving them would not be the effect of own-parity enables.
        if abs(measured - search - update) > 1e-4:
            raise Broken(f"{first} and {second}: {percent(measured)}% does not split into search reads "
                         f"{percent(search)}% and updates {percent(update)}%")
        lines.append(f"{first.split('.')[1]} + {second.split('.')[1]}: {percent(measured)}% = search reads "
                     f"{percent(search)}% + updates {percent(update)}% ({read.split('.')[1]}, {write.split('.')[1]})")
        for instance in (first, second):
            reads = shares[instance] - update / 2
            if reads < 0:
                raise Broken(f"{instance}: {percent(shares[instance])}% is less than half the bank's updates")
            shares[instance] -= reads / 2
    total = result["figures"]["power_mw"]
    clock_pins = sum(macro["free_pin"] for macro in result["macros"])
    saved = sum(macro["free_pin"] * (1 - shares[macro["instance"]]) for macro in result["macros"])
    saved_plain = sum(macro["free_pin"] * (1 - macro["share"]) for macro in result["macros"])
    return {"shares": shares, "lines": lines, "total": total, "clock_pins": clock_pins,
            "with_parity": total - saved, "without_parity": total - saved_plain,
            "kept": clock_pins - saved}


def print_estimate(result, found):
    print(f"{result['name']}, macro clock gating alone:\n")
    print("\n".join(f"* {line}" for line in found["lines"]))
    print("\nOwn-parity enables halve the search reads. The updates are taken as shared evenly by the two maps"
          "\nof a bank, and the rest of each macro's share as search reads. The bank's sum does not depend on this.\n")
    rows = [["Macro clock pins, free-running", mw(found["clock_pins"]), mw(found["total"])],
            ["Gated at the measured shares", mw(found["kept"] + found["without_parity"] - found["with_parity"]),
             mw(found["without_parity"])],
            ["Gated, own-parity map enables", mw(found["kept"]), mw(found["with_parity"])]]
    print(table(["Case", "Clock pins (mW)", "Block (mW)"], rows))
    print("\nThe gates' own power is not included.\n")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off output folder, as reStructuredText tables.")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder: release 1.1's, then optionally release 1.3's")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "hopak_mmt_lp.limits.toml")
    parser.add_argument("--banks", type=int, default=12, help="register banks listed")
    parser.add_argument("--no-estimate", action="store_true",
                        help="leave out the estimate of macro clock gating, which only an ungated first folder has")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("one or two folders")

    try:
        fixed = read_fixed(arguments.limits)
        results = []
        for folder in arguments.folders:
            result = breakdown(folder, fixed)
            result["fixed"] = check(result)
            results.append(result)
        found = None if arguments.no_estimate else estimate(results[0])
    except Broken as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    print_categories(results)
    for index, result in enumerate(results):
        print_units(result)
        print_banks(result, arguments.banks)
        print_macros(result)
        print_access(result, found if index == 0 else None)
        if index == 0 and found is not None:
            print_estimate(result, found)
    return 0


if __name__ == "__main__":
    sys.exit(main())
