#!/usr/bin/env python3
"""Usage:
  assertions.py runs OUTPUT EXPECTED.json NAME,DESIGN.json,SOURCE ... > RUNS
  assertions.py report RUNS EXPECTED.json

SOURCE is the folder that holds the copy's rtl/ and tb/. A line of RUNS is one simulation: folder, case, clk_adc
period in ns, the files in the simulator's order and the run's further plusargs.
"""
import json
import re
import sys
from pathlib import Path

CELL_MODELS = "tests/cell_models.sv"
ASSERTION = re.compile(r"^ERROR: (\S+:\d+): \[ProcAssertFail\] concurrent assertion failed$")
ASSERTION_PLACE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)$")
BENCH_START = re.compile(r"^test (\S+), clk_adc ([0-9.]+) ns$")
SIMULATOR_ERROR = re.compile(r"^(ERROR|%Error|Error|FATAL|Fatal|%Fatal)|\b(error|fatal):|assertion failed|ProcAssert")
TIMEOUT_STATUS = 124
ASSERTION_STATUS = 1


def fail(text):
    sys.exit(f"assertions: {text}")


def runs_of(design):
    """Return each run as its test name and its further plusargs."""
    plusargs = design["bench"]["plusargs"]
    runs = []
    for argument in plusargs:
        words = argument.split()
        if not words or not words[0].startswith("+test=") or not all(word.startswith("+") for word in words):
            fail(f"bench run other than +test=NAME and plusargs: {argument}")
        runs.append((words[0][len("+test="):], words[1:]))
    if not runs:
        fail("no bench run")
    return runs


def cases_of(design):
    return [name for name, _ in runs_of(design)]


def period_of(design):
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_adc"]
    if len(periods) != 1:
        fail("no single clk_adc clock in a design file")
    return periods[0]


def write_runs(output, expected_path, copies):
    expected = cases_of(json.loads(Path(expected_path).read_text()))
    for copy in copies:
        fields = copy.split(",")
        if len(fields) != 3:
            fail(f"copy {copy} is not NAME,DESIGN.json,SOURCE")
        name, design_path, source = fields
        if not Path(design_path).is_file():
            fail(f"{name}: no design file {design_path}")
        design = json.loads(Path(design_path).read_text())
        runs = runs_of(design)
        cases = [case for case, _ in runs]
        if sorted(cases) != sorted(expected):
            fail(f"{name}: bench cases {cases} differ from {expected}")

        rtl = []
        for pattern in design["files"]:
            found = sorted(str(path) for path in Path(".").glob(pattern))
            if not found:
                fail(f"{name}: {pattern} matches no file")
            rtl += found
        models = sorted(str(path) for path in Path(source).glob("rtl/models/*.sv"))
        bench = design["bench"]["files"]
        if not models:
            fail(f"{name}: no SRAM models under {source}/rtl/models")
        if not any(path.endswith("rtl/hopak_mmt.sv") for path in rtl):
            fail(f"{name}: no top RTL among {design['files']}")
        files = [CELL_MODELS] + rtl + models + bench
        for path in files:
            if not Path(path).is_file():
                fail(f"{name}: cannot read {path}")

        folder = Path(output) / name
        for case, further in runs:
            print(folder, case, period_of(design), *files, *further)


def read_run(folder, case, period):
    """Return the result word and its details."""
    log = folder / f"{case}.log"
    status_file = folder / f"{case}.status"
    if not log.is_file():
        return "ERROR", [f"no log {log}"]
    if not status_file.is_file():
        return "ERROR", [f"no exit status beside {log}"]
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        return "ERROR", [f"exit status '{status_text}' unreadable"]
    status = int(status_text)
    if status == TIMEOUT_STATUS:
        return "ERROR", ["time-out"]

    failures = {}
    problems = []
    started = False
    verdict = None
    lines = log.read_text(errors="replace").splitlines()
    skip = False
    for number, line in enumerate(lines):
        if skip:
            skip = False
            continue
        assertion = ASSERTION.match(line)
        if assertion:
            place = ASSERTION_PLACE.match(lines[number + 1]) if number + 1 < len(lines) else None
            if not place:
                problems.append(f"unparsed assertion report: {line.strip()[:100]}")
                continue
            skip = True
            scope = place.group(2)
            count, first = failures.get(scope, (0, int(place.group(1))))
            failures[scope] = (count + 1, first)
            continue
        start = BENCH_START.match(line)
        if start:
            started = True
            if start.group(1) != case or abs(float(start.group(2)) - period) > 1e-6:
                problems.append(f"ran {start.group(1)} at {start.group(2)} ns, not {case} at {period} ns")
        elif line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
        elif SIMULATOR_ERROR.search(line):
            problems.append(f"unparsed line: {line.strip()[:100]}")

    if not started:
        problems.append("the bench did not start")
    if verdict is None:
        problems.append("no bench verdict")
    elif verdict == "fail":
        problems.append("BENCH FAIL")
    if status != 0 and (status != ASSERTION_STATUS or not failures):
        problems.append(f"exit {status}")
    if status == 0 and failures:
        problems.append("exit 0 despite failed assertions")

    details = [f"{scope} x{count} from {first / 1000:.3f} ns" for scope, (count, first) in sorted(failures.items())]
    if problems:
        return "ERROR", problems + details
    if failures:
        return "FAIL", details
    return "pass", []


def report(runs_path, expected_path):
    expected = cases_of(json.loads(Path(expected_path).read_text()))
    runs = [line.split() for line in Path(runs_path).read_text().splitlines() if line.strip()]
    if not runs:
        fail(f"{runs_path} lists no run")
    counts = {}
    bad = 0
    for fields in runs:
        folder, case, period = Path(fields[0]), fields[1], float(fields[2])
        result, details = read_run(folder, case, period)
        counts.setdefault(folder.name, []).append(case)
        if result != "pass":
            bad += 1
        print(f"{folder.name:<12} {case:<12} {result:<5} {'; '.join(details)}".rstrip())

    for name, cases in counts.items():
        if sorted(cases) != sorted(expected):
            missing = sorted(set(expected) - set(cases))
            print(f"{name:<12} ran {len(cases)} cases where {len(expected)} are listed, missing {missing}")
            bad += 1
    copies = f"{len(counts)} copies" if len(counts) > 1 else "1 copy"
    summary = f"{len(runs)} runs, {copies} of {len(expected)} cases"
    if bad:
        print(f"ASSERTIONS FAIL: {bad} of {summary}")
        return 1
    print(f"ASSERTIONS PASS: {summary}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "runs":
        write_runs(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "report":
        sys.exit(report(sys.argv[2], sys.argv[3]))
    else:
        sys.exit(__doc__)
