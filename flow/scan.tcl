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

# Chains per domain, as even in length as whole chains allow.
proc allocate_chains {counts chains} {
  set best {}
  set best_ratio 1e9
  set domains [dict keys $counts]
  set stack [list [list]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack partial]
    set used 0
    foreach k $partial {
      incr used $k
    }
    set depth [llength $partial]
    if {$depth == [llength $domains] - 1} {
      set last [expr {$chains - $used}]
      if {$last < 1} {
        continue
      }
      set split [concat $partial $last]
      set longest 0
      set shortest 1e9
      foreach domain $domains k $split {
        set count [dict get $counts $domain]
        set longest [expr {max($longest, ceil(double($count) / $k))}]
        set shortest [expr {min($shortest, floor(double($count) / $k))}]
      }
      if {$shortest > 0 && $longest / $shortest < $best_ratio} {
        set best_ratio [expr {$longest / $shortest}]
        set best $split
      }
      continue
    }
    set room [expr {$chains - $used - ([llength $domains] - $depth - 1)}]
    for {set k 1} {$k <= $room} {incr k} {
      lappend stack [concat $partial $k]
    }
  }
  return [dict create split $best ratio $best_ratio]
}

# STITCH
proc scan_stitch {report} {
  global scan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan(band) * $dbu)}]

  # Units: single flops, and synchronizer pairs kept first stage then second.
  set pairs {}
  set units {}
  set counts {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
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
  dict for {domain list} $units {
    set count 0
    foreach unit $list {
      incr count [llength $unit]
    }
    dict set counts $domain $count
  }
  set plan [allocate_chains $counts $scan(chains)]
  puts "Scan: flops per domain $counts, chains [dict get $plan split], longest over shortest [format %.3f [dict get $plan ratio]]"

  set out [open $report w]
  set chain 0
  foreach domain [dict keys $counts] k [dict get $plan split] {
    set placed {}
    foreach unit [dict get $units $domain] {
      lassign [centre [lindex $unit 0]] x y
      lappend placed [list $x $y $unit]
    }
    set placed [lsort -integer -index 0 $placed]
    set total [dict get $counts $domain]
    set taken 0
    for {set part 0} {$part < $k} {incr part} {
      set target [expr {round(double($total) * ($part + 1) / $k)}]
      set strip {}
      while {$taken < $target && [llength $placed] > 0} {
        set placed [lassign $placed item]
        lappend strip $item
        incr taken [llength [lindex $item 2]]
      }
      set ordered {}
      foreach item $strip {
        lassign $item x y unit
        set row [expr {$y / $band}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $unit]
      }
      set ordered [lsort -integer -index 1 $ordered]
      set ordered [lsort -integer -index 0 $ordered]

      set previous [[$block findBTerm "$scan(in_port)\[$chain\]"] getNet]
      set length 0
      set first ""
      foreach item $ordered {
        foreach inst [lindex $item 2] {
          [$inst findITerm SI] connect $previous
          set previous [[$inst findITerm QN] getNet]
          if {$first eq ""} {
            set first $inst
          }
          set last $inst
          incr length
        }
      }
      set port [$block findBTerm "$scan(out_port)\[$chain\]"]
      set tie_net [$port getNet]
      $port disconnect
      $port connect $previous
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          error "scan: $scan(out_port)\[$chain\] has loads inside the block"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
      puts $out [format "%2d %-8s %5d %s %s" $chain $domain $length [$first getName] [$last getName]]
      incr chain
    }
  }
  close $out
}
