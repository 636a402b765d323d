source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# REFERENCE FLOORPLAN
# A layout that must drop into another's slot takes the die, the macros' placements, the clock root fence and every
# pin from that layout's floorplan (FLOORPLAN_REFERENCE, written by scripts/floorplan_reference.py), where the
# floorplan would otherwise size them from its own netlist's cell areas.
array set reference {}
if {[info exists ::env(FLOORPLAN_REFERENCE)] && $::env(FLOORPLAN_REFERENCE) ne ""} {
  source $::env(FLOORPLAN_REFERENCE)
  lassign $reference(die) die_left die_bottom die_right die_top
  if {$die_left != 0 || $die_bottom != 0 || $die_right != [lindex $floorplan(die) 0] || $die_top != [lindex $floorplan(die) 1]} {
    error "floorplan: the reference die $reference(die) is not $floorplan(die)"
  }
  puts "Floorplan: die, macros, clock root fence and pins from $::env(FLOORPLAN_REFERENCE)"
}
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# AREA
# Scan flops are larger than the flops they replace, so the outline is sized for
# the design as it stands once the swap is done.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu - $area}]
  }
}
set design_area [expr {$cell_area + $scan_area + $macro_area}]

# OUTLINE
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set fraction $floorplan(keepout_fraction)
if {[llength $floorplan(die)] == 2} {
  lassign $floorplan(die) die_width die_height
} else {
  set low 10.0
  set high 10000.0
  while {$high - $low > 0.001} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$aspect * $height}]
    set side [expr {$fraction * $width}]
    set free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($side - $margin) * ($side - $margin)}]
    if {$free * $floorplan(utilization) < $design_area} {
      set low $height
    } else {
      set high $height
    }
  }
  set rows [expr {round(($high - 2 * $margin) / $row_height)}]
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set sites [expr {round(($aspect * $die_height - 2 * $margin) / $site_width)}]
  set die_width [expr {$sites * $site_width + 2 * $margin}]
}
set keepout_x [expr {$margin + round(($die_width * (1 - $fraction) - $margin) / $site_width) * $site_width}]
set keepout_y [expr {$margin + round(($die_width * $fraction - $margin) / $row_height) * $row_height}]
set core_free [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - ($die_width - $margin - $keepout_x) * ($keepout_y - $margin)}]

puts [format "Floorplan: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
set utilization [expr {$design_area / $core_free}]
puts [format "Floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width - $keepout_x}] $keepout_y [expr {100 * $utilization}]]
# On a fixed die the utilization follows from the netlist, and leaves room for repair and hold buffers only up to a
# bound.
if {[llength $floorplan(die)] == 2 && $utilization > $floorplan(max_utilization)} {
  error [format "floorplan: utilization %.2f %% on the fixed die exceeds %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $floorplan(max_utilization)}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# KEEP-OUT
set keepout [list [expr {round($keepout_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_y * $dbu)}]]
# The row on the keep-out's top edge is cut back too: its lower rail would lie on
# the edge, where it can reach no strap.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [lindex $keepout 3]} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {([lindex $keepout 0] - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $spacing
}
odb::dbBlockage_create $block {*}$keepout

# The rails of the rows next to the keep-out lie on its edge, so the rail layers
# are blocked half a rail and one spacing short of it. The abstract leaves the
# whole square free, which reaches above the last cut row, and the router lets a
# via's enclosure reach a few nanometres into an obstruction, so the upper layers
# are blocked a little beyond the square.
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set halo [expr {round($floorplan(keepout_halo) * $dbu)}]
set square_top [expr {max($keepout_top, $keepout_right - $keepout_left)}]
foreach layer $floorplan(keepout_layers) {
  set tech_layer [[$db getTech] findLayer $layer]
  if {$layer in {M1 M2}} {
    set short [expr {round($pdn(rail_width) * $dbu / 2) + [$tech_layer getSpacing]}]
    set box [list [expr {$keepout_left + $short}] $keepout_bottom $keepout_right [expr {$keepout_top - $short}]]
  } else {
    set box [list [expr {$keepout_left - $halo}] $keepout_bottom $keepout_right [expr {$square_top + $halo}]]
  }
  odb::dbObstruction_create $block $tech_layer {*}$box
}

# MACROS
set root_x [expr {$die_width / 2}]
source [file join $::env(FLOW_DIR) macros.tcl]

# ROOT FENCE
# The clock mux, the divider's clock gates and the phase counter sit in a small
# exclusive region beside the clk_adc pin, so the three trees start from one point.
set members {}
foreach inst [$block getInsts] {
  foreach anchor $fence(anchors) {
    if {[regexp "^$fence(unit)$hier_sep$anchor$hier_sep" [$inst getName]]} {
      lappend members $inst
    }
  }
}

# Registers of the unit on the root net (the phase counter), then the gates that
# feed only fence members.
foreach inst $members {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sink [$load getInst]
      if {[[$sink getMaster] isSequential] && [regexp "^$fence(unit)$hier_sep" [$sink getName]] && $sink ni $members} {
        lappend members $sink
      }
    }
  }
}
set pending $members
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set candidate [$driver getInst]
    if {$candidate in $members || [[$candidate getMaster] isSequential] || [[$candidate getMaster] isBlock]} {
      continue
    }
    set inside [expr {[llength [[$iterm getNet] getBTerms]] == 0}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $driver && [$load getInst] ni $members} {
        set inside 0
      }
    }
    if {$inside} {
      lappend members $candidate
      lappend pending $candidate
    }
  }
}
set fence_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set fence_height [expr {max($fence(min_height), ceil(sqrt($fence_area / $fence(density)) / $row_height) * $row_height)}]
set fence_width [expr {ceil($fence_area / $fence(density) / $fence_height / $site_width) * $site_width}]
set fence_x [expr {$margin + round(($root_x - $fence_width / 2 - $margin) / $site_width) * $site_width}]
if {[info exists reference(fence)]} {
  lassign $reference(fence) reference_x reference_y reference_right reference_top
  if {abs($reference_y - $margin) > 1e-6} {
    error "floorplan: the reference fence does not start on the core's lower edge"
  }
  set fence_x $reference_x
  set fence_width [expr {$reference_right - $reference_x}]
  set fence_height [expr {$reference_top - $reference_y}]
}
set fence_box [list [expr {round($fence_x * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($margin + $fence_height) * $dbu)}]]
set region [odb::dbRegion_create $block clock_root]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $region clock_root]
foreach inst $members {
  $group addInst $inst
}
puts [format "Floorplan: clock root fence %.3f x %.3f um at x %.3f, %d cells, %.2f um2" \
  $fence_width $fence_height $fence_x [llength $members] $fence_area]

# UNIT REGIONS
# coef_out takes a band along the south edge beside the clock root, under the
# coefficient pins, and the register file sits at the north edge under its pins.
# The placer keeps other cells out of these boxes, so each is sized to its unit.
# The solver is left to follow pair search: boxed into the strip beside the
# keep-out, its 3,600 input nets overflowed global routing at the strip's edge.
set coef_x [expr {$fence_x + $fence_width + $macros(stack_gap)}]
set coef_height [expr {ceil([unit_area u_coef_out] / $regions(density) / ($keepout_x - $coef_x) / $row_height) * $row_height + $macros(stack_gap)}]
set coef_box [list $coef_x $margin $keepout_x [expr {$margin + $coef_height}]]
set ahb_height [expr {ceil([unit_area u_ahb_regs] / $regions(density) / $regions(ahb_width) / $row_height) * $row_height}]
set ahb_box [list [expr {$root_x - $regions(ahb_width) / 2}] [expr {$die_height - $margin - $ahb_height}] \
  [expr {$root_x + $regions(ahb_width) / 2}] [expr {$die_height - $margin}]]
foreach {unit box} [list u_coef_out $coef_box u_ahb_regs $ahb_box] {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  set corners {}
  foreach value $box {
    lappend corners [expr {round($value * $dbu)}]
  }
  odb::dbBox_create $region {*}$corners
  set group [odb::dbGroup_create $region $unit]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "^$unit$hier_sep" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Floorplan: %s region %.3f %.3f %.3f %.3f, %d cells, %.1f um2" $unit {*}$box $count [unit_area $unit]]
}

# PINS
source [file join $::env(FLOW_DIR) pins.tcl]

# SCAN FLOPS
scan_swap

# TAPS
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macros(halo) -halo_width_y $macros(halo) -row_min_width $macros(min_row_width)
foreach box $hold_boxes {
  create_blockage -region $box -max_density $macros(hold_reserve_density)
}

# POWER
source [file join $::env(FLOW_DIR) pdn.tcl]

write_db [file join $::env(RESULTS_DIR) floorplan.odb]
write_def [file join $::env(RESULTS_DIR) floorplan.def]
