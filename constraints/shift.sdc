set sdc_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# TEST INPUTS
# In shift mode the root muxes select scan_clk and the test enable holds both gates open, so every flip-flop and
# macro runs on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# In shift mode every scan flip-flop takes the previous bit of its chain.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
