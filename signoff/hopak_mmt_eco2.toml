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
