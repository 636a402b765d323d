#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

PORTS = {
    "clk_adc": ["coef_gain", "coef_skew", "coef_load"],
    "hclk": ["hrdata", "hreadyout", "hresp", "irq"],
    "scan_clk": ["scan_out"],
}
MACROS = [
    "u_capture.u_buffer0.u_ram",
    "u_capture.u_buffer1.u_ram",
    "u_fft.u_bank0.u_ram",
    "u_fft.u_bank1.u_ram",
    "u_fft.u_bank2.u_ram",
    "u_fft.u_bank3.u_ram",
    "u_fft.u_twiddle.u_ram",
    "u_power_map.u_map0.u_ram",
    "u_power_map.u_map1.u_ram",
    "u_power_map.u_map2.u_ram",
    "u_power_map.u_map3.u_ram",
]
MAP_MACRO = re.compile(r"u_power_map\.u_map([0-3])\.u_ram$")
SHOWN = 5
ASSERTION = re.compile(r"^ERROR: \S+: \[ProcAssertFail\] concurrent assertion failed$")
ASSERTION_PLACE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)$")
SIMULATOR_ERROR = re.compile(r"^(ERROR|%Error|Error)|\berror:|\bfatal\b", re.IGNORECASE)
REFERENCE = "release 1.1"
LANES = 1


class Run:
    def __init__(self, path):
        self.path = path
        self.problems = []
        self.traced = True
        self.passed = False
        self.ports = {clock: [] for clock in PORTS}
        self.port_edges = {}
        self.writes = collections.Counter()
        self.reads = set()
        self.macro_ends = {}
        self.search = {}
        self.search_end = False
        self.assertions = set()
        self.errors = []
        self.read_log()

    def macro_name(self, text):
        text = re.sub(r"^.*?\.dut\.", "", text)
        return re.sub(r"\.u_trace$", "", text)

    def read_log(self):
        if not self.path.is_file():
            self.problems.append(f"no trace {self.path}")
            self.traced = False
            return
        status = self.path.with_suffix(".status")
        code = status.read_text().strip() if status.is_file() else "missing"
        lines = self.path.read_text().splitlines()
        for number, line in enumerate(lines):
            if line.startswith("BENCH PASS"):
                self.passed = True
            elif line.startswith("LP"):
                if not self.read_trace_line(line.split()):
                    self.traced = False
                    self.problems.append(f"unparsed line in {self.path.name}: {line.strip()[:100]}")
            elif ASSERTION.match(line) and number + 1 < len(lines) and ASSERTION_PLACE.match(lines[number + 1]):
                place = ASSERTION_PLACE.match(lines[number + 1])
                self.assertions.add((int(place.group(1)), re.sub(r"^.*?\.dut\.", "", place.group(2))))
            elif SIMULATOR_ERROR.search(line):
                self.errors.append(line.strip()[:100])
        if code != "0" and (code != "1" or not self.assertions or self.errors):
            self.problems.append(f"simulator exit {code} ({self.path})")
        self.problems += [f"simulator error in {self.path.name}: {line}" for line in self.errors[:SHOWN]]
        if not self.passed:
            self.problems.append(f"no BENCH PASS in {self.path}")
        for clock in PORTS:
            if self.port_edges.get(clock, 0) == 0:
                self.traced = False
                self.problems.append(f"no {clock} edges traced in {self.path.name}")
        for macro in MACROS:
            if macro not in self.macro_ends:
                self.traced = False
                self.problems.append(f"no trace end of {macro} in {self.path.name}")
        if not self.search_end:
            self.traced = False
            self.problems.append(f"no trace end of pair search in {self.path.name}")

    def read_trace_line(self, words):
        kind = words[0]
        if kind == "LPP" and len(words) >= 4 and words[1] in PORTS:
            values = words[4:]
            if len(values) != len(PORTS[words[1]]):
                return False
            self.ports[words[1]].append((int(words[2]), int(words[3]), values))
        elif kind == "LPP_END" and len(words) == 3 and words[1] in PORTS:
            self.port_edges[words[1]] = int(words[2])
        elif kind == "LPM" and len(words) >= 5 and words[2] == "W" and len(words) == 6:
            self.writes[(int(words[1]), self.macro_name(words[3]), "write", words[4], words[5])] += 1
        elif kind == "LPM" and words[2] == "X" and len(words) == 8:
            self.writes[(int(words[1]), self.macro_name(words[3]), "unknown access", " ".join(words[4:6]),
                         " ".join(words[6:]))] += 1
        elif kind == "LPM" and words[2] == "R" and len(words) == 5:
            self.reads.add((int(words[1]), self.macro_name(words[3]), words[4]))
        elif kind == "LPM_END" and len(words) == 3:
            self.macro_ends[self.macro_name(words[1])] = int(words[2])
        elif kind == "LPS" and len(words) == 5:
            self.search[int(words[1])] = (words[2], words[3], words[4])
        elif kind == "LPS_END" and len(words) == 2:
            self.search_end = True
        else:
            return False
        return True


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:.3f} ns"


def compare_ports(copy, release):
    differences = []
    compared = {}
    for clock, names in PORTS.items():
        edges = copy.port_edges.get(clock, 0)
        if edges != release.port_edges.get(clock, 0):
            differences.append(f"{clock}: {edges} edges in the copy, {release.port_edges.get(clock, 0)} in {REFERENCE}")
            continue
        compared[clock] = edges
        changes = {"copy": {edge: (time, values) for edge, time, values in copy.ports[clock]},
                   "release": {edge: (time, values) for edge, time, values in release.ports[clock]}}
        current = {"copy": None, "release": None}
        for edge in sorted(set(changes["copy"]) | set(changes["release"])):
            for run in current:
                if edge in changes[run]:
                    current[run] = changes[run][edge]
            copy_values = current["copy"][1] if current["copy"] else None
            release_values = current["release"][1] if current["release"] else None
            if copy_values != release_values:
                time = max(changes[run][edge][0] for run in changes if edge in changes[run])
                for index, name in enumerate(names):
                    if copy_values is None or release_values is None or copy_values[index] != release_values[index]:
                        copy_value = copy_values[index] if copy_values else "none"
                        release_value = release_values[index] if release_values else "none"
                        differences.append(f"port {name} at {clock} edge {edge}, {nanoseconds(time)}: "
                                           f"copy {copy_value}, {REFERENCE} {release_value}")
    return differences, compared


def compare_writes(copy, release):
    differences = []
    for access in sorted((copy.writes - release.writes) + (release.writes - copy.writes)):
        time, macro, kind, address, data = access
        where = "only in the copy" if copy.writes[access] > release.writes[access] else f"only in {REFERENCE}"
        differences.append(f"macro {macro} {kind} at {nanoseconds(time)}, address {address}, data {data}: {where}")
    return differences


def read_may_be_missing(release, access):
    # A search read of a previous-map bank whose parity differs from the searched bin's parity (pair search's bin_2
    # at that edge) delivers data that no unit takes, so the copy may leave it out. Every other read must be kept.
    # At two lanes lane 1 takes the odd bank in both slots, so no read may be left out.
    if LANES != 1:
        return False
    time, macro, _ = access
    match = MAP_MACRO.search(macro)
    if not match or time not in release.search:
        return False
    search_read, current_is_b, bin_parity = release.search[time]
    index = int(match.group(1))
    previous = str(index // 2) != current_is_b
    return search_read == "1" and previous and bin_parity in "01" and str(index % 2) != bin_parity


def compare_reads(copy, release):
    differences = []
    for time, macro, address in sorted(copy.reads - release.reads):
        differences.append(f"macro {macro} read at {nanoseconds(time)}, address {address}: not made by {REFERENCE}")
    left_out = 0
    for access in sorted(release.reads - copy.reads):
        if read_may_be_missing(release, access):
            left_out += 1
        else:
            time, macro, address = access
            differences.append(f"macro {macro} read at {nanoseconds(time)}, address {address}: "
                               f"made by {REFERENCE}, missing in the copy")
    return differences, left_out


def report(case, check, differences, summary, noun="differences"):
    if differences:
        print(f"FAIL {case} {check}: {len(differences)} {noun}")
        for line in differences[:SHOWN]:
            print(f"  {line}")
        return False
    print(f"PASS {case} {check}: {summary}")
    return True


def main():
    global REFERENCE, LANES
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path)
    parser.add_argument("release", type=Path)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--reference", default=REFERENCE, help="name of the reference run in the report")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=LANES)
    parser.add_argument("--name", default="lp-compare", help="name of the check in the verdict line")
    parser.add_argument("--compare-failing-runs", action="store_true",
                        help="compare complete traces of a case whose bench failed, which still fails the case")
    arguments = parser.parse_args()
    REFERENCE = arguments.reference
    LANES = arguments.lanes

    failed = []
    for case in arguments.cases:
        copy = Run(arguments.copy / f"{case}.log")
        release = Run(arguments.release / f"{case}.log")
        problems = copy.problems + release.problems
        if problems:
            report(case, "runs", problems, "", "problems")
            failed.append(case)
            if not (arguments.compare_failing_runs and copy.traced and release.traced):
                continue

        # A design assertion that fails in both runs at the same edge belongs to release 1.1's own RTL, so it is
        # printed and the traces are still compared. One that fails in only one run is a difference.
        assertion_differences = [f"assertion {scope} at {nanoseconds(time)}: only in the copy"
                                 for time, scope in sorted(copy.assertions - release.assertions)]
        assertion_differences += [f"assertion {scope} at {nanoseconds(time)}: only in {REFERENCE}"
                                  for time, scope in sorted(release.assertions - copy.assertions)]
        assertions_pass = not assertion_differences or report(case, "assertions", assertion_differences, "")
        for time, scope in sorted(copy.assertions & release.assertions):
            print(f"NOTE {case}: assertion {scope} failed at {nanoseconds(time)} in both runs")

        port_differences, compared = compare_ports(copy, release)
        edges = ", ".join(f"{count} {clock}" for clock, count in compared.items())
        ports_pass = report(case, "ports", port_differences, f"{edges} edges")

        write_differences = compare_writes(copy, release)
        unknown = sum(count for access, count in release.writes.items() if access[2] == "unknown access")
        writes_pass = report(case, "writes", write_differences,
                             f"{sum(release.writes.values()) - unknown} writes, {unknown} edges with ce_in unknown")

        read_differences, left_out = compare_reads(copy, release)
        if LANES == 1:
            left_out_text = f"{left_out} of {REFERENCE}'s left out (previous map, other parity)"
        else:
            left_out_text = f"none of {REFERENCE}'s left out"
        reads_pass = report(case, "reads", read_differences, f"{len(copy.reads)} reads, {left_out_text}")
        if not (assertions_pass and ports_pass and writes_pass and reads_pass) and case not in failed:
            failed.append(case)

    if failed:
        print(f"{arguments.name} FAIL: {len(failed)} of {len(arguments.cases)} cases differ ({' '.join(failed)})")
        return 1
    print(f"{arguments.name} PASS: {len(arguments.cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
