include = ["signoff/hopak_mmt_lp.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$lp/design.json"

[vars]
lp = "build/lp"

# MODES
# Release 1.1's constraints at release 1.0's clk_adc period, 888.889 ps. The gated macro and register clocks are the
# same clocks as before, so no clock is added; the gates' enables are timed by the clock-gating checks.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$lp/synth/hopak_mmt.synth.v"
def = "$lp/pnr/final.def"
gds = "$lp/pnr/hopak_mmt.gds"

# FROZEN
# Release 1.3 drops into release 1.1's slot: same ports, pin shapes, pin order and outline.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 shares release 1.1's LEF abstract and slot in the SoC floorplan"
