import json
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as file:
    design = json.load(file)


def moved(path):
    if path.startswith(("rtl/", "tb/")) and not path.startswith("rtl/models/"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
