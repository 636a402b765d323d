set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# CHECKS
check_placement -verbose
check_wiring
drt::check_drc -output_file [file join $reports final_drc.rpt]

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $rc_rules
write_spef [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).spef]

# REPORTS
report_clock_latency -scenes $setup_corner > [file join $reports final_latency.rpt]
report_clock_skew -scenes $setup_corner > [file join $reports final_skew.rpt]
report_checks -path_delay max -scenes $setup_corner -group_path_count $place(report_paths) \
  -format full_clock_expanded -digits 1 > [file join $reports final_setup.rpt]
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -group_path_count $place(report_paths) \
    -format full_clock_expanded -digits 1 > [file join $reports final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
report_tns
report_wns
report_worst_slack -min
report_design_area

write_verilog [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).final.v]
write_db [file join $::env(RESULTS_DIR) final.odb]
write_def [file join $::env(RESULTS_DIR) final.def]
