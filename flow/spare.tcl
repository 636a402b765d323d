source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL CHOICE
# Each family takes its most used drive, and every spare the design's most used threshold voltage.
set master_pattern {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$}
set flavor_count [dict create]
set drive_count [dict create]
foreach inst [$block getInsts] {
  if {[regexp $master_pattern [[$inst getMaster] getName] -> family drive flavor]} {
    dict incr flavor_count $flavor
    dict incr drive_count "$family $drive"
  }
}
set flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavor_count] 0]

proc spare_master {family} {
  global drive_count flavor
  set best ""
  set most 0
  dict for {key count} $drive_count {
    lassign $key name drive
    if {$name eq $family && $count > $most} {
      set best $drive
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: the design has no $family cell"
  }
  set master [[ord::get_db] findMaster ${family}x${best}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    error "spares: no ${family}x${best}_ASAP7_75t_$flavor in the libraries"
  }
  return $master
}

# One group, in placing order: role, family, tie net of its inputs.
set group_cells {
  dff0 SDFH 1  inv0 INV 1  nand0 NAND2 0  nor0 NOR2 0  aoi22 AOI22 0  tie0 TIELO -  xor2 XOR2 0
  oai22 OAI22 0  nor1 NOR2 0  nand1 NAND2 0  buf BUF 1  tie1 TIELO -  inv1 INV 1  dff1 SDFH 1
}
set group_width 0
set widest 0
foreach {role family tie} $group_cells {
  set masters($role) [spare_master $family]
  incr group_width [$masters($role) getWidth]
  set widest [expr {max($widest, [$masters($role) getWidth])}]
}
foreach {role family tie} $group_cells {
  dict set chosen $family [$masters($role) getName]
}
puts "Spares: [dict values $chosen]"

# BLOCKAGES
# Macros with their halo, hard placement blockages and exclusive regions, as the database holds them.
set halo [expr {round($macros(halo) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set macro_count [llength $blocked]
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr hard
  }
}
set fences 0
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr fences
    }
  }
}
if {$macro_count == 0 || $hard == 0 || $fences == 0} {
  error "spares: $macro_count macros, $hard hard blockages, $fences fences"
}
puts "Spares: $macro_count macros, $hard hard blockages, $fences fences read"

# FREE ROWS
# Each row's stretches outside every blockage. A stretch that takes the widest spare can take a group, which
# legalization spreads over the rows around it, so that narrow channels between macros get their groups too.
set free_rows {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {$right <= $low || $left >= $high} {
        lappend cut $stretch
        continue
      }
      if {$left > $low} {
        lappend cut [list $low $left]
      }
      if {$right < $high} {
        lappend cut [list $right $high]
      }
    }
    set stretches $cut
  }
  foreach stretch $stretches {
    lassign $stretch low high
    if {$high - $low >= $widest + 2 * $site_width} {
      lappend free_rows [list $row $low $high]
    }
  }
}

# The nearest point, in x plus y, where the widest spare centred on it fits in a free stretch.
proc nearest_free {x y} {
  global free_rows widest site_width
  set best {}
  foreach free $free_rows {
    lassign $free row low high
    set box [$row getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {$widest / 2 + $site_width}]
    set centre_x [expr {min(max($x, $low + $half), $high - $half)}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $centre_x $centre_y]
    }
  }
  return $best
}

# LATTICE
# From the core's lower left corner, alternate rows offset by one row pitch. A point is kept if free sites lie
# within one row pitch of it in x plus y, and it then moves to the nearest of them.
set row_pitch [expr {round($spare(row_pitch) * $dbu)}]
set group_pitch [expr {round($spare(group_pitch) * $dbu)}]
set core [$block getCoreArea]
set reach $row_pitch
set lattice {}
for {set y [$core yMin]; set index 0} {$y < [$core yMax] + $row_pitch} {incr y $row_pitch; incr index} {
  set first [expr {[$core xMin] - ($index % 2 ? $group_pitch / 2 : 0)}]
  for {set x $first} {$x < [$core xMax] + $row_pitch} {incr x $group_pitch} {
    set free [nearest_free $x $y]
    if {$free ne "" && [lindex $free 0] < $reach} {
      lappend lattice [list $x $y {*}$free]
    }
  }
}
puts "Spares: [llength $lattice] lattice points with free sites within reach"

# GROUPS
# Each group starts as one row of cells at its point; legalization spreads it over the free sites around it.
proc add_group {name row centre_x} {
  global block masters group_cells group_width site_width
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + (($centre_x - $group_width / 2 - $origin) / $site_width) * $site_width}]
  set ties [list [odb::dbNet_create $block ${name}_low0] [odb::dbNet_create $block ${name}_low1]]
  foreach {role family tie} $group_cells {
    set inst [odb::dbInst_create $block $masters($role) ${name}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr x [$masters($role) getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $ties $tie]
      } elseif {[string match tie* $role]} {
        $iterm connect [lindex $ties [string index $role end]]
      }
    }
  }
}

# The design's cells are locked while the new groups take the free sites around their points, so that the
# placement that the clock tree sees is release 1.3's. Each group is then fixed, so that no later stage moves it.
proc legalize_groups {names} {
  global block spare group_cells
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $spare(prefix)* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $names {
    foreach {role family tie} $group_cells {
      [$block findInst ${name}_$role] setPlacementStatus FIRM
    }
  }
}

# Bounding boxes of the placed groups.
proc group_boxes {names} {
  global block group_cells
  set boxes {}
  foreach name $names {
    set box {}
    foreach {role family tie} $group_cells {
      set cell [[$block findInst ${name}_$role] getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box left bottom right top
        set box [list [expr {min($left, [$cell xMin])}] [expr {min($bottom, [$cell yMin])}] \
          [expr {max($right, [$cell xMax])}] [expr {max($top, [$cell yMax])}]]
      }
    }
    dict set boxes $name $box
  }
  return $boxes
}

set groups {}
set names {}
foreach point $lattice {
  lassign $point lattice_x lattice_y distance row centre_x centre_y
  set name [format %sg%02d $spare(prefix) [llength $groups]]
  add_group $name $row $centre_x
  lappend groups [list $name $lattice_x $lattice_y]
  lappend names $name
}
legalize_groups $names

# COVERAGE
# Legalization can take a group away from part of the area that its point served, most where a point on a macro
# moved to the macro's far side. Each cell of the design that is then out of reach gets a group at the nearest
# free sites, until none is left.
set physical {^(TAPCELL|FILLER|DECAP)}
for {set pass 1} {$pass <= 4} {incr pass} {
  set boxes [group_boxes [lmap group $groups {lindex $group 0}]]
  set targets {}
  set names {}
  set out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical [$master getName]] || [string match $spare(prefix)* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set covered 0
    foreach {name box} $boxes {
      lassign $box left bottom right top
      if {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    incr out
    foreach target $targets {
      lassign $target target_x target_y
      if {abs($target_x - $x) + abs($target_y - $y) <= $reach / 2} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    lassign [nearest_free $x $y] distance row centre_x centre_y
    set name [format %sg%02d $spare(prefix) [llength $groups]]
    add_group $name $row $centre_x
    lappend groups [list $name $x $y]
    lappend names $name
    lappend targets [list $centre_x $centre_y]
  }
  puts "Spares: coverage pass $pass, $out cells out of reach, [llength $names] groups added"
  if {$out == 0} {
    break
  }
  legalize_groups $names
}
if {$out > 0} {
  error "spares: $out cells still out of reach of a group"
}
check_placement -verbose

# PROTECTION
# The gates, ties and tie nets are kept from the resizer. The flip-flops are not, since a protected flip-flop stops
# the tree builder.
set kept_cells {}
set kept_nets {}
foreach group $groups {
  set name [lindex $group 0]
  foreach {role family tie} $group_cells {
    if {$family ne "SDFH"} {
      lappend kept_cells ${name}_$role
    }
  }
  lappend kept_nets ${name}_low0 ${name}_low1
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

# REPORTS
set channel [open [file join $reports spare_groups.txt] w]
puts $channel "# lattice rows [expr {$row_pitch / double($dbu)}] um, groups [expr {$group_pitch / double($dbu)}] um"
puts $channel "# group, lattice point and the lower left of the placed group, um"
set area 0
set cells 0
set worst 0.0
set widest_group 0.0
foreach group $groups {
  lassign $group name lattice_x lattice_y
  set box {}
  foreach {role family tie} $group_cells {
    set inst [$block findInst ${name}_$role]
    set cell [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, [$cell xMin])}] [expr {min($bottom, [$cell yMin])}] \
        [expr {max($right, [$cell xMax])}] [expr {max($top, [$cell yMax])}]]
    }
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr cells
  }
  lassign $box left bottom right top
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set worst [expr {max($worst, abs($centre_x - $lattice_x) + abs($centre_y - $lattice_y))}]
  set widest_group [expr {max($widest_group, $right - $left + $top - $bottom)}]
  puts $channel [format "group %s lattice %.3f %.3f placed %.3f %.3f" $name \
    [expr {$lattice_x / double($dbu)}] [expr {$lattice_y / double($dbu)}] \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
}
close $channel
puts [format "Spares: %d groups, %d cells, %.1f um2, centres up to %.2f um from their lattice points, up to %.2f um wide plus high" \
  [llength $groups] $cells [expr {$area / double($dbu * $dbu)}] [expr {$worst / $dbu}] [expr {$widest_group / $dbu}]]
report_design_area

write_verilog [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).spare.v]
write_db [file join $::env(RESULTS_DIR) spare.odb]
write_def [file join $::env(RESULTS_DIR) spare.def]
