# CONVERTER CLOCKS
if {$sdc_mode ne "shift"} {
    create_clock -name clk_adc -period 888.889 [get_ports clk_adc]

    # clk_d2 is the output of the root clock gate that the phase counter opens on odd phases, one clk_adc pulse in two
    create_generated_clock -name clk_d2 -source [get_ports clk_adc] -master_clock clk_adc -edges {1 2 5} \
        [get_pins u_clock_reset.u_d2_gate.u_cell/GCLK]
    # clk_d4 is the output of the root clock gate that opens on phase 3, one clk_adc pulse in four
    create_generated_clock -name clk_d4 -source [get_ports clk_adc] -master_clock clk_adc -edges {1 2 9} \
        [get_pins u_clock_reset.u_d4_gate.u_cell/GCLK]

    set_clock_uncertainty -setup 26.667 [get_clocks clk_adc]
    set_clock_uncertainty -setup 53.333 [get_clocks clk_d2]
    set_clock_uncertainty -setup 106.667 [get_clocks clk_d4]
    set_clock_uncertainty -hold 8 [get_clocks {clk_adc clk_d2 clk_d4}]
}

# FABRIC CLOCK
if {$sdc_mode ne "shift"} {
    create_clock -name hclk -period 4000 [get_ports hclk]
    set_clock_uncertainty -setup 120 [get_clocks hclk]
    set_clock_uncertainty -hold 8 [get_clocks hclk]
}

# SCAN CLOCK
if {$sdc_mode ne "func"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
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
    set_clock_uncertainty -setup 300 [get_clocks {scan_d2 scan_d4}]
    set_clock_uncertainty -hold 8 [get_clocks {scan_d2 scan_d4}]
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
