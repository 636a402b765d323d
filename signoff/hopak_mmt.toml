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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes every beat as a single transfer, so sequential and non-sequential beats are alike, and ignores the protection attributes, as the interface notes state"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_clock_reset.u_adc_reset_sync.first_stage", "u_clock_reset.u_adc_reset_sync.release_n"]
modes = ["func"]
reason = "the converter reset is asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_reset.u_h_reset_sync.first_stage", "u_clock_reset.u_h_reset_sync.release_n"]
modes = ["func"]
reason = "the register-file reset is asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.twiddle_request", "u_ahb_regs.u_status_receive.acknowledge", "u_frame_seq.status_request", "u_frame_seq.u_config_receive.acknowledge", "u_frame_seq.u_twiddle_receive.acknowledge"]
reason = "requests and acknowledges of the three four-phase handshakes between hclk and clk_d2"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_seq.idle", "u_clock_reset.adc_reset"]
reason = "the core's idle flag and reset state, read as levels in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_bus", "u_ahb_regs.twiddle_address", "u_ahb_regs.twiddle_data"]
reason = "held buses, loaded only while their handshake is idle and copied by clk_d2 once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_frame_seq.status_bus", "u_frame_seq.twiddle_accepted"]
reason = "the status bus and the twiddle answer are held until the acknowledge, and copied by hclk once the synchronized request or acknowledge is high"

[[crossing]]
scheme = "other"
from = ["u_ahb_regs.status_copy"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs are driven by the last flop of each chain and are not used in functional operation"
