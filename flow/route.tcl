set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# GLOBAL ROUTE
lassign [split $routing(signal_layers) -] bottom top
set_global_routing_layer_adjustment $bottom-$top $route(layer_adjustment)
global_route -congestion_report_file [file join $reports route_congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
# Hold repair takes the weak HB cells and ignores slew, and some of them drive the
# same write-data bit of two map macros 37 um apart, so slew is repaired behind it.
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

# FILL
# The hold reserves beside the macros are partial blockages whose edges are off the
# site grid, and the filler leaves them empty. That splits the n-well of each row
# there and cuts the cells inside off from the taps, so the reserves are removed
# first. Fill and decap cells go in ahead of detailed routing, so the router sees them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $route(fillers)
global_connect

# DETAILED ROUTE
# The kit's LEF states no antenna rules, so the router's own cure has nothing to
# mend; check_antennas confirms it.
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports route_drc.rpt]
check_antennas -report_file [file join $reports route_antennas.rpt]

# Written before extraction, which drops the router's patches.
write_db [file join $::env(RESULTS_DIR) route.odb]
write_def [file join $::env(RESULTS_DIR) route.def]
