include = "signoff/hopak_mmt.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = "rtl/models/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.sv"

[[macro]]
name = "fakeram7_256x32"
model = "rtl/models/fakeram7_256x32.sv"

[files]
synth = "build/synth/hopak_mmt.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/hopak_mmt.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
