set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]
source $::env(ECO_CONE)
source $::env(ECO_BINDING)

# DESIGN NETS AND PINS
foreach name $eco_inputs {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO: the netlist reads net $name, which the design does not hold"
  }
}
dict for {net targets} $eco_moves {
  foreach target $targets {
    set separator [string last / $target]
    set inst [$block findInst [string range $target 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $target [expr {$separator + 1}] end]] eq "NULL"} {
      error "ECO: $net moves pin $target, which the design does not hold"
    }
  }
}
set spares {}
foreach {cell name} $eco_binding {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: $cell is bound to $name, which the design does not hold"
  }
  dict set spares $cell $inst
}
foreach cell $eco_cells {
  lassign $cell name master
  if {![dict exists $spares $name] || [[[dict get $spares $name] getMaster] getName] ne $master} {
    error "ECO: $name needs a free $master spare"
  }
}

global_route -start_incremental

# SPARE INPUTS OFF THEIR TIES
# A flop's scan enable and scan input stay on the tie, so it stays off the chains. The spare gates and tie nets
# are dont_touch, which is lifted for the edit and put back after it.
set touched {}
set leaves {}
set held {}
dict for {cell inst} $spares {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
}
foreach pin $eco_pins {
  lassign $pin cell pin_name net_name
  set iterm [[dict get $spares $cell] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
}

# NEW NETS
set new_nets {}
foreach pin $eco_pins {
  lassign $pin cell pin_name net_name
  if {$net_name in $eco_inputs || [dict exists $eco_clocks $net_name] || [dict exists $new_nets $net_name]} {
    continue
  }
  set net [odb::dbNet_create $block ${eco_module}_$net_name]
  $net setSigType SIGNAL
  dict set new_nets $net_name $net
}

# CONNECTIONS
foreach pin $eco_pins {
  lassign $pin cell pin_name net_name
  if {[dict exists $eco_clocks $net_name]} {
    set net [$block findNet [dict get $eco_leaves $cell]]
    dict set leaves [$net getName] $net
  } elseif {$net_name in $eco_inputs} {
    set net [$block findNet $net_name]
    dict set touched $net_name $net
  } else {
    set net [dict get $new_nets $net_name]
    dict set touched [$net getName] $net
  }
  [[dict get $spares $cell] findITerm $pin_name] connect $net
  puts "ECO connect: [[dict get $spares $cell] getName]/$pin_name ($cell) to [$net getName]"
}

# MOVED PINS
dict for {net_name targets} $eco_moves {
  set net [dict get $new_nets $net_name]
  foreach target $targets {
    set separator [string last / $target]
    set inst [$block findInst [string range $target 0 [expr {$separator - 1}]]]
    set iterm [$inst findITerm [string range $target [expr {$separator + 1}] end]]
    set old [$iterm getNet]
    foreach object [list $inst $old] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] $old
    puts "ECO move: $target from [$old getName] to [$net getName]"
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# WIRES
# Every touched signal net is routed again. The clock leaves keep their wires, so that only the branch to the new
# sink is added where the router allows it.
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "ECO spares: [dict size $spares] bound, [dict size $new_nets] new nets, [dict size $leaves] clock leaves\
  ([join [dict keys $leaves]])"
puts "ECO rerouted: [llength $rerouted] signal nets: [lsort $rerouted]"
set nets_file [open [file join $reports metal_eco_nets.txt] w]
foreach name [lsort $rerouted] {
  puts $nets_file "touched $name"
}
foreach name [lsort [dict keys $leaves]] {
  puts $nets_file "leaf $name"
}
close $nets_file
global_route -end_incremental

# HELD WIRES
# The router may move sound wires to make way for new ones. Every net that the ECO does not touch is marked
# dont_touch for the detailed route and released after it, so that only the touched nets and the clock leaves
# change. Nets that were dont_touch before stay so.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched $name]
      || [dict exists $leaves $name]} {
    continue
  }
  $net setSpecial
  lappend held_nets $net
}
puts "ECO held: [llength $held_nets] nets keep their wires"

lassign [split $routing(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports metal_eco_drc.rpt]
foreach net $held_nets {
  $net clearSpecial
}
check_antennas -report_file [file join $reports metal_eco_antennas.rpt]

# CLOCK ROOT FENCE
# No wire of a touched net may enter the fence, to avoid coupling onto the clk_adc root branches.
proc wire_boxes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set fence_region [$block findRegion clock_root]
if {$fence_region eq "NULL"} {
  error "ECO: no clock root fence in the design"
}
set intrusions {}
foreach box [$fence_region getBoundaries] {
  set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach net [concat [dict values $touched] [dict values $new_nets] [dict values $leaves]] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach wire_box [wire_boxes [$net getWire]] {
      lassign $wire_box x0 y0 x1 y1
      lassign $fence_box fx0 fy0 fx1 fy1
      if {$x0 < $fx1 && $fx0 < $x1 && $y0 < $fy1 && $fy0 < $y1 && [$net getName] ni $intrusions} {
        lappend intrusions [$net getName]
      }
    }
  }
}
if {[llength $intrusions] > 0} {
  error "ECO: [llength $intrusions] touched nets cross the clock root fence: $intrusions"
}
puts "ECO fence: no touched net crosses the clock root fence"

# Written before extraction, which drops the router's patches.
write_db [file join $::env(RESULTS_DIR) eco.odb]
write_def [file join $::env(RESULTS_DIR) eco.def]

# TIMING
extract_parasitics -for_timing -ext_model_file $rc_rules
set endpoints {}
foreach pin $eco_pins {
  lassign $pin cell pin_name net_name
  if {$pin_name eq "D"} {
    lappend endpoints [get_pins [[dict get $spares $cell] getName]/D]
  }
}
foreach net_name [dict keys $eco_moves] {
  foreach target [dict get $eco_moves $net_name] {
    lappend endpoints [get_pins $target]
  }
}
report_checks -path_delay max -scenes $setup_corner -through $endpoints -group_path_count 20 -format full_clock_expanded \
  -digits 1 > [file join $reports metal_eco_setup.rpt]
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -through $endpoints -group_path_count 20 \
    -format full_clock_expanded -digits 1 > [file join $reports metal_eco_hold_$corner.rpt]
}
puts "ECO worst setup slack [format %.1f [worst_slack -max -scene $setup_corner]] ps"
foreach corner $hold_corners {
  puts "ECO worst hold slack $corner [format %.1f [worst_slack -min -scene $corner]] ps"
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $reports metal_eco_slew.rpt]
puts "ECO slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
