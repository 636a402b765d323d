include = ["signoff/hopak_mmt_2l.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$r21/design.json"

[vars]
r21 = "build/r21"

# MODES
# Release 2.0's constraints. The mends add no clock: the clk_adc reset that bars a twiddle take is timed
# single-cycle into clk_d2 like every path between the synchronous domains. The clear arcs of the reset
# synchronizers are timed too, with their own bounds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/resets/clear_arcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$r21/synth/hopak_mmt.synth.v"
def = "$r21/pnr/final.def"
gds = "$r21/pnr/hopak_mmt.gds"

# FROZEN
# Release 2.1 drops into release 2.0's slot: same ports, pin shapes, pin order and outline.
[frozen]
start = "build/2l/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 in its slot and shares its LEF abstract"
