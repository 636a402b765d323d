[[macro]]
name = "fakeram7_64x256"
model = "rtl/models/fakeram7_64x256.sv"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.sv"

[[macro]]
name = "fakeram7_256x32"
model = "rtl/models/fakeram7_256x32.sv"

# MODES
# Each configuration states its own modes, since included files cannot override one another and the speed grade's
# set another clk_adc period.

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of clock domain along a scan chain, placed at stitching; open while their clock is low, they hold the bit for half a scan_clk period so that shift hold does not depend on the skew between two clock trees"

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

# Chain 0 runs from its hclk segment through scan_lockup_0_0 into the first flop of its clk_d2 segment. The
# path carries data only in shift mode, where both segments run on scan_clk, and the hclk to clk_d2 max-delay bounds
# it in functional timing. It has no entry: with scan_en at 0 in func the scan input is deselected and the search
# finds no crossing there, shift mode is not searched, and an entry that matches no crossing fails.
