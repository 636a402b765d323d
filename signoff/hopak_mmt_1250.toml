include = ["signoff/hopak_mmt_1250.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$sg/design.json"

[vars]
sg = "build/sg1250"

# MODES
# The speed grade's clk_adc period; clocks.sdc derives the divided periods, the setup uncertainties and the
# one-destination-period bounds from it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_ADC_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_ADC_PERIOD = "800" }

[files]
synth = "$sg/synth/hopak_mmt.synth.v"
def = "$sg/pnr/final.def"
gds = "$sg/pnr/hopak_mmt.gds"

# FROZEN
# The speed grade drops into release 1.1's slot: same ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade shares release 1.1's LEF abstract and slot in the SoC floorplan"
