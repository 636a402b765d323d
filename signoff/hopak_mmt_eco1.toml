include = ["signoff/hopak_mmt.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$eco/design.json"

[vars]
eco = "build/eco1"

# MODES
# clocks.sdc takes release 1.0's clk_adc period, 888.889 ps, when CLK_ADC_PERIOD is not set.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$eco/synth/hopak_mmt.synth.v"
def = "$eco/pnr/final.def"
gds = "$eco/pnr/hopak_mmt.gds"

# FROZEN
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO FIGURES
# Bounds set from the patched cone of u_coef_out.coef_load before the ECO was run: 8 gates fed by
# 5 registers, so at most 8 cells are added, and each of the cone's 13 nets is a new net or one net
# of the release, which with the D net that the register leaves makes at most 14 rerouted. The
# release's D net keeps two other loads, so no gate falls dead, and every other cell stays locked.
[[goal]]
figure = "cells_added"
max = 8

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
max = 14
