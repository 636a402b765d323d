#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMITS = {"clk_adc": 350, "clk_d2": 420, "clk_d4": 420}
SKEW_LIMIT = 80
SINK = re.compile(r"^sink (\S+) (\S+) (\S+) (\S+) (\S+)$")
END = re.compile(r"^end (\S+) (\S+) (\d+) sinks$")


def fail(message):
    print(f"clock_leaves: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    """Sinks as pin -> {clock: arrival}, pin -> clock net, pin -> crossing roles, and the layout's file name."""
    if not path.is_file():
        fail(f"no {path}")
    arrivals, nets, roles = {}, {}, {}
    layout = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = SINK.match(line)
        if match and layout is None:
            pin, clock, arrival, net, crossing = match.groups()
            arrivals.setdefault(pin, {})
            if clock != "-":
                arrivals[pin][clock] = float(arrival)
            nets[pin] = net
            roles[pin] = [] if crossing == "-" else crossing.split(",")
            continue
        match = END.match(line)
        if match and layout is None and int(match.group(3)) == len(arrivals):
            layout = match.group(2)
            continue
        fail(f"{path} line {number} not read: {line}")
    if layout is None:
        fail(f"{path} ends before its last line, so its clock check did not finish")
    return arrivals, nets, roles, layout


def read_entries(path, keyword, width):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != keyword or len(fields) != width:
            fail(f"{path} line {number} not read: {line}")
        entries.append(fields[1:])
    if not entries:
        fail(f"{path} lists nothing")
    return entries


def spread(values):
    return (min(values), max(values)) if values else (None, None)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["::", ""]
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                                      for i, (cell, width) in enumerate(zip(row, widths))))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals at the touched leaves and crossing registers.")
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--after", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--register-map", required=True)
    arguments = parser.parse_args()

    bound = {fields[2] for fields in read_entries(arguments.binding, "cell", 5)}
    registers = read_entries(arguments.register_map, "register", 5)
    for register, spare, _, _ in registers:
        if spare not in bound:
            fail(f"{register} on {spare}, which the binding does not list")

    lines = []
    for corner in arguments.corners:
        before, before_nets, before_roles, before_layout = read_arrivals(arguments.before / f"{corner}.arrivals")
        after, after_nets, after_roles, after_layout = read_arrivals(arguments.after / f"{corner}.arrivals")
        title = f"Corner {corner}"
        lines += [title, "-" * len(title), "",
                  f"Before {before_layout} ({arguments.before}), after {after_layout} ({arguments.after}). Late arrivals "
                  "of the rising edge in ps.", ""]

        # LEAVES OF THE SPARE FLOPS
        leaves = {}
        spare_rows = []
        for register, spare, _, domain in registers:
            pin = f"{spare}/CLK"
            if pin not in after or domain not in after[pin]:
                fail(f"{register} on {spare} has no {domain} arrival after the ECO at {corner}")
            leaves.setdefault(after_nets[pin], domain)
            spare_rows.append([register, spare, domain, after_nets[pin], number(after[pin][domain])])
        lines += ["Registers on spare flops:", ""] + table(["register", "spare", "domain", "leaf", "arrival"], spare_rows)

        leaf_rows = []
        for net, domain in leaves.items():
            sinks_before = [pin for pin, name in before_nets.items() if name == net]
            sinks_after = [pin for pin, name in after_nets.items() if name == net]
            low_before, high_before = spread([before[pin][domain] for pin in sinks_before if domain in before[pin]])
            low_after, high_after = spread([after[pin][domain] for pin in sinks_after if domain in after[pin]])
            crossing = sum(1 for pin in sinks_after if after_roles.get(pin))
            leaf_rows.append([net, domain, len(sinks_before), len(sinks_after), number(low_before), number(high_before),
                              number(low_after), number(high_after), crossing])
        lines += ["Leaf nets that feed a used spare flop. The crossing registers are those on the leaf after the ECO, the spare "
                  "flops among them.", ""]
        lines += table(["leaf", "domain", "sinks before", "after", "min before", "max before", "min after", "max after",
                        "crossing registers"], leaf_rows)

        # DOMAINS
        domain_rows = []
        for domain in ("clk_adc", "clk_d2", "clk_d4", "hclk"):
            low_before, high_before = spread([clocks[domain] for clocks in before.values() if domain in clocks])
            low_after, high_after = spread([clocks[domain] for clocks in after.values() if domain in clocks])
            skew_before = None if low_before is None else high_before - low_before
            skew_after = None if low_after is None else high_after - low_after
            domain_rows.append([domain, number(high_before), number(high_after), INSERTION_LIMITS.get(domain, "-"),
                                number(skew_before), number(skew_after), SKEW_LIMIT])
        lines += ["Insertion delay and skew of each domain:", ""]
        lines += table(["domain", "max before", "max after", "limit", "skew before", "skew after", "limit"], domain_rows)

        # CROSSING REGISTERS
        crossing_rows = []
        pairs = sorted({role.split(":")[0] for roles in list(before_roles.values()) + list(after_roles.values())
                        for role in roles})
        for pair in pairs:
            launch_clock, capture_clock = pair.split("->")
            for side, clock in (("launch", launch_clock), ("capture", capture_clock)):
                tag = f"{pair}:{side}"
                pins_before = [pin for pin, roles in before_roles.items() if tag in roles and clock in before[pin]]
                pins_after = [pin for pin, roles in after_roles.items() if tag in roles and clock in after[pin]]
                low_before, high_before = spread([before[pin][clock] for pin in pins_before])
                low_after, high_after = spread([after[pin][clock] for pin in pins_after])
                shifts = [(abs(after[pin][clock] - before[pin][clock]), pin) for pin in pins_after
                          if pin in before and clock in before[pin]]
                shift, moved = max(shifts) if shifts else (None, "-")
                if shift is not None and shift < 0.05:
                    moved = "-"
                crossing_rows.append([pair, side, len(pins_before), len(pins_after), number(low_before),
                                      number(high_before), number(low_after), number(high_after), number(shift), moved])
        lines += ["Crossing registers, with the largest change of one register's arrival:", ""]
        lines += table(["crossing", "side", "before", "after", "min before", "max before", "min after", "max after",
                        "change", "register"], crossing_rows)

    heading = "Clock arrivals before and after a metal ECO"
    print("\n".join([heading, "=" * len(heading), "",
                     "Written by make clock-leaves (scripts/clock_leaves.py) from the clock check's sink arrivals, one "
                     "session a corner on each layout; not edited by hand.", ""] + lines).rstrip())


if __name__ == "__main__":
    main()
