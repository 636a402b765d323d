# DRIVERS AND LOADS
# The hand-off timing views are written without the driving cell, which would otherwise count into every arc of
# the model and be counted again by the chip's own driver.
if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the helper finds once the tree is built.
source /opt/signoff/sdc.tcl

# CONVERTER PORTS
if {$sdc_mode ne "shift"} {
    set converter [at_mean_arrival clk_adc]
    set_input_delay {*}$converter 360 [get_ports {adc_data adc_valid adc_rst_n}]
    set_output_delay {*}$converter -max 400 [get_ports {coef_gain coef_skew coef_load}]
    set_output_delay {*}$converter -min 0 [get_ports {coef_gain coef_skew coef_load}]
}

# AHB PORTS
if {$sdc_mode ne "shift"} {
    set fabric [at_mean_arrival hclk]
    set_input_delay {*}$fabric 2000 [get_ports {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hresetn}]
    set_output_delay {*}$fabric -max 2000 [get_ports {hrdata hreadyout hresp irq}]
    set_output_delay {*}$fabric -min 0 [get_ports {hrdata hreadyout hresp irq}]
}

# SCAN PORTS
if {$sdc_mode eq "shift"} {
    set scan_inputs [all_inputs -no_clocks]
    set scan_outputs [all_outputs]
} else {
    set scan_inputs [get_ports {scan_mode scan_en scan_in}]
    set scan_outputs [get_ports scan_out]
}
if {$sdc_mode ne "func"} {
    set tester [at_mean_arrival scan_clk]
    set_input_delay {*}$tester -max 3000 $scan_inputs
    set_input_delay {*}$tester -min 0 $scan_inputs
    set_output_delay {*}$tester -max 3000 $scan_outputs
    set_output_delay {*}$tester -min 0 $scan_outputs
}
