include = ["signoff/hopak_mmt.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "design.json"


# MODES
# clocks.sdc takes release 1.0's clk_adc period, 888.889 ps, when CLK_ADC_PERIOD is not set.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/hopak_mmt.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/hopak_mmt.gds"
