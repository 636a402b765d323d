# CLOCK PERIODS
# clk_adc's period in ps is release 1.0's 888.889 (1,125 MHz) unless CLK_ADC_PERIOD is set, as a Tcl variable by a
# sign-off mode or in the environment by the flow; the speed grade 1250 sets 800. Every figure that follows from a
# period is derived here, rounded to 0.001 ps, so that the default reproduces release 1.0's constraints exactly.
if {[info exists ::CLK_ADC_PERIOD] && $::CLK_ADC_PERIOD ne ""} {
    set clk_adc_period $::CLK_ADC_PERIOD
} elseif {[info exists ::env(CLK_ADC_PERIOD)] && $::env(CLK_ADC_PERIOD) ne ""} {
    set clk_adc_period $::env(CLK_ADC_PERIOD)
} else {
    set clk_adc_period 888.889
}
if {![string is double -strict $clk_adc_period] || $clk_adc_period <= 0} {
    error "clocks.sdc: CLK_ADC_PERIOD '$clk_adc_period' is not a period in ps"
}
set clk_d2_period [expr {round(2 * $clk_adc_period * 1000) / 1000.0}]
set clk_d4_period [expr {round(4 * $clk_adc_period * 1000) / 1000.0}]
set hclk_period 4000
set scan_clk_period 10000
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
set setup_fraction 0.03
set hold_uncertainty 8
foreach clock {clk_adc clk_d2 clk_d4 hclk scan_clk} {
    set setup_uncertainty($clock) [expr {round([set ${clock}_period] * $setup_fraction * 1000) / 1000.0}]
}

# CONVERTER CLOCKS
if {$sdc_mode ne "shift"} {
    create_clock -name clk_adc -period $clk_adc_period [get_ports clk_adc]

    # clk_d2 is the output of the root clock gate that the phase counter opens on odd phases, one clk_adc pulse in two
    create_generated_clock -name clk_d2 -source [get_ports clk_adc] -master_clock clk_adc -edges {1 2 5} \
        [get_pins u_clock_reset.u_d2_gate.u_cell/GCLK]
    # clk_d4 is the output of the root clock gate that opens on phase 3, one clk_adc pulse in four
    create_generated_clock -name clk_d4 -source [get_ports clk_adc] -master_clock clk_adc -edges {1 2 9} \
        [get_pins u_clock_reset.u_d4_gate.u_cell/GCLK]

    foreach clock {clk_adc clk_d2 clk_d4} {
        set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    }
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_adc clk_d2 clk_d4}]
}

# FABRIC CLOCK
if {$sdc_mode ne "shift"} {
    create_clock -name hclk -period $hclk_period [get_ports hclk]
    set_clock_uncertainty -setup $setup_uncertainty(hclk) [get_clocks hclk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]
}

# SCAN CLOCK
if {$sdc_mode ne "func"} {
    create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
    set_clock_uncertainty -setup $setup_uncertainty(scan_clk) [get_clocks scan_clk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]
}

# SCAN CLOCK BEHIND THE GATES (LAYOUT ONLY)
# In layout scan_clk stops at the clock gates, where clk_d2 and clk_d4 are defined. Once the tree is built, scan_d2
# and scan_d4 carry it on through the gates, so that the shift-mode paths between the divided domains and the others,
# the hclk synchronizers among them, are timed and repaired for hold as sign-off times them in shift mode. They are
# not created before the tree, whose builder refuses a second clock on a pin.
set scan_clocks {scan_clk}
if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name scan_d2 -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 \
        [get_pins u_clock_reset.u_d2_gate.u_cell/GCLK]
    create_generated_clock -name scan_d4 -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 \
        [get_pins u_clock_reset.u_d4_gate.u_cell/GCLK]
    set_clock_uncertainty -setup $setup_uncertainty(scan_clk) [get_clocks {scan_d2 scan_d4}]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks {scan_d2 scan_d4}]
    lappend scan_clocks scan_d2 scan_d4
}

# With scan_mode left free the root muxes pass scan_clk and the functional clocks to the same registers, and only
# one of them runs at a time.
if {$sdc_mode eq "flow"} {
    set_clock_groups -logically_exclusive -group {clk_adc clk_d2 clk_d4 hclk} -group $scan_clocks
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
