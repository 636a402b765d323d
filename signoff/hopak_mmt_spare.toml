include = ["signoff/hopak_mmt_lp.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$spare/design.json"

[vars]
spare = "build/spare"

# MODES
# Release 1.3's constraints at release 1.0's clk_adc period. The spare cells add no clock and no path, since every
# spare input is tied.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/lp/synth/hopak_mmt.synth.v"
def = "$spare/pnr/final.def"
gds = "$spare/pnr/hopak_mmt.gds"

# FROZEN
# Release 1.4 drops into release 1.1's slot: same ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 shares release 1.1's LEF abstract and slot in the SoC floorplan"
