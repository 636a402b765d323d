#!/usr/bin/env python3
"""Write bad copies of the hand-off views for the views check.

The LEF loses its first signal pin and gains an M3 obstruction in the
keep-out; the fast view is the slow one relabelled, as a view written with
several corners loaded would be. Usage: views_bad.py VIEWS_DIR OUT_DIR

# expect: lef_pins
# expect: lef_keepout
# expect: lib_corners_coef_load
"""

import pathlib
import re
import sys

views, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

lef = (views / "hopak_mmt.lef").read_text()
pin = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", lef, re.M | re.S)
if not pin or "USE POWER" in pin.group(0):
    sys.exit("views_bad: no signal pin first in the LEF")
lef = lef.replace(pin.group(0), "", 1)
size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
width = float(size.group(1))
stray = f"    LAYER M3 ;\n     RECT  {width - 10:g} 5 {width - 5:g} 10 ;\n  END\nEND hopak_mmt"
lef, count = re.subn(r"  END\nEND hopak_mmt", stray, lef, count=1)
if count != 1:
    sys.exit("views_bad: no end of OBS in the LEF")
(out / "hopak_mmt.lef").write_text(lef)

for corner in ("ss", "tt"):
    (out / f"hopak_mmt_{corner}.lib").write_text((views / f"hopak_mmt_{corner}.lib").read_text())
fast = (views / "hopak_mmt_ss.lib").read_text()
fast = re.sub(r"nom_voltage\s*:\s*[0-9.]+", "nom_voltage : 0.77", fast, count=1)
(out / "hopak_mmt_ff.lib").write_text(fast)
