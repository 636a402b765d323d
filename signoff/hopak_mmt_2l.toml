include = ["signoff/hopak_mmt_2l.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$l2/design.json"

[vars]
l2 = "build/2l"

# MODES
# Release 1.3's constraints at release 1.0's clk_adc period. The second lane adds no clock: the second-slot map reads
# of both banks wait in their clk_adc registers and are timed single-cycle like the other macro paths.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$l2/synth/hopak_mmt.synth.v"
def = "$l2/pnr/final.def"
gds = "$l2/pnr/hopak_mmt.gds"
