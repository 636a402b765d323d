include = ["signoff/hopak_mmt.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "design.json"

[files]
synth = "build/synth/hopak_mmt.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/hopak_mmt.gds"
