include = ["signoff/hopak_mmt.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/hopak_mmt.synth.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/hopak_mmt.gds"
