"""Group the failing endpoints of an opening timing run by check, clock pair and path class.

Usage: opening_table.py TITLE NEAR LOG... > table.rst

NEAR is the margin in ps within which the sessions listed passing setup endpoints too.

Each log is one session of scripts/opening_timing.tcl (one mode at one corner). A log without its
closing line, a session summary or an endpoint line that does not parse stops the table with an error.
"""
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"\.u_ram/")
PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")


def unit_class(pin):
    """The class of an endpoint or startpoint by the unit that holds it."""
    if pin.startswith("u_fft.u_butterfly."):
        return "butterfly"
    if pin.startswith("u_fft."):
        return "FFT split and control"
    if pin.startswith("u_pair_search."):
        return "pair-search lane"
    if pin.startswith("u_solver."):
        return "solver"
    if pin.startswith("scan_lockup_"):
        return "scan lockup latches"
    unit = pin.split(".")[0].split("/")[0]
    return f"other ({unit})"


def path_class(start_clock, end_clock, start, end):
    if PORT.match(start) or PORT.match(end):
        return "ports"
    if start_clock != end_clock:
        return "crossings"
    if MACRO.search(end):
        return "macro address"
    if MACRO.search(start):
        return "macro read data"
    return unit_class(end)


def main():
    title, near, logs = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    if not logs:
        sys.exit("opening_table: no logs")
    groups = defaultdict(list)
    summaries = []
    for log in logs:
        done = False
        session = []
        with open(log) as file:
            for line in file:
                line = line.rstrip("\n")
                if line.startswith("ENDPOINT"):
                    fields = line.split("\t")
                    if len(fields) != 9:
                        sys.exit(f"opening_table: {log}: cannot read '{line}'")
                    _, mode, corner, check, start_clock, end_clock, slack, start, end = fields
                    key = (mode, corner, check, f"{start_clock} -> {end_clock}",
                           path_class(start_clock, end_clock, start, end))
                    groups[key].append((float(slack), end))
                elif line.startswith("SUMMARY"):
                    fields = line.split("\t")
                    if len(fields) != 6:
                        sys.exit(f"opening_table: {log}: cannot read '{line}'")
                    session.append(fields[1:])
                elif line == "OPENING done":
                    done = True
        if not done or not session:
            sys.exit(f"opening_table: {log} did not finish")
        summaries.extend(session)

    print(title)
    print("=" * len(title))
    print()
    print("Written by make sg1250-opening (scripts/opening_timing.tcl, scripts/opening_table.py) with the flow's")
    print("parasitics of the layout, one session a mode and corner; not edited by hand.")
    print()
    print("Sessions (mode, corner, check, failing endpoints, worst slack in ps):")
    print()
    print("========  ======  =====  =======  ===========")
    print("Mode      Corner  Check  Failing  Worst slack")
    print("========  ======  =====  =======  ===========")
    for mode, corner, check, failing, worst in summaries:
        print(f"{mode:<8}  {corner:<6}  {check:<5}  {failing:>7}  {worst:>11}")
    print("========  ======  =====  =======  ===========")
    print()
    if not groups:
        print("No endpoint fails.")
        return
    print(f"Endpoints failing, and setup endpoints passing by less than {near:g} ps, by check, launch and capture")
    print("clock, and path class, worst first:")
    print()
    rows = []
    for key, ends in groups.items():
        worst = min(slack for slack, _ in ends)
        failing = sum(1 for slack, _ in ends if slack < 0)
        rows.append((key, failing, len(ends) - failing, worst, min(ends)[1]))
    rows.sort(key=lambda row: (row[0][0], row[0][1], row[0][2], row[3]))
    header = ("Mode", "Corner", "Check", "Clocks", "Class", "Failing", f"Within {near:g}", "Worst (ps)", "Worst endpoint")
    table = [header] + [(k[0], k[1], k[2], k[3], k[4], str(f), str(n), f"{w:.1f}", e) for k, f, n, w, e in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
