"""Write the design file of a patched copy of the source.

Usage: eco_design.py DESIGN.json FOLDER [CLK_ADC_PERIOD_PS] [--model] > FOLDER/../design.json

The copy's RTL and bench lie under FOLDER; the release's cases, model, specification and macro models stay where
they are. With a period, clk_adc's period and target are set to it, so that bench, gate-level simulation and power
run at that clock. With --model, the copy holds the model too.
"""
import json
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--model"]
copied_model = "--model" in sys.argv[1:]
if len(arguments) not in (2, 3):
    sys.exit(__doc__)
source, folder = arguments[0], arguments[1]
with open(source) as file:
    design = json.load(file)


def moved(path):
    copied = ("rtl/", "tb/", "model/") if copied_model else ("rtl/", "tb/")
    if path.startswith(copied) and not path.startswith("rtl/models/"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if len(arguments) == 3:
    period_ns = float(arguments[2]) / 1000
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_adc"]
    if len(clocks) != 1:
        sys.exit("eco_design: no clk_adc clock in the design file")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
json.dump(design, sys.stdout, indent=2)
print()
