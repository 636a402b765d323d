include = ["signoff/hopak_mmt_2l.limits.toml", "signoff/hopak_mmt.common.toml"]
design = "$l2/design.json"

[vars]
l2 = "build/2l"

# MODES
# Release 1.3's constraints at release 1.0's clk_adc period. The second lane adds no clock: the second-slot map reads
# of both banks wait in their clk_adc registers and are timed single-cycle like the other macro paths.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$l2/synth/hopak_mmt.synth.v"
def = "$l2/pnr/final.def"
gds = "$l2/pnr/hopak_mmt.gds"

# ODD BINS
# Lane 1 takes only odd bins, and every locked case has its tones on even bins, so no locked run gives lane 1 a tone.
# The odd-bin case of the reference model (tests/lp_compare/odd_bins.py, written by make 2l-source) gives one in
# every image class of bins 1 to 63. The bench holds twelve runs at most, so it runs as an extra bench.
[[extra_bench]]
top = "hopak_mmt_tb"
files = ["$l2/source/tb/ahb_master.sv", "$l2/source/tb/ahb_monitor.sv", "$l2/source/tb/adc_source.sv",
  "$l2/source/tb/hopak_mmt_tb.sv"]
plusargs = ["+test=folded +case=odd_bins +cases=build/2l/cases"]
timescale = "1ns/1ps"

# OUTLINE
# The die that the first two-lane synthesis sized at 53 % and the first placement met, 224.370 x 149.580 um
# (floorplan notes, section Release 2.0 outline).
[[goal]]
figure = "die_area_um2"
max = 33561.3
