proc scan_twin {inst} {
  global scan
  if {[regexp $scan(excluded) [$inst getName]]} {
    return ""
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavor]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [regexp {^SDFHx[0-9]+_} [[$inst getMaster] getName]]
}

# SWAP
proc scan_swap {} {
  global scan
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan(enable_port)] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![regexp $scan(excluded) [$inst getName]] && ![regexp {^ICG} [$master getName]]} {
        lappend left [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"
  if {[llength $left] > 0} {
    error "scan: registers without a scan twin: [lrange $left 0 9]"
  }
}

# The single data input of a buffer, inverter or clock gate on a clock path.
proc clock_input {inst} {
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
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc clock_domain {inst} {
  global scan hier_sep
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    foreach {domain anchor} $scan(domains) {
      if {[regexp "$hier_sep$anchor$hier_sep" [$source getName]]} {
        return $domain
      }
    }
    set input [clock_input $source]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop that drives a net, through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      return $source
    }
    set input [clock_input $source]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units of a segment in row bands, alternating in direction.
proc serpentine {units} {
  global scan
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($scan(band) * $dbu)}]
  set ordered {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# Units that fill a count exactly, in the order given. A synchronizer pair that
# would overrun it is left for a later chain, so that no chain ends on a first stage.
proc take_units {units need} {
  set taken {}
  set rest {}
  foreach unit $units {
    if {[llength $unit] <= $need} {
      lappend taken $unit
      incr need -[llength $unit]
    } else {
      lappend rest $unit
    }
  }
  if {$need > 0} {
    error "scan: $need flops short of a chain"
  }
  return [list $taken $rest]
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Units with their distance to the nearest of the anchor flops, nearest first.
proc by_distance {units anchors} {
  set points {}
  foreach unit $anchors {
    lappend points [centre [lindex $unit 0]]
  }
  set scored {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set best Inf
    foreach point $points {
      lassign $point px py
      set distance [expr {double($x - $px) * ($x - $px) + double($y - $py) * ($y - $py)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend scored [list [expr {sqrt($best)}] $unit]
  }
  return [lsort -real -index 0 $scored]
}

proc by_x {units} {
  set scored [lmap unit $units {list [lindex [centre [lindex $unit 0]] 0] $unit}]
  return [lmap item [lsort -integer -index 0 $scored] {lindex $item 1}]
}

# CHAIN PLAN
# Chains as even as the flop count allows. A domain too small to fill a chain is
# topped up with the nearest flops of one larger domain. The larger domains then
# fill chains in strips across the die, smallest domain first, and the strip left
# over is topped up from the next domain.
proc plan_chains {units} {
  global scan
  set total 0
  set small {}
  set large {}
  dict for {domain list} $units {
    incr total [unit_count $list]
  }
  set base [expr {$total / $scan(chains)}]
  set longer [expr {$total % $scan(chains)}]
  set lengths {}
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend lengths [expr {$base + ($chain >= $scan(chains) - $longer)}]
  }
  foreach {domain anchor} $scan(domains) {
    if {![dict exists $units $domain]} {
      continue
    }
    set count [unit_count [dict get $units $domain]]
    if {$count < $base} {
      lappend small [list $count $domain]
    } else {
      lappend large [list $count $domain]
    }
  }
  set small [lmap item [lsort -integer -decreasing -index 0 $small] {lindex $item 1}]
  set large [lmap item [lsort -integer -index 0 $large] {lindex $item 1}]
  set pool {}
  foreach domain $large {
    dict set pool $domain [dict get $units $domain]
  }

  set chains {}
  foreach domain $small {
    set length [lindex $lengths [llength $chains]]
    set own [dict get $units $domain]
    set need [expr {$length - [unit_count $own]}]
    set best ""
    foreach donor $large {
      set scored [by_distance [dict get $pool $donor] $own]
      lassign [take_units [lmap item $scored {lindex $item 1}] $need] taken rest
      set spread 0.0
      foreach item [lrange $scored 0 [expr {$need - 1}]] {
        set spread [expr {$spread + [lindex $item 0]}]
      }
      if {$best eq "" || $spread < [lindex $best 0]} {
        set best [list $spread $donor $taken $rest]
      }
    }
    lassign $best - donor taken rest
    dict set pool $donor $rest
    lappend chains [list [list $domain $own] [list $donor $taken]]
  }

  set partial {}
  foreach domain $large {
    set list [dict get $pool $domain]
    if {[llength $partial] > 0} {
      set length [lindex $lengths [llength $chains]]
      set need [expr {$length - [unit_count [lindex $partial 0 1]]}]
      set scored [by_distance $list [lindex $partial 0 1]]
      lassign [take_units [lmap item $scored {lindex $item 1}] $need] taken list
      lappend chains [concat $partial [list [list $domain $taken]]]
      set partial {}
    }
    set list [by_x $list]
    while {[llength $list] > 0} {
      set length [lindex $lengths [llength $chains]]
      if {[unit_count $list] < $length} {
        set partial [list [list $domain $list]]
        break
      }
      lassign [take_units $list $length] taken list
      lappend chains [list [list $domain $taken]]
    }
  }
  if {[llength $partial] > 0 || [llength $chains] != $scan(chains)} {
    error "scan: [llength $chains] chains planned for $scan(chains)"
  }
  return $chains
}

proc flavor_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# STITCH
# A lockup latch, open while its clock is low, takes the bit at each change of
# domain. It is clocked from the net of the flop before it, so shift hold across
# the change does not depend on the skew between two trees, and it adds no shift
# cycle. Each chain leaves through an AND with scan_en, so the scan outputs stay
# low in functional operation, as in the RTL.
proc scan_stitch {report} {
  global scan spare
  set block [ord::get_db_block]

  # Units: single flops, and synchronizer pairs kept first stage then second.
  set pairs {}
  set units {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[string match $spare(prefix)* [$inst getName]]} {
      incr spares
      continue
    }
    if {[regexp $scan(synchronizer) [$inst getName] -> key]} {
      dict lappend pairs $key $inst
      continue
    }
    dict lappend units [clock_domain $inst] [list $inst]
  }
  dict for {key flops} $pairs {
    set order $flops
    if {[llength $flops] == 2} {
      lassign $flops first second
      if {[data_source [[$first findITerm D] getNet]] eq $second} {
        set order [list $second $first]
      }
      dict lappend units [clock_domain [lindex $order 1]] $order
    } else {
      puts "Scan: synchronizer $key has [llength $flops] flops, stitched one by one"
      foreach inst $flops {
        dict lappend units [clock_domain $inst] [list $inst]
      }
    }
  }
  if {[dict exists $units ""]} {
    set names {}
    foreach unit [dict get $units ""] {
      lappend names [[lindex $unit 0] getName]
    }
    error "scan: flops on no known clock: [lrange $names 0 9]"
  }
  set counts {}
  dict for {domain list} $units {
    dict set counts $domain [unit_count $list]
  }
  puts "Scan: flops per domain $counts, $spares spare flops left out"

  set enable [[$block findBTerm $scan(enable_port)] getNet]
  set lockup_cells 0
  set out [open $report w]
  set chain 0
  foreach plan [plan_chains $units] {
    set previous [[$block findBTerm "$scan(in_port)\[$chain\]"] getNet]
    set length 0
    set last ""
    set segments {}
    set lockups {}
    foreach segment $plan {
      lassign $segment domain list
      if {$last ne ""} {
        set name scan_lockup_${chain}_[llength $lockups]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_[flavor_of $last]] $name]
        place_beside $latch $last
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        lappend lockups $name
        incr lockup_cells
      }
      foreach unit [serpentine $list] {
        foreach inst $unit {
          [$inst findITerm SI] connect $previous
          set previous [[$inst findITerm QN] getNet]
          if {$length == 0} {
            set first $inst
          }
          set last $inst
          incr length
        }
      }
      lappend segments "$domain [unit_count $list]"
    }

    set port [$block findBTerm "$scan(out_port)\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        error "scan: $scan(out_port)\[$chain\] has loads inside the block"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    place_beside $gate $last
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm Y] connect $gated
    $port connect $gated

    puts $out [format "%2d %5d %-28s %s %s %s" $chain $length [join $segments " + "] \
      [expr {[llength $lockups] ? [join $lockups ,] : "-"}] [$first getName] [$last getName]]
    incr chain
  }
  close $out
  puts "Scan: $chain chains, $lockup_cells lockup latches"
}
