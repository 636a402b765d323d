kind = "block"
kit = "asap7"
cells = 125000                 # twice the planned 62,500 placed standard cells at two lanes, spares included

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
macro_mw.fakeram7_64x256 = 3.0 # capture buffers
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 0.888889           # 1,125 MHz
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["clk_d4"]
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.106667]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["adc_*"]               # sample bus and valid
modes = ["func"]
input_ns = [0.36, 0.36]

[[timing.port]]
name = ["coef_*"]              # gains, skews and load strobe
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["h*", "irq"]           # AHB-Lite
modes = ["func"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                   # scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "frame_interval_ratio"   # measured frame interval over max(2700, 3584/lanes) clk_d2 cycles: 2,700 at two lanes
value = "bench_frame_cycles / max(2700, 3584 / bench_lanes)"
max = 1.0

[[goal]]
figure = "lanes"                  # the workload run's LANES register: this product has two
value = "bench_lanes"
min = 2
max = 2

# OUTLINE
[[goal]]
figure = "die_area_um2"           # the outline fixed at release 2.0's first layout: 224.370 x 149.580 um
max = 33561.3
