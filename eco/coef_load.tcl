set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
source $::env(ECO_CONE)
set register_name $::env(ECO_REGISTER)
set prefix eco1_coef_load

proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9])} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# REGISTER LIST
# The cone is attached by register name, so the patched netlist must hold exactly the
# release's registers. The lockup latches are added at scan stitching and are not compared.
set released_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match scan_lockup_* [$inst getName]]} {
    lappend released_registers [$inst getName]
  }
}
set released_registers [lsort $released_registers]
set only_released {}
set only_patched {}
foreach name $released_registers {
  if {[lsearch -exact -sorted $patched_registers $name] < 0} {
    lappend only_released $name
  }
}
foreach name $patched_registers {
  if {[lsearch -exact -sorted $released_registers $name] < 0} {
    lappend only_patched $name
  }
}
puts "ECO registers: [llength $released_registers] in the release, [llength $patched_registers] in the patched netlist"
if {[llength $only_released] > 0 || [llength $only_patched] > 0} {
  foreach name $only_released {
    puts "ECO register only in the release: $name"
  }
  foreach name $only_patched {
    puts "ECO register only in the patched netlist: $name"
  }
  error "ECO: the register lists differ, so the cone cannot be attached; the database is left as it is"
}

set register [$block findInst $register_name]
if {$cone_output eq "" || $register eq "NULL"} {
  error "ECO: no cone for $register_name"
}
set register_place [$register getLocation]

# RELEASED CONE
# The gates that fed the register's D pin, which may fall dead once it is moved to the new cone.
set old_net [[$register findITerm D] getNet]
set old_cells {}
set queue [list $old_net]
set seen [dict create [$old_net getName] 1]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend old_cells $inst
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $seen [$input getName]]} {
      dict set seen [$input getName] 1
      lappend queue $input
    }
  }
}

# PATCHED CONE
set cell_master {}
set cell_inputs {}
set cell_output {}
set cell_output_pin {}
foreach cell $cone_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for $name"
  }
  dict set cell_master $name $master
  dict set cell_inputs $name {}
}
foreach pin $cone_pins {
  lassign $pin name pin_name net_name
  set mterm [[dict get $cell_master $name] findMTerm $pin_name]
  if {[$mterm getIoType] eq "OUTPUT"} {
    dict set cell_output $name $net_name
    dict set cell_output_pin $name $pin_name
  } else {
    dict lappend cell_inputs $name $pin_name $net_name
  }
}

# Polarity of each cone net behind a register through buffers and inverters only.
set signature {}
dict for {net source} $cone_boundary {
  if {[lindex $source 0] eq "register"} {
    dict set signature $net [list [lindex $source 1] [lindex $source 2] 0]
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name master} $cell_master {
    set output [dict get $cell_output $name]
    set input [lindex [dict get $cell_inputs $name] 1]
    if {[dict exists $signature $output] || ![dict exists $signature $input]} {
      continue
    }
    if {[is_buffer $master] || [is_inverter $master]} {
      lassign [dict get $signature $input] source pin parity
      if {[is_inverter $master]} {
        set parity [expr {1 - $parity}]
      }
      dict set signature $output [list $source $pin $parity]
      set changed 1
    }
  }
}

# RELEASED NETS BEHIND A REGISTER
# Each such cone net is taken from the nearest net of the release that the same register
# drives with the same polarity through buffers and inverters, so that buffer trees and
# inverters are not copied. Buffered nets on the way to a port are left out, so that no
# output port's path gains a load.
proc distance {inst place} {
  set location [$inst getLocation]
  return [expr {abs([lindex $location 0] - [lindex $place 0]) + abs([lindex $location 1] - [lindex $place 1])}]
}

proc port_path {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_buffer [$load getMaster]] || [is_inverter [$load getMaster]])} {
      set output [driver_net $load]
      if {$output ne "NULL" && [port_path $output [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc released_net {source pin parity place} {
  global block
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    error "ECO: the release has no register $source"
  }
  set start [[$inst findITerm $pin] getNet]
  set best NULL
  set best_distance 0
  set queue [list [list $start 0 $inst 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net net_parity net_driver depth
    set queue [lrange $queue 1 end]
    if {$net_parity == $parity && [port_path $net [expr {$depth == 0 ? 0 : 4}]] == 0} {
      set length [distance $net_driver $place]
      if {$best eq "NULL" || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
    if {$depth >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$iterm isInputSignal] || !([is_buffer $master] || [is_inverter $master])} {
        continue
      }
      set output [driver_net $load]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {[is_inverter $master] ? 1 - $net_parity : $net_parity}] $load [expr {$depth + 1}]]
      }
    }
  }
  return $best
}

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set mapped {}
dict for {net key} $signature {
  set released [released_net {*}$key $register_place]
  if {$released ne "NULL"} {
    dict set mapped $net $released
    lassign $key source pin parity
    puts "ECO input: $net taken from [$released getName], $source $pin[expr {$parity ? ", inverted" : ""}]"
  }
}
dict for {net source} $cone_boundary {
  if {![dict exists $mapped $net]} {
    if {[lindex $source 0] eq "port"} {
      set port [$block findBTerm [lindex $source 1]]
      dict set mapped $net [$port getNet]
    } else {
      error "ECO: cone input $net from [join $source { }] has no net in the release"
    }
  }
}

# NEW CELLS
# The incremental global router follows every edit from here on.
global_route -start_incremental

set added {}
set new_nets {}
set index 0
dict for {name master} $cell_master {
  if {[dict exists $mapped [dict get $cell_output $name]]} {
    continue
  }
  incr index
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  $inst setLocation {*}$register_place
  $inst setPlacementStatus PLACED
  dict set added $name $inst
  set net [odb::dbNet_create $block ${prefix}_net$index]
  $net setSigType SIGNAL
  dict set new_nets [dict get $cell_output $name] $net
}

proc cone_net {net_name} {
  global mapped new_nets
  if {[dict exists $new_nets $net_name]} {
    return [dict get $new_nets $net_name]
  }
  if {[dict exists $mapped $net_name]} {
    return [dict get $mapped $net_name]
  }
  error "ECO: cone net $net_name is neither copied nor found in the release"
}

dict for {name inst} $added {
  [$inst findITerm [dict get $cell_output_pin $name]] connect [cone_net [dict get $cell_output $name]]
  foreach {pin_name net_name} [dict get $cell_inputs $name] {
    set net [cone_net $net_name]
    [$inst findITerm $pin_name] connect $net
    dict set touched [$net getName] $net
  }
  puts "ECO added: [$inst getName] [[$inst getMaster] getName] for $name"
}
dict for {net_name net} $new_nets {
  dict set touched [$net getName] $net
}

# REGISTER INPUT
set d_pin [$register findITerm D]
$d_pin disconnect
$d_pin connect [cone_net $cone_output]
dict set touched [$old_net getName] $old_net
dict set touched [[cone_net $cone_output] getName] [cone_net $cone_output]

# DEAD GATES
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $old_cells {
    if {[lsearch -exact $removed [$inst getName]] >= 0} {
      continue
    }
    set outputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
        incr live [loads [$iterm getNet]]
      }
    }
    if {$live > 0} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    puts "ECO removed: [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      dict set touched [$net getName] $net
    }
    set changed 1
  }
}

# PLACEMENT
# The detailed placer refuses a filled design, so fill is taken out around the register, row
# by row, until every new cell has a gap of its own. Each cell takes the free gap nearest the
# register, at its left end, in the orientation of the row, and every other cell stays put.
proc is_fill {master_name} {
  global route
  foreach pattern $route(fillers) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc fit {gaps cells place} {
  set result {}
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_distance 0
    set index 0
    foreach gap $gaps {
      lassign $gap x y gap_width orient
      set length [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$gap_width >= $width && ($best < 0 || $length < $best_distance)} {
        set best $index
        set best_distance $length
      }
      incr index
    }
    if {$best < 0} {
      return {}
    }
    lassign [lindex $gaps $best] x y gap_width orient
    lappend result [list $inst $x $y $orient]
    lset gaps $best [list [expr {$x + $width}] $y [expr {$gap_width - $width}] $orient]
  }
  return $result
}

set new_cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} [dict values $added]]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed {}
set gaps {}
set reach [expr {2 * $site_height}]
lassign $register_place register_x register_y
while {1} {
  foreach inst [$block getInsts] {
    if {![is_fill [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $register_x) <= $reach && abs($y - $register_y) <= $site_height} {
      lappend gaps [list $x $y [[$inst getMaster] getWidth] [$inst getOrient]]
      lappend fill_removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set merged {}
  foreach gap [lsort -integer -index 0 [lsort -integer -index 1 $gaps]] {
    lassign $gap x y width orient
    if {[llength $merged] > 0} {
      lassign [lindex $merged end] last_x last_y last_width
      if {$last_y == $y && $last_x + $last_width == $x} {
        lset merged end 2 [expr {$last_width + $width}]
        continue
      }
    }
    lappend merged $gap
  }
  set gaps $merged
  set placements [fit $gaps $new_cells $register_place]
  if {[llength $placements] > 0} {
    break
  }
  set reach [expr {2 * $reach}]
}
puts "ECO fill removed: [llength $fill_removed] cells within [format %.3f [expr {$reach / double($dbu)}]] um of the register"
foreach placement $placements {
  lassign $placement inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ECO placed: [$inst getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $orient"
}
check_placement -verbose
filler_placement $route(fillers)
global_connect

# ROUTING
# The wires of every net that gained, lost or moved a pin are removed and routed again.
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "ECO rerouted: [llength $rerouted] nets: [lsort $rerouted]"
puts "ECO resized: none"
puts "ECO figures: added=[dict size $added] removed=[llength $removed] resized=0 rerouted=[llength $rerouted] fill_removed=[llength $fill_removed]"
global_route -end_incremental

lassign [split $routing(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports patch_drc.rpt]
check_antennas -report_file [file join $reports patch_antennas.rpt]

# Written before extraction, which drops the router's patches.
write_db [file join $::env(RESULTS_DIR) route.odb]
write_def [file join $::env(RESULTS_DIR) route.def]

# TIMING
extract_parasitics -for_timing -ext_model_file $rc_rules
set cone_end [get_pins $register_name/D]
report_checks -path_delay max -scenes $setup_corner -to $cone_end -format full_clock_expanded -digits 1
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -to $cone_end -format full_clock_expanded -digits 1
}
