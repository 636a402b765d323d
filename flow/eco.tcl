set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]

# Endpoints with negative slack in one scene, each counted once.
proc failing_endpoints {delay scene} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path slack] < 0} {
      dict set endpoints [get_full_name [$path pin]] 1
    }
  }
  return [dict size $endpoints]
}

# Worst slacks and violator counts at the sign-off corners, printed as one line and
# written with the worst paths. Returns the number of violations.
proc eco_report {label} {
  global setup_corner hold_corners reports place
  set figures [list setup_${setup_corner}_slack [format %.1f [worst_slack -max -scene $setup_corner]] \
                 setup_${setup_corner}_failing [failing_endpoints max $setup_corner]]
  set failing [lindex $figures end]
  foreach corner $hold_corners {
    set count [failing_endpoints min $corner]
    lappend figures hold_${corner}_slack [format %.1f [worst_slack -min -scene $corner]] hold_${corner}_failing $count
    incr failing $count
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  lappend figures slew_failing $slew capacitance_failing $capacitance
  incr failing [expr {$slew + $capacitance}]

  set file [file join $reports eco_$label.rpt]
  report_checks -path_delay max -scenes $setup_corner -group_path_count $place(report_paths) \
    -format full_clock_expanded -digits 1 > $file
  foreach corner $hold_corners {
    report_checks -path_delay min -scenes $corner -group_path_count $place(report_paths) \
      -format full_clock_expanded -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -violators >> $file

  set line "ECO $label:"
  foreach {name value} $figures {
    append line " $name=$value"
  }
  puts $line
  return $failing
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Master, place and pins of every cell and net, to find what the repair touched.
proc layout_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# ROUTED STATE
lassign [layout_state] routed_cells routed_nets

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $rc_rules

# TEST CASE
set eco_case [expr {[info exists ::env(ECO_CASE)] ? $::env(ECO_CASE) : ""}]
if {$eco_case ne ""} {
  source $eco_case
}

# BEFORE
set failing [eco_report before]
if {$failing == 0} {
  if {$eco_case ne ""} {
    error "ECO: the test case $eco_case left no violation to repair"
  }
  puts "ECO: no violations at any corner; the routed database is written unchanged"
  # The copies are dated now, since a copy that keeps the routed file's date is older
  # than its own inputs, and make would run the stage again.
  set routed [file rootname $::env(PREVIOUS_DB)]
  foreach suffix {odb def} {
    set copy [file join $::env(RESULTS_DIR) eco.$suffix]
    file copy -force $routed.$suffix $copy
    file mtime $copy [clock seconds]
  }
  exit
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)

# LEGALIZATION
# Unchanged cells are locked while new, moved and resized ones find their sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Wires are dropped on every net whose pins changed or whose cells moved or changed size.
lassign [layout_state] eco_cells eco_nets
set touched_cells {}
dict for {name state} $eco_cells {
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $state} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [dict get $eco_nets $name]}]
  foreach iterm [$net getITerms] {
    if {$touched || [dict exists $touched_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched_cells] cells new, moved or resized, wires of $rerouted nets removed"
global_route -end_incremental

filler_placement $route(fillers)
global_connect

lassign [split $routing(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports eco_drc.rpt]
check_antennas -report_file [file join $reports eco_antennas.rpt]

# Written before extraction, which drops the router's patches.
write_db [file join $::env(RESULTS_DIR) eco.odb]
write_def [file join $::env(RESULTS_DIR) eco.def]

# AFTER
extract_parasitics -for_timing -ext_model_file $rc_rules
if {[eco_report after] > 0} {
  puts "ECO: violations remain after the repair"
} else {
  puts "ECO: every violation repaired"
}
