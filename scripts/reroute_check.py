"""Compare the signal wires of a metal ECO's layout with those of its start, net by net.

Usage: reroute_check.py --start START.def --eco ECO.def --nets METAL_ECO_NETS.txt [--report REPORT.txt]

The nets file is written by the metal ECO stage: 'touched NAME' for each signal net whose pins changed and 'leaf
NAME' for each clock leaf that gains a flop. Every other net of the start must keep its wires exactly. A leaf must
keep every wire segment and via but one; what it loses is listed, and so are the router's patches, which the
router redraws on each net that it routes. A touched net may change freely. A net that only the ECO holds must be
touched.
"""
import argparse
import sys


def stop(message):
    print(f"reroute_check: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    # Each net's routed shapes, split into wires (paths and vias) and patches (RECT).
    nets = {}
    name = None
    inside = False
    try:
        lines = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in lines:
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside or not text:
            continue
        shape = None
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = ([], [])
            if "+ ROUTED" in text:
                shape = text[text.index("+ ROUTED") + len("+ ROUTED"):]
        elif text.startswith("+ ROUTED"):
            shape = text[len("+ ROUTED"):]
        elif text.startswith("NEW "):
            shape = text[len("NEW "):]
        elif name is None:
            stop(f"{path}: cannot read '{text[:60]}'")
        if shape is not None:
            shape = " ".join(shape.rstrip(";").split())
            nets[name][1 if " RECT " in f" {shape} " else 0].append(shape)
    if not inside:
        stop(f"{path} has no NETS section")
    if not nets:
        stop(f"{path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    touched, leaves = set(), set()
    try:
        for line in open(options.nets):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("touched", "leaf"):
                stop(f"{options.nets}: cannot read '{line.strip()}'")
            (touched if fields[0] == "touched" else leaves).add(fields[1])
    except OSError as error:
        stop(f"cannot read {options.nets}: {error}")
    if not touched or not leaves:
        stop(f"{options.nets} lists no touched net or no leaf")

    start = read_nets(options.start)
    eco = read_nets(options.eco)
    lines = []
    failures = 0

    # NETS OF THE START
    changed = 0
    for name, (wires, patches) in sorted(start.items()):
        if name not in eco:
            lines.append(f"FAIL net {name} of the start is missing")
            failures += 1
            continue
        new_wires, new_patches = eco[name]
        if sorted(wires) == sorted(new_wires) and sorted(patches) == sorted(new_patches):
            continue
        changed += 1
        kept = len(set(wires) & set(new_wires))
        lost = sorted(set(wires) - set(new_wires))
        lost_patches = sorted(set(patches) - set(new_patches))
        summary = (f"{name}: {kept} of {len(wires)} wire segments kept, {len(set(new_wires) - set(wires))} added, "
                   f"{len(lost_patches)} of {len(patches)} patches redrawn")
        if name in touched:
            lines.append(f"touched {summary}")
        elif name in leaves:
            verdict = "PASS" if len(lost) <= 1 else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{verdict} leaf {summary}")
            lines.extend(f"  lost {shape}" for shape in lost + lost_patches)
        else:
            lines.append(f"FAIL held {summary}")
            lines.extend(f"  lost {shape}" for shape in lost[:5] + lost_patches[:5])
            failures += 1

    # NETS OF THE ECO
    added = sorted(set(eco) - set(start))
    for name in added:
        if name not in touched:
            lines.append(f"FAIL net {name} is new but not touched by the stage")
            failures += 1
    for name in sorted(touched | leaves):
        if name not in eco:
            lines.append(f"FAIL net {name} of the stage is not in {options.eco}")
            failures += 1

    held = len(start) - changed
    lines.append(f"reroute_check: {changed} nets of the start changed, {len(added)} new, {held} held unchanged, "
                 f"{failures} failed")
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as file:
            file.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
