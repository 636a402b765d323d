include = ["signoff/hopak_mmt.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$eco/design.json"

[vars]
eco = "build/eco1"

[files]
synth = "$eco/synth/hopak_mmt.synth.v"
def = "$eco/pnr/final.def"
gds = "$eco/pnr/hopak_mmt.gds"

# FROZEN
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
