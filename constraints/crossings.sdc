# FABRIC TO CORE
if {$sdc_mode ne "shift"} {
    # Configuration and twiddle writes cross as a held bus behind a four-phase request, so the bus and the request
    # must reach the clk_d2 side within one clk_d2 period of each other and no more.
    set_max_delay -ignore_clock_latency $clk_d2_period -from [get_clocks hclk] -to [get_clocks clk_d2]
    # The clk_d2 side copies the held bus only after the synchronized request, so no hold check applies.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_d2]
}

# CORE TO FABRIC
if {$sdc_mode ne "shift"} {
    # The status bus, the acknowledges and the IDLE level cross into two-stage synchronizers or behind a
    # synchronized request, bounded to one hclk period.
    set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk_d2] -to [get_clocks hclk]
    # The bus side copies the status bus only after the synchronized request, so no hold check applies.
    set_false_path -hold -from [get_clocks clk_d2] -to [get_clocks hclk]

    # CORE_READY leaves the clk_adc domain reset register as a level into a two-stage hclk synchronizer, bounded to
    # one hclk period.
    set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk_adc] -to [get_clocks hclk]
    # The synchronizer's first stage may go metastable, so no hold check applies.
    set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks hclk]
}

# RESET INPUTS
if {$sdc_mode eq "shift"} {
    set converter_period $scan_clk_period
    set fabric_period $scan_clk_period
} else {
    set converter_period $clk_adc_period
    set fabric_period $hclk_period
}

# adc_rst_n is asserted asynchronously into the clk_adc reset synchronizer, bounded to one period of its clock.
set_max_delay -ignore_clock_latency $converter_period -from [get_ports adc_rst_n]
# Assertion is asynchronous and release is retimed by the synchronizer, so removal is not timed.
set_false_path -hold -from [get_ports adc_rst_n]

# hresetn is asserted asynchronously into the hclk reset synchronizer, bounded to one period of its clock.
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports hresetn]
# Assertion is asynchronous and release is retimed by the synchronizer, so removal is not timed.
set_false_path -hold -from [get_ports hresetn]
