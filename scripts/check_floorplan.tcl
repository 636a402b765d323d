source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

# TARGETS
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.5
set keepout_share 0.25
set grid_tolerance 0.6                  ;# um, outline and keep-out snap to rows and sites
set chain_count 16
set chain_balance 0.10
set top_signal_layer M7
set pin_edges {
  bottom {^adc_ ^clk_adc$ ^coef_}
  top {^h ^irq$}
  left {^scan_}
}
set clock_roots {clk_adc u_adc_mux clk_d2 u_d2_gate clk_d4 u_d4_gate hclk u_hclk_mux}
set scan_flop {^SDFH}
set excluded_unit "^u_clock_reset$hier_sep"

set passed 0
set failed 0
proc result {rule ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $rule: $detail"
    incr passed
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
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Signal wire segments as {layer xmin ymin xmax ymax}, vias left out.
proc wire_boxes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width / $height - $target_aspect) * $height < $grid_tolerance}] \
  [format "%.3f x %.3f um, W/H %.4f" $width $height [expr {$width / $height}]]

set side [expr {$keepout_share * $width}]
set keepout [list [expr {round(([$die xMax] - $side * $dbu))}] [$die yMin] [$die xMax] [expr {round($side * $dbu)}]]
set inner [list [expr {[lindex $keepout 0] + round($grid_tolerance * $dbu)}] [lindex $keepout 1] \
  [lindex $keepout 2] [expr {[lindex $keepout 3] - round($grid_tolerance * $dbu)}]]

# KEEP-OUT
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [$box xMin] <= [lindex $inner 0] && [$box yMax] >= [lindex $inner 3] \
        && [$box xMax] >= [lindex $inner 2] && [$box yMin] <= [lindex $inner 1]} {
    set covered 1
  }
}
result keepout_placement_blockage $covered [format "keep-out %.3f um square at the south-east corner" $side]

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $inner 0] && [$box yMax] >= [lindex $inner 3] && [$box xMax] >= [lindex $inner 2]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
for {set level 1} {$level <= 7} {incr level} {
  if {"M$level" ni $blocked} {
    lappend unblocked M$level
  }
}
result keepout_routing_blockage [expr {[llength $unblocked] == 0}] "signal layers without a blockage: [expr {[llength $unblocked] ? $unblocked : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inner]} {
    lappend intruders [$inst getName]
  }
}
result keepout_instances [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

set strays {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inner]} {
        lappend strays [$bterm getName]
      }
    }
  }
}
result keepout_pins [expr {[llength $strays] == 0}] "[llength $strays] pins inside [lrange $strays 0 4]"

set straps 0
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inner]} {
          incr straps
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach box [wire_boxes $wire] {
      if {[overlap [lrange $box 1 4] $inner]} {
        incr wires
      }
    }
  }
}
result keepout_straps [expr {$straps == 0}] "$straps supply shapes inside"
result keepout_wires [expr {$wires == 0}] "$wires signal shapes inside"

# UTILIZATION
# Judged on the floorplan and again once spare cells are in.
if {$stage in {floorplan spare}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set inside_core [list [expr {max([$core xMin], [lindex $keepout 0])}] [expr {max([$core yMin], [lindex $keepout 1])}] \
    [expr {min([$core xMax], [lindex $keepout 2])}] [expr {min([$core yMax], [lindex $keepout 3])}]]
  set free [expr {[um [$core dx]] * [um [$core dy]] \
    - max(0, [um [expr {[lindex $inside_core 2] - [lindex $inside_core 0]}]]) * max(0, [um [expr {[lindex $inside_core 3] - [lindex $inside_core 1]}]])}]
  set utilization [expr {100 * $area / $free}]
  if {[info exists ::env(FLOORPLAN_REFERENCE)] && $::env(FLOORPLAN_REFERENCE) ne ""} {
    # On a reference floorplan the die was sized for another netlist, and this one may fill it up to a bound.
    set bound [expr {100 * $floorplan(max_utilization)}]
    result utilization [expr {$utilization <= $bound}] \
      [format "%.2f %% of %.1f um2 outside the keep-out, at most %.0f %% on the reference die" $utilization $free $bound]
  } elseif {$stage eq "spare"} {
    # The die was sized at the start of placement; the spare groups and placement's buffers come after it.
    set bound [expr {100 * $floorplan(max_utilization)}]
    result utilization [expr {$utilization <= $bound}] \
      [format "%.2f %% of %.1f um2 outside the keep-out with the spares, at most %.0f %%" $utilization $free $bound]
  } else {
    result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f %% of %.1f um2 outside the keep-out" $utilization $free]
  }
}

# PINS
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at ""
      if {[$box yMin] == [$die yMin]} { set at bottom }
      if {[$box yMax] == [$die yMax]} { set at top }
      if {[$box xMin] == [$die xMin]} { set at left }
      if {[$box xMax] == [$die xMax]} { set at right }
      if {$at ne $edge} {
        lappend wrong "$name:$at"
      }
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      if {($at in {bottom top} && $direction ne "VERTICAL") || ($at in {left right} && $direction ne "HORIZONTAL")} {
        lappend wrong "$name:[$layer getName]"
      }
      dict incr layers [$layer getName]
    }
  }
}
result pin_edges [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4], layers $layers"

# MACROS
set turned {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr count
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName]:[$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $turned] == 0 && $count == 11}] "$count macros, turned [lrange $turned 0 4]"

# ROUTING LAYERS
lassign [split $routing(signal_layers) -] bottom top
lassign [split $routing(clock_layers) -] clock_bottom clock_top
set levels [list [[$tech findLayer $top] getRoutingLevel] [[$tech findLayer $clock_top] getRoutingLevel]]
set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach box [wire_boxes $wire] {
    if {[[lindex $box 0] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
result routing_layers [expr {$top eq $top_signal_layer && [tcl::mathfunc::max {*}$levels] <= $limit && [llength $high] == 0}] \
  "signals $routing(signal_layers), clocks $routing(clock_layers), [llength $high] nets above $top_signal_layer"

# SCAN CHAINS
proc single_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc domain_of {flop} {
  global clock_roots hier_sep
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    foreach {domain root} $clock_roots {
      if {[regexp "$hier_sep$root$hier_sep" [$source getName]]} {
        return $domain
      }
    }
    set input [single_input $source]
    if {$input eq ""} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [regexp {^DLL} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      return [$out getNet]
    }
  }
  return "NULL"
}

# Scan inputs of flops that a net reaches through buffers, inverters and lockup
# latches, each with the latches passed on the way.
proc scan_loads {net} {
  global scan_flop
  set found {}
  set pending [list $net {}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net latches]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $scan_flop [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list $inst $latches]
      } elseif {[$iterm isInputSignal] && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst] $latches
      } elseif {[is_lockup $inst] && $pin eq "D" && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst] [concat $latches [list $inst]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return 0
}

# The port that a chain's end reaches through an AND gate whose other input
# comes from scan_en, through buffers, or "" where there is no such gate.
proc driven_from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[single_input [$driver getInst]] getNet]
  }
  return 0
}

proc gated_port {net port} {
  global scan
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      } elseif {[regexp {^AND2} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        if {[$other getNet] ne "NULL" && [driven_from_port [$other getNet] $scan(enable_port)] \
              && [reaches_port [output_net $inst] $port]} {
          return $port
        }
      }
    }
  }
  return ""
}

# The flop whose data input this flop's output reaches through buffers and inverters.
proc feeds_synchronizer {flop} {
  global scan
  if {![regexp $scan(synchronizer) [$flop getName] -> group]} {
    return 0
  }
  set pending [list [[$flop findITerm QN] getNet]]
  set seen 0
  while {[llength $pending] > 0 && $seen < 8} {
    incr seen
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D" && [string first $group [$inst getName]] == 0} {
          return 1
        }
      } elseif {[single_input $inst] ne ""} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

if {$stage ne "floorplan"} {
  set flops {}
  set inside {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[regexp $scan_flop [[$inst getMaster] getName]] && [unused_spare [$inst getName]]} {
      incr spares
    } elseif {[regexp $scan_flop [[$inst getMaster] getName]]} {
      dict set flops $inst 1
      if {[regexp $excluded_unit [$inst getName]]} {
        lappend inside [$inst getName]
      }
    }
  }
  result scan_exclusions [expr {[llength $inside] == 0}] "[llength $inside] scan flops in the clock and reset unit"
  set judged_flops $flops

  set lengths {}
  set problems {}
  set lockup_problems {}
  set ungated {}
  set stitched 0
  set lockups_seen 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "$scan(in_port)\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "chain $chain: no input port"
      continue
    }
    set net [$port getNet]
    set segments {}
    set length 0
    set last ""
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        break
      }
      lassign [lindex $next 0] flop latches
      if {![dict exists $flops $flop]} {
        lappend problems "chain $chain: [$flop getName] twice"
        break
      }
      dict unset flops $flop
      set domain [domain_of $flop]
      incr lockups_seen [llength $latches]

      # A change of domain passes one latch clocked with the flop before it: on its
      # clock net before the tree is built, and in its domain after.
      set changed [expr {$last ne "" && $domain ne [lindex $segments end 0]}]
      if {$changed} {
        if {[llength $latches] != 1} {
          lappend lockup_problems "chain $chain: [llength $latches] lockup latches before [$flop getName]"
        } else {
          set latch [lindex $latches 0]
          set same_net [expr {[[$latch findITerm CLK] getNet] eq [[$last findITerm CLK] getNet]}]
          if {!$same_net && ($stage ne "final" || [domain_of $latch] ne [lindex $segments end 0])} {
            lappend lockup_problems "chain $chain: [$latch getName] off the clock of [$last getName]"
          }
        }
      } elseif {[llength $latches] > 0} {
        lappend lockup_problems "chain $chain: a lockup latch inside the $domain segment"
      }
      if {$last eq "" || $changed} {
        if {[lsearch -exact -index 0 $segments $domain] >= 0} {
          lappend problems "chain $chain: $domain in two segments"
        }
        lappend segments [list $domain 0]
      }
      lset segments end 1 [expr {[lindex $segments end 1] + 1}]
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    incr stitched $length
    if {[gated_port $net "$scan(out_port)\[$chain\]"] eq ""} {
      if {[reaches_port $net "$scan(out_port)\[$chain\]"]} {
        lappend ungated $chain
      } else {
        lappend problems "chain $chain: ends after $length flops off its output"
      }
    }
    if {$last ne "" && [feeds_synchronizer $last]} {
      lappend problems "chain $chain: ends on the first stage [$last getName]"
    }
    lappend lengths $length
    puts [format "  chain %2d %5d  %s" $chain $length [join [lmap segment $segments {join $segment " "}] " + "]]
  }
  set latches 0
  foreach inst [$block getInsts] {
    if {[is_lockup $inst]} {
      incr latches
    }
  }
  if {$latches != $lockups_seen} {
    lappend lockup_problems "$latches lockup latches in the block, $lockups_seen in the chains"
  }
  result scan_lockups [expr {[llength $lockup_problems] == 0}] \
    "$lockups_seen lockup latches, [llength $lockup_problems] faults [lrange $lockup_problems 0 3]"
  result scan_outputs [expr {[llength $ungated] == 0}] \
    "[expr {$chain_count - [llength $ungated]}] of $chain_count scan outputs behind an AND with $scan(enable_port)[expr {[llength $ungated] ? ", not chains $ungated" : ""}]"
  # The register map names the flops that stay out of the chains, and no others.
  if {[dict size $spare_binding] > 0} {
    set unlisted {}
    set unscanned {}
    set listed_out 0
    foreach flop [dict keys $flops] {
      if {[dict exists $register_map [$flop getName]]} {
        dict unset flops $flop
        dict set unscanned $flop 1
        incr listed_out
      } else {
        lappend unlisted [$flop getName]
      }
    }
    set map_faults {}
    dict for {instance entry} $register_map {
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || ![regexp $scan_flop [[$inst getMaster] getName]]} {
        lappend map_faults "[lindex $entry 0] on $instance, which is no scan flop of the layout"
      } elseif {[dict exists $judged_flops $inst] && ![dict exists $flops $inst] && ![dict exists $unscanned $inst]} {
        lappend map_faults "[lindex $entry 0] on $instance, which is in a chain"
      } elseif {![dict exists $spare_binding $instance]} {
        lappend map_faults "[lindex $entry 0] on $instance, which the binding does not list"
      }
    }
    result scan_register_map [expr {[llength $map_faults] == 0 && [llength $unlisted] == 0}] \
      "$listed_out of [dict size $register_map] listed registers out of the chains, [llength $unlisted] unscanned flops not listed[expr {[llength $unlisted] ? " ([lrange $unlisted 0 3])" : ""}], [llength $map_faults] faults [lrange $map_faults 0 3]"
  }
  set left [llength [dict keys $flops]]
  result scan_chains [expr {[llength $problems] == 0 && $left == 0}] \
    "$stitched flops stitched, $left left out, $spares spare flops not judged, [llength $problems] faults [lrange $problems 0 3]"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result scan_balance [expr {$shortest > 0 && $longest <= (1 + $chain_balance) * $shortest}] \
    "longest $longest, shortest $shortest"
}

puts "check_floorplan $stage: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
