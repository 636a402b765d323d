"""Write the design file of a patched copy of the source.

Usage: eco_design.py DESIGN.json FOLDER [CLK_ADC_PERIOD_PS] > FOLDER/../design.json

The copy's RTL and bench lie under FOLDER; the release's cases, model, specification and macro models stay where
they are. With a period, clk_adc's period and target are set to it, so that bench, gate-level simulation and power
run at that clock.
"""
import json
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
source, folder = sys.argv[1], sys.argv[2]
with open(source) as file:
    design = json.load(file)


def moved(path):
    if path.startswith(("rtl/", "tb/")) and not path.startswith("rtl/models/"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if len(sys.argv) == 4:
    period_ns = float(sys.argv[3]) / 1000
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_adc"]
    if len(clocks) != 1:
        sys.exit("eco_design: no clk_adc clock in the design file")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
json.dump(design, sys.stdout, indent=2)
print()
