# scan_mode and scan_en stay free, so that layout also times and repairs the shift paths behind the clock gates,
# which no rising edge passes while the test enable is held at 1.
set sdc_mode flow
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]

# SHIFT BUDGETS OF THE FUNCTIONAL PORTS
# In shift every data port is timed on scan_clk, hold included. The functional ports get those budgets here on top
# of their own, so that hold repair covers both modes.
set shift_inputs [get_ports {adc_data adc_valid hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set shift_outputs [get_ports {coef_gain coef_skew coef_load hrdata hreadyout hresp irq}]
set_input_delay {*}$tester -max 3000 -add_delay $shift_inputs
set_input_delay {*}$tester -min 0 -add_delay $shift_inputs
set_output_delay {*}$tester -max 3000 -add_delay $shift_outputs
set_output_delay {*}$tester -min 0 -add_delay $shift_outputs

# Sign-off counts the shift budgets from scan_clk's mean arrival over every register, most of which lie in the
# divided domains. Here scan_clk stops at the clock gates and reaches only the clk_adc-root and hclk registers. After
# the tree, every port therefore also gets the shift hold budget counted from the mean arrival of scan_d2 and of
# scan_d4, which carry scan_clk through the gates; before it, the scan ports take it from clk_d2 and clk_d4, so that
# the heads and tails of their chains are repaired too. Setup in shift has nanoseconds to spare and is left to
# scan_clk.
if {"scan_d2" in $scan_clocks} {
    set divided_clocks {scan_d2 scan_d4}
    set hold_inputs [get_ports {adc_data adc_valid hsel haddr htrans hwrite hsize hburst hprot hwdata hready scan_in}]
    set hold_outputs [get_ports {coef_gain coef_skew coef_load hrdata hreadyout hresp irq scan_out}]
} else {
    set divided_clocks {clk_d2 clk_d4}
    set hold_inputs [get_ports scan_in]
    set hold_outputs [get_ports scan_out]
}
foreach clock $divided_clocks {
    set divided [at_mean_arrival $clock]
    set_input_delay {*}$divided -min 0 -add_delay $hold_inputs
    set_output_delay {*}$divided -min 0 -add_delay $hold_outputs
}

# ROOT MUX SELECTS
# scan_mode is set before any clock runs, and the sign-off modes hold it by case analysis. Left free here, it meets
# a gating check at each root mux that misses hold by half a scan_clk period, so that check is left out of layout.
set_disable_inferred_clock_gating [get_cells {u_clock_reset.u_adc_mux.u_cell u_clock_reset.u_hclk_mux.u_cell}]
