include = ["signoff/hopak_mmt_lp.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$eco2/design.json"

[vars]
eco2 = "build/eco2"

# MODES
# Release 1.3's constraints at release 1.0's clk_adc period. The new registers need no constraint of their own: the
# hclk to clk_d2 bounds are set by clock, and the clk_d2 to clk_d4 path is timed single-cycle like every path
# between the synchronous domains.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$eco2/synth/hopak_mmt.synth.v"
def = "$eco2/pnr/final.def"
gds = "$eco2/pnr/hopak_mmt.gds"

# FROZEN
# A metal-only change of release 1.4: its cells, places and fill stay, and so do the ports, pin shapes, pin order
# and outline of release 1.1's slot.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.5 is made on the metal and via masks of release 1.4's wafers, in release 1.1's slot"

# ECO FIGURES
# Bounds set from the ECO netlist (eco/hold_eco.v) and its binding before the sign-off run. No cell is added,
# removed, moved or resized, since the 33 cells of the netlist are spares of release 1.4. The nets that can be
# routed again are the 33 new nets (one for each cell output), the 21 design nets that the netlist reads, the 6
# further nets that lose a moved pin, the two tie nets of each of the 6 groups used, and the 3 clock leaves that gain
# a flop (both hclk flops share one leaf): 75. Every other signal wire is held during the ECO's route.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 75

# CROSSINGS
# The HOLD bit of the held configuration bus is spare_g56_dff1 (register map of the metal ECO). The hclk to clk_d2
# bounds of the configuration bus are set by clock, so the constraints need no new name.
[[crossing]]
scheme = "qualified"
from = ["spare_g56_dff1"]
reason = "the HOLD bit of the held configuration bus, loaded only while the handshake is idle and copied by clk_d2 once the synchronized request is high, as the rest of the bus"
