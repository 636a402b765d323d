"""Write the design file of a patched copy of the source.

Usage: eco_design.py DESIGN.json FOLDER [CLK_ADC_PERIOD_PS] [--model] [--run OLD NEW ...] > FOLDER/../design.json

The copy's RTL and bench lie under FOLDER; the release's cases, model, specification and macro models stay where
they are. With a period, clk_adc's period and target are set to it, so that bench, gate-level simulation and power
run at that clock. With --model, the copy holds the model too. --run replaces the bench run whose plusargs are OLD
with NEW.
"""
import json
import sys

arguments = []
copied_model = False
replaced_runs = []
given = sys.argv[1:]
while given:
    argument = given.pop(0)
    if argument == "--model":
        copied_model = True
    elif argument == "--run":
        if len(given) < 2:
            sys.exit(__doc__)
        replaced_runs.append((given.pop(0), given.pop(0)))
    else:
        arguments.append(argument)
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
for old, new in replaced_runs:
    runs = design["bench"]["plusargs"]
    if runs.count(old) != 1:
        sys.exit(f"eco_design: no single bench run {old}")
    runs[runs.index(old)] = new
json.dump(design, sys.stdout, indent=2)
print()
