source [file join $::env(FLOW_DIR) settings.tcl]

# KEEP-OUT
# The square of side W/4 at the south-east corner of the die, whole. The
# floorplan check allows a snap tolerance on its inner edges, but the abstract
# LEF leaves the whole square free for the chip, so nothing of the block may
# lie in it at all.
set keepout_share 0.25
set grid_tolerance 0.0                  ;# um

set failed 0
proc result {rule ok detail} {
  global failed
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failed
  }
}

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The first few names of a list, for a result line.
proc named {items} {
  return [expr {[llength $items] ? ": [lrange $items 0 4]" : ""}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set side [expr {$keepout_share * [$die dx] / double($dbu)}]
set keepout [list [expr {round([$die xMax] - $side * $dbu)}] [$die yMin] [$die xMax] [expr {round([$die yMin] + $side * $dbu)}]]
set inner [list [expr {[lindex $keepout 0] + round($grid_tolerance * $dbu)}] [lindex $keepout 1] \
  [lindex $keepout 2] [expr {[lindex $keepout 3] - round($grid_tolerance * $dbu)}]]
puts [format "keep-out %.3f um square, x %.3f to %.3f um, y %.3f to %.3f um" $side \
  {*}[lmap value {0 2 1 3} {expr {[lindex $keepout $value] / double($dbu)}}]]

# INSTANCES
set stray_cells {}
set stray_macros {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [corners [$inst getBBox]] $inner]} {
    if {[[$inst getMaster] isBlock]} {
      lappend stray_macros [$inst getName]
    } else {
      lappend stray_cells [$inst getName]
    }
  }
}
result keepout_macros [expr {[llength $stray_macros] == 0}] "[llength $stray_macros] inside[named $stray_macros]"
result keepout_cells [expr {[llength $stray_cells] == 0}] "[llength $stray_cells] inside[named $stray_cells]"

# PINS
set stray_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [corners $box] $inner]} {
        lappend stray_pins [$bterm getName]
      }
    }
  }
}
result keepout_pins [expr {[llength $stray_pins] == 0}] "[llength $stray_pins] inside[named $stray_pins]"

# SIGNAL ROUTING
# Routed wires and vias of every net that is not a supply, and special wires of such nets.
set routed 0
set wires {}
set vias {}
set supply 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [corners $box] $inner]} {
        if {!$signal} {
          incr supply
        } elseif {[$box isVia]} {
          dict incr vias [$net getName]
        } else {
          dict incr wires [$net getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || !$signal} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlap [corners $shape] $inner]} {
        if {[$shape isVia]} {
          dict incr vias [$net getName]
        } else {
          dict incr wires [$net getName]
        }
      }
    }
  }
}
result routed_nets [expr {$routed > 0}] "$routed signal nets with routing in [file tail $::env(CHECK_DEF)]"
result keepout_wires [expr {[dict size $wires] == 0}] "[dict size $wires] nets with wires inside[named [dict keys $wires]]"
result keepout_vias [expr {[dict size $vias] == 0}] "[dict size $vias] nets with vias inside[named [dict keys $vias]]"
puts "supply shapes inside: $supply, judged by the floorplan check"

puts "check_keepout: $failed failed"
if {$failed > 0} {
  exit 1
}
