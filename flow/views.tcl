# HAND-OFF VIEWS OF ONE CORNER
# The routed design as one Liberty cell for the corner in VIEW_CORNER, timed on the final parasitics, and at the
# slow corner also the abstract LEF. Every layer that the block uses is blocked over the whole die, so the chip
# routes over it only on the layers above M9 and reaches the pins at the edges.
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_spef [file join $::env(RESULTS_DIR) $design.spef]
report_checks -path_delay min_max -format full_clock_expanded -digits 1 > [file join $views ${design}_$corner.paths]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
