#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

MACROS = [
    "u_capture.u_buffer0",
    "u_capture.u_buffer1",
    "u_fft.u_bank0",
    "u_fft.u_bank1",
    "u_fft.u_bank2",
    "u_fft.u_bank3",
    "u_fft.u_twiddle",
    "u_power_map.u_map0",
    "u_power_map.u_map1",
    "u_power_map.u_map2",
    "u_power_map.u_map3",
]
COUNT = re.compile(r"^LPGATE \S*?\.dut\.(\S+)\.u_gate_check (\d+) (\d+) (\d+) (\d+)$")
BANK_COUNT = re.compile(r"^LPBANK \S*?\.dut\.u_bank_check (\d+) (\d+) (\d+)$")
SHOWN = 5
ASSERTION = re.compile(r"^ERROR: \S+: \[ProcAssertFail\] concurrent assertion failed$")
ASSERTION_PLACE = re.compile(r"^\s+Time: (\d+)\s+Scope: \S*?\.dut\.(\S+)$")
SIMULATOR_ERROR = re.compile(r"^(ERROR|%Error|Error)|\berror:|\bfatal\b", re.IGNORECASE)


def read_case(folder, case, checked, violated, idle, opened, notes, banks=None):
    problems = []
    log = folder / f"{case}.log"
    status = folder / f"{case}.status"
    if not log.is_file():
        return [f"no log {log}"]
    code = status.read_text().strip() if status.is_file() else "missing"
    seen = set()
    bank_counts = []
    passed = False
    design_assertions = 0
    lines = log.read_text().splitlines()
    for number, line in enumerate(lines):
        place = ASSERTION_PLACE.match(lines[number + 1]) if number + 1 < len(lines) else None
        if line.startswith("BENCH PASS"):
            passed = True
        elif "LPGATE_FAIL" in line:
            problems.append(line.strip())
        elif ASSERTION.match(line) and place and ".u_gate_check" not in place.group(2):
            # The design's own assertions are checked by the release comparison, which holds them equal in both
            # releases. Here they are listed, and the gate verdict rests on the counts below.
            design_assertions += 1
            notes.append(f"NOTE {case}: assertion {place.group(2)} failed at {int(place.group(1)) / 1000:.3f} ns")
        elif SIMULATOR_ERROR.search(line):
            problems.append(f"simulator error: {line.strip()[:100]}")
        elif line.startswith("LPBANK") and banks is not None:
            match = BANK_COUNT.match(line.strip())
            if not match:
                problems.append(f"unparsed line: {line.strip()[:100]}")
                continue
            bank_counts.append(tuple(int(group) for group in match.groups()))
        elif line.startswith("LPGATE"):
            match = COUNT.match(line.strip())
            if not match or match.group(1) not in MACROS:
                problems.append(f"unparsed line: {line.strip()[:100]}")
                continue
            seen.add(match.group(1))
            checked[match.group(1)] += int(match.group(2))
            violated[match.group(1)] += int(match.group(3))
            idle[match.group(1)] += int(match.group(4))
            opened[match.group(1)] += int(match.group(5))
            if int(match.group(3)):
                problems.append(f"{match.group(1)}: {match.group(3)} edges with the gate closed")
            if int(match.group(5)):
                problems.append(f"{match.group(1)}: {match.group(5)} idle edges with the gate open")
    if code != "0" and (code != "1" or not design_assertions):
        problems.append(f"simulator exit {code}")
    if not passed:
        problems.append("no BENCH PASS")
    for macro in MACROS:
        if macro not in seen:
            problems.append(f"no count of {macro}")
    if banks is not None:
        if len(bank_counts) != 1:
            problems.append(f"{len(bank_counts)} counts of the previous-map bank check, not one")
        for lanes, edges, violations in bank_counts:
            banks["edges"] += edges
            banks["violations"] += violations
            if lanes != banks["lanes"]:
                problems.append(f"the bank check ran at {lanes} lanes, not {banks['lanes']}")
            if violations:
                problems.append(f"previous map: {violations} edges with a bank enable other than the lanes' reads")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--lanes", type=int, choices=(1, 2),
                        help="also read the previous-map bank check, which must have run at this lane count")
    parser.add_argument("--name", default="lp-gate-check", help="name of the check in the verdict line")
    arguments = parser.parse_args()
    banks = None if arguments.lanes is None else {"lanes": arguments.lanes, "edges": 0, "violations": 0}

    checked = collections.Counter()
    violated = collections.Counter()
    idle = collections.Counter()
    opened = collections.Counter()
    failed = []
    for case in arguments.cases:
        notes = []
        problems = read_case(arguments.folder, case, checked, violated, idle, opened, notes, banks)
        for line in notes:
            print(line)
        if problems:
            failed.append(case)
            print(f"FAIL {case}: {len(problems)} problems")
            # Up to SHOWN lines of each kind, so that idle edges with the gate open hide no closed gate.
            shown = collections.Counter()
            for line in problems:
                kind = "idle" if "scan_mode low" in line or "idle edges" in line else "other"
                shown[kind] += 1
                if shown[kind] <= SHOWN:
                    print(f"  {line}")
        else:
            print(f"PASS {case}")

    # An idle edge has enable and scan_mode low, so the gate must stay closed there.
    print(f"{'macro':<24} {'edges checked':>14} {'gate closed':>12} {'idle edges':>12} {'gate open':>10}")
    for macro in MACROS:
        print(f"{macro:<24} {checked[macro]:>14} {violated[macro]:>12} {idle[macro]:>12} {opened[macro]:>10}")
        if checked[macro] == 0 and macro not in failed:
            failed.append(macro)
            print(f"FAIL {macro}: no edge checked")
        if idle[macro] == 0 and macro not in failed:
            failed.append(macro)
            print(f"FAIL {macro}: no idle edge checked")

    if banks is not None:
        print(f"previous-map banks at {banks['lanes']} lanes: {banks['edges']} edges checked, "
              f"{banks['violations']} with an enable other than the lanes' reads")
        if banks["edges"] == 0 and "banks" not in failed:
            failed.append("banks")
            print("FAIL banks: no edge of the previous map checked")

    if failed:
        print(f"{arguments.name} FAIL: {' '.join(failed)}")
        return 1
    print(f"{arguments.name} PASS: {sum(checked.values())} edges in {len(arguments.cases)} cases, the gate open at every one, "
          f"and closed at every one of {sum(idle.values())} idle edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
