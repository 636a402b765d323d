include = ["signoff/hopak_mmt_lp.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$r16/design.json"

[vars]
r16 = "build/r16"

# MODES
# Release 1.3's constraints at release 1.0's clk_adc period. The mends add no clock: the clk_adc reset that bars a
# twiddle take is timed single-cycle into clk_d2 like every path between the synchronous domains. The clear arcs of
# the reset synchronizers are timed too, with their own bounds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/resets/clear_arcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$r16/synth/hopak_mmt.synth.v"
def = "$r16/pnr/final.def"
gds = "$r16/pnr/hopak_mmt.gds"

# FROZEN
# Release 1.6 drops into release 1.4's slot, which is release 1.1's: same ports, pin shapes, pin order and outline.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the slot of releases 1.1 to 1.5 and shares their LEF abstract"
