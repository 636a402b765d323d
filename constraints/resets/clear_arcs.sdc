if {![info exists sdc_mode]} {
    error "clear_arcs.sdc: read the mode's own constraints first"
}

# RESET SYNCHRONIZER CLEAR ARCS
if {$sdc_mode ne "shift"} {
    # The fall of either reset reaches its domain's logic through the clear arc of its reset synchronizer, and the
    # timer skips preset and clear arcs unless they are enabled. The one-period bounds of crossings.sdc then cover
    # these paths too, except where a bound below names them.
    set ::sta_preset_clear_arcs_enabled 1
}

# FABRIC RESET TO BUS OUTPUTS
if {$sdc_mode ne "shift"} {
    set hresetn_input_delay 2000

    # hreadyout, hresp, hrdata and irq follow the register-file reset with no register in between, and must hold
    # their reset values from the second hclk edge after hresetn falls. A fall just before an edge leaves one period
    # less the output budget from the hresetn pin to the outputs. The timer starts the path at the input budget and
    # ends it at the output budget, so the bound is one period above the input budget.
    set_max_delay -ignore_clock_latency [expr {$hresetn_input_delay + $hclk_period}] -from [get_ports hresetn] \
        -to [get_ports {hrdata hreadyout hresp irq}]
}

# CONVERTER RESET TO THE DOMAIN RESETS
if {$sdc_mode ne "shift"} {
    set adc_rst_n_input_delay 360

    # Past the synchronizer the fall of adc_rst_n reaches the phase counter and the registers of the domain resets.
    # A fall at any time must reach them by the second clk_adc edge after it, so that the coefficient pins clear
    # from the third edge. That is one period from the pin, and the bound is one period above the input budget as
    # for hresetn. The path through the first stage into the second keeps the one-period bound of crossings.sdc.
    set_max_delay -ignore_clock_latency [expr {$adc_rst_n_input_delay + $clk_adc_period}] -from [get_ports adc_rst_n] \
        -through [get_pins u_clock_reset.u_adc_reset_sync.release_n*/QN]
}
