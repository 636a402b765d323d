set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# TEST INPUTS
# In functional mode the root muxes select clk_adc and hclk, and the gates follow the phase counter.
set_case_analysis 0 [get_ports scan_mode]
# In functional mode every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the chain inputs low in functional mode.
set_case_analysis 0 [get_ports scan_in]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]

# SCAN OUTPUTS
# The chains leave through AND gates with scan_en, so with scan_en at 0 the scan outputs are constant and have no
# timed path.
set_output_delay {*}$converter 0 [get_ports scan_out]
