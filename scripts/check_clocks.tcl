source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

# LIMITS
# Insertion delay and skew in ps, from the specification. hclk has a skew limit only.
set insertion_limit {clk_adc 350 clk_d2 420 clk_d4 420}
set skew_limit 80
set crossing_skew_limit 80
set domains {clk_adc clk_d2 clk_d4 hclk}
# Between clk_adc and a divided clock, in both directions, timed single-cycle and
# without exceptions. Paths between clk_d2 and clk_d4 are listed but not judged.
set crossings {
  clk_adc clk_d2 1 clk_d2 clk_adc 1 clk_adc clk_d4 1 clk_d4 clk_adc 1
  clk_d2 clk_d4 0 clk_d4 clk_d2 0
}
# With a register map the configuration crossing is listed as well, because the ECO's held-bus bit joins it, and so
# it is in a run for the record before and after an ECO. Its bound ignores clock latency, so neither its edges nor
# its skew are compared.
if {[dict size $register_map] > 0 || ([info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne "")} {
  lappend crossings hclk clk_d2 0
}

set corner $::env(CHECK_CORNER)
set corner_tags {ss SS tt TT ff FF}
set def_file $::env(CHECK_DEF)
set report $::env(CHECK_REPORT)

# Lines for the log and for the summary that goes with the report.
set summary_lines {}
proc say {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

set failed 0
proc result {rule ok detail} {
  global failed
  if {$ok} {
    say "PASS $rule: $detail"
  } else {
    say "FAIL $rule: $detail"
    incr failed
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# LIBRARIES
if {![dict exists $corner_tags $corner]} {
  error "check_clocks: no corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $vt_flavors {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    set pattern [string map [list * ${vt}VT_${tag}_nldm] $group]
    set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${pattern}.lib*]]
    if {[llength $files] != 1} {
      error "check_clocks: [llength $files] Liberty files for $pattern"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty [file join $lib_dir $master.lib]
}

# DESIGN
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every clock edge lies on a grid of half a clk_adc period, taken from the constraints as read (in ps, their unit).
set grid [expr {[get_property [get_clocks clk_adc] period] / 2.0}]
if {!($grid > 0)} {
  error "check_clocks: no clk_adc period"
}
puts [format "clk_adc period %.3f ps" [expr {2 * $grid}]]

# PARASITICS
# A routed stage brings the flow's SPEF. Otherwise wires are estimated from
# placement with the flow's layer and clock wire settings.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
  source [file join $platform_dir setRC.tcl]
  foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# SINKS
# Every register and macro clock pin, with the late arrival of each clock's
# rising edge. Clock gates are part of the tree, not sinks.
set sinks {}
set spares 0
set used_flops {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[unused_spare $cell_name]} {
    incr spares
  } else {
    lappend sinks $pin
  }
  if {[dict exists $spare_binding $cell_name]} {
    dict set used_flops $cell_name [get_full_name $pin]
  }
}
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram7_*" *] {
  lappend sinks [get_pins [get_full_name $inst]/clk]
}
sta::find_timing_cmd 1

# A sink whose clock passes a clock gate other than the dividers' in the root fence is counted as gated, in the
# domain of its clock.
proc gated_sink {pin} {
  global fence hier_sep
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      return [expr {![regexp "^$fence(unit)$hier_sep" [get_full_name $cell]]}]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
  return 0
}

set latency {}
set unread {}
set gated {}
set sink_nets {}
foreach pin $sinks {
  if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  dict set sink_nets $name [expr {[llength $net] ? [get_full_name $net] : "-"}]
  if {[gated_sink $pin]} {
    dict set gated $name 1
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ \^max (\S+) \^ \(clock} [$path tag] -> clock]} {
      dict set latency $name $clock [ps [$path arrival]]
    }
  }
  $paths finish
  if {![dict exists $latency $name]} {
    lappend unread $name
  }
}

proc clock_latencies {clock names} {
  global latency
  set values {}
  foreach name $names {
    if {[dict exists $latency $name $clock]} {
      lappend values [dict get $latency $name $clock]
    }
  }
  return $values
}

# INSERTION DELAY AND SKEW
say "\nclock tree at $corner: [file tail $def_file], parasitics $parasitics, late arrivals in ps"
result clock_arrivals [expr {[llength $unread] == 0}] \
  "[llength $unread] sinks without a clock arrival[expr {[llength $unread] ? ": [lrange $unread 0 2]" : ""}], $spares spare flops not judged[expr {[dict size $spare_binding] ? ", [dict size $used_flops] used spare flops judged" : ""}]"
say [format "%-8s %6s %6s %8s %8s %8s %8s %8s" clock sinks gated min max limit skew limit]
set figures {}
foreach clock $domains {
  set values [clock_latencies $clock [dict keys $latency]]
  if {[llength $values] == 0} {
    result "insertion $clock" 0 "no sinks of $clock"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  foreach name [dict keys $latency] {
    if {[dict exists $latency $name $clock] && [dict get $latency $name $clock] == $high} {
      dict set latest $clock $name
      break
    }
  }
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
  dict set figures $clock [list [llength $values] $low $high $limit [expr {$high - $low}]]
  set behind 0
  foreach name [dict keys $latency] {
    if {[dict exists $latency $name $clock] && [dict exists $gated $name]} {
      incr behind
    }
  }
  say [format "%-8s %6d %6d %8.1f %8.1f %8s %8.1f %8d" $clock [llength $values] $behind $low $high $limit \
    [expr {$high - $low}] $skew_limit]
}
dict for {clock entry} $figures {
  lassign $entry count low high limit skew
  if {$limit ne ""} {
    result "insertion $clock" [expr {$high <= $limit}] \
      [format "%.1f ps at most, limit %d ps, %d sinks, latest %s" $high $limit $count [dict get $latest $clock]]
  }
  result "skew $clock" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %d ps" $skew $skew_limit]
}

# REGISTERS ON SPARE FLOPS
# Every flop that the ECO bound implements a register of the map, clocked from an ungated leaf by that register's
# domain alone.
set register_rows {}
if {[dict size $used_flops] > 0 || [dict size $register_map] > 0} {
  set faults {}
  dict for {instance entry} $register_map {
    lassign $entry register output domain
    if {![dict exists $used_flops $instance]} {
      lappend faults "$register on $instance, which is no bound flop"
      lappend register_rows [list $register $instance $output $domain none "" -]
      continue
    }
    set pin [dict get $used_flops $instance]
    set clocks [expr {[dict exists $latency $pin] ? [dict keys [dict get $latency $pin]] : {}}]
    if {[llength $clocks] == 0} {
      lappend faults "$register on $instance without a clock"
    } elseif {$clocks ne [list $domain]} {
      lappend faults "$register on $instance clocked by [join $clocks ,], not $domain"
    }
    if {[dict exists $gated $pin]} {
      lappend faults "$register on $instance behind a clock gate"
    }
    set arrival [expr {[dict exists $latency $pin $domain] ? [dict get $latency $pin $domain] : ""}]
    lappend register_rows [list $register $instance $output $domain [expr {[llength $clocks] ? [join $clocks ,] : "none"}] \
      $arrival [expr {[dict exists $sink_nets $pin] ? [dict get $sink_nets $pin] : "-"}]]
  }
  dict for {instance pin} $used_flops {
    if {![dict exists $register_map $instance]} {
      lappend faults "$instance bound but in no register map entry"
    }
  }
  say "\nregisters on spare flops at $corner: clock arrival in ps"
  say [format "%-34s %-18s %-9s %-8s %-8s %8s  %s" register spare output domain clock arrival leaf]
  foreach row $register_rows {
    lassign $row register instance output domain clocks arrival net
    say [format "%-34s %-18s %-9s %-8s %-8s %8s  %s" $register $instance $output $domain $clocks \
      [expr {$arrival eq "" ? "-" : [format "%.1f" $arrival]}] $net]
  }
  result spare_registers [expr {[llength $faults] == 0}] \
    "[dict size $register_map] registers mapped, [dict size $used_flops] spare flops bound, [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"
}

# CROSSING PATHS
# Each endpoint's worst setup and hold path between two of the converter clocks.
# The launch and capture edges give the cycles between them, which is one clk_adc
# period unless an exception moved it.
proc clock_pin_on {path} {
  global latency
  foreach pin [$path pins] {
    if {[dict exists $latency [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

proc capture_edge {end role} {
  global grid
  set launch [ps [expr {[$end data_arrival_time] - [[$end path] arrival]}]]
  set capture [ps [expr {[$end data_required_time] - [[$end target_clk_path] arrival]}]]
  set margin [ps [$end margin]]
  set capture [expr {$role eq "setup" ? $capture + $margin : $capture - $margin}]
  return [list [expr {round($launch / $grid)}] [expr {round($capture / $grid)}]]
}

# Scan paths through a lockup latch are half-cycle paths, listed on their own.
proc through_lockup {path} {
  foreach pin [$path pins] {
    if {[regexp {^scan_lockup_} [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# Paths from the launch clock's register that the first edge after launch captures.
proc single_cycle {from to} {
  set steps {clk_adc 2 clk_d2 4 clk_d4 8}
  if {![dict exists $steps $from] || ![dict exists $steps $to]} {
    return ""
  }
  return [expr {min([dict get $steps $from], [dict get $steps $to])}]
}

set rows {}
set summary {}
set crossing_roles {}
foreach {from to judged} $crossings {
  set paths {}
  set data_pins {}
  foreach role {setup hold} delay {max min} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[through_lockup [$end path]]} {
        continue
      }
      set endpoint [get_full_name [$end pin]]
      set launch_pin [clock_pin_on [$end path]]
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      lassign [capture_edge $end $role] launch_step capture_step
      set exception {}
      if {[$end is_path_delay]} {
        lappend exception "max or min delay"
      }
      set cycles [expr {$capture_step - $launch_step}]
      set expected [expr {$role eq "setup" ? [single_cycle $from $to] : 0}]
      if {[single_cycle $from $to] ne "" && $cycles != $expected} {
        lappend exception [format "%s edge %+.1f ps off single-cycle" $role [expr {($cycles - $expected) * $grid}]]
      }
      dict set paths $endpoint $role [list [ps [$end slack]] $launch_pin $capture_pin $exception]
      dict set data_pins $endpoint [$end pin]
    }
  }

  set launch_pins {}
  set capture_pins {}
  set setup_slacks {}
  set hold_slacks {}
  set exceptions 0
  dict for {endpoint entry} $paths {
    set marked 0
    foreach role {setup hold} {
      if {![dict exists $entry $role]} {
        dict set entry $role [list "" "" "" [list "no $role check"]]
        dict set paths $endpoint $entry
      }
      lassign [dict get $entry $role] slack launch_pin capture_pin exception
      if {$launch_pin ne ""} {
        dict set launch_pins $launch_pin 1
      }
      if {$capture_pin ne ""} {
        dict set capture_pins $capture_pin 1
      }
      if {$slack ne ""} {
        lappend ${role}_slacks $slack
      }
      if {[llength $exception] > 0} {
        set marked 1
      }
    }
    incr exceptions $marked
  }

  # Every register of the launch clock in the fan-in of the capture side counts
  # as a launch register, not only those on the worst paths.
  if {[dict size $data_pins] > 0} {
    foreach pin [get_fanin -to [dict values $data_pins] -startpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[dict exists $latency $name $from]} {
        dict set launch_pins $name 1
      }
    }
  }
  set launch [clock_latencies $from [dict keys $launch_pins]]
  set capture [clock_latencies $to [dict keys $capture_pins]]
  foreach {role role_pins} [list launch $launch_pins capture $capture_pins] {
    foreach pin [dict keys $role_pins] {
      dict lappend crossing_roles $pin "$from->$to:$role"
    }
  }
  if {[dict size $paths] == 0} {
    dict set summary "$from $to" [list 0 {} {} {} {} {} $judged 0]
    continue
  }
  set skew [expr {max([tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$capture], \
                      [tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch])}]
  if {[single_cycle $from $to] eq ""} {
    set skew ""
  }
  dict set summary "$from $to" [list [dict size $paths] \
    [expr {[llength $setup_slacks] ? [tcl::mathfunc::min {*}$setup_slacks] : ""}] \
    [expr {[llength $hold_slacks] ? [tcl::mathfunc::min {*}$hold_slacks] : ""}] \
    [list [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] [llength $launch]] \
    [list [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [llength $capture]] \
    $skew $judged $exceptions]
  dict set rows "$from $to" $paths
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

say "\ncrossings at $corner: worst slack per endpoint, clock arrivals at the crossing registers in ps"
set header [format "%-16s %6s %8s %8s %8s %8s %8s %8s %8s %10s" crossing endpoints setup hold \
  launch_min launch_max capture_min capture_max skew exceptions]
say $header
set judged_paths 0
dict for {pair entry} $summary {
  lassign $entry count setup hold launch capture skew judged exceptions
  say [format "%-16s %6d %8s %8s %8s %8s %8s %8s %8s %10d" [join $pair ->] $count [number $setup] [number $hold] \
    [number [lindex $launch 0]] [number [lindex $launch 1]] [number [lindex $capture 0]] [number [lindex $capture 1]] \
    [number $skew] $exceptions]
  if {$judged && $count > 0} {
    incr judged_paths $count
    result "crossing_skew [join $pair ->]" [expr {$skew <= $crossing_skew_limit}] \
      [format "%.1f ps over %d launch and %d capture clock pins, limit %d ps" $skew [lindex $launch 2] \
        [lindex $capture 2] $crossing_skew_limit]
    result "crossing_exceptions [join $pair ->]" [expr {$exceptions == 0}] \
      "$exceptions of $count endpoints with an exception or without a hold check"
  }
}
result crossing_paths [expr {$judged_paths > 0}] "$judged_paths endpoints between clk_adc and the divided clocks"

# LOCKUP PATHS
# From each lockup latch to the first flop of the next segment, with the clocks
# that functional operation gives them.
set lockup_rows {}
set lockup_pins [get_pins -quiet scan_lockup_*/Q]
foreach role {setup hold} delay {max min} {
  if {[llength $lockup_pins] == 0} {
    break
  }
  foreach end [find_timing_paths -through $lockup_pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set latch ""
    foreach pin [[$end path] pins] {
      if {[regexp {^(scan_lockup_[0-9_]+)/} [get_full_name $pin] -> latch]} {
        break
      }
    }
    set from [get_name [get_property $end startpoint_clock]]
    set to [get_name [get_property $end endpoint_clock]]
    dict set lockup_rows $latch endpoint $endpoint
    dict set lockup_rows $latch clocks "$from -> $to"
    dict set lockup_rows $latch $role [ps [$end slack]]
    dict set lockup_rows $latch ${role}_exception [expr {[$end is_path_delay] ? "max or min delay" : ""}]
  }
}
say "\nlockup paths at $corner: [dict size $lockup_rows] latches"
dict for {latch entry} $lockup_rows {
  foreach role {setup hold} {
    if {![dict exists $entry $role]} {
      dict set lockup_rows $latch $role ""
      dict set lockup_rows $latch ${role}_exception "no $role check"
    }
  }
  set entry [dict get $lockup_rows $latch]
  say [format "%-18s %-18s %8s %8s  %s" $latch [dict get $entry clocks] [number [dict get $entry setup]] \
    [number [dict get $entry hold]] [dict get $entry endpoint]]
}

# PATHS OF THE REGISTERS ON SPARE FLOPS
# Worst setup and hold slack of the paths that leave and enter each mapped register, by pair of clocks.
proc register_paths {direction pin} {
  set groups {}
  foreach role {setup hold} delay {max min} {
    foreach end [find_timing_paths $direction $pin -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
      set clocks {}
      foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      }
      set pair [join $clocks ->]
      dict set groups $pair endpoints [get_full_name [$end pin]] 1
      set slack [ps [$end slack]]
      if {![dict exists $groups $pair $role] || $slack < [dict get $groups $pair $role]} {
        dict set groups $pair $role $slack
      }
      if {[$end is_path_delay]} {
        dict set groups $pair exception "max or min delay"
      }
    }
  }
  return $groups
}

set register_path_rows {}
foreach row $register_rows {
  lassign $row register instance
  if {![dict exists $used_flops $instance]} {
    continue
  }
  set clock_pin [get_pins [dict get $used_flops $instance]]
  set data_pin [get_pins -quiet $instance/D]
  foreach {direction pin} [list from $clock_pin to $data_pin] {
    if {[llength $pin] == 0} {
      continue
    }
    dict for {pair entry} [register_paths -$direction $pin] {
      set exception [expr {[dict exists $entry exception] ? [list [dict get $entry exception]] : {}}]
      foreach role {setup hold} {
        if {![dict exists $entry $role]} {
          dict set entry $role ""
          lappend exception "no $role check"
        }
      }
      lappend register_path_rows [list $register [expr {$direction eq "from" ? "out" : "in"}] $pair \
        [dict size [dict get $entry endpoints]] [dict get $entry setup] [dict get $entry hold] \
        [expr {[llength $exception] ? [join $exception ", "] : "none"}]]
    }
  }
}
if {[llength $register_rows] > 0} {
  say "\npaths of the registers on spare flops at $corner: worst slack in ps"
  say [format "%-34s %-4s %-16s %9s %8s %8s  %s" register side clocks endpoints setup hold exception]
  foreach row $register_path_rows {
    lassign $row register side pair count setup hold exception
    say [format "%-34s %-4s %-16s %9d %8s %8s  %s" $register $side $pair $count [number $setup] [number $hold] $exception]
  }
}

# REPORT SECTION
set channel [open $report.rst w]
set title "Corner $corner"
puts $channel "$title\n[string repeat - [string length $title]]\n"
puts $channel "Layout [file tail $def_file], parasitics $parasitics. Times are in ps, arrivals are late arrivals of the rising edge.\n"
puts $channel "Clock arrival at every register and macro clock pin:\n"
puts $channel "::\n"
puts $channel [format "  %-8s %6s %8s %8s %8s" clock sinks min max skew]
dict for {clock entry} $figures {
  lassign $entry count low high limit skew
  puts $channel [format "  %-8s %6d %8.1f %8.1f %8.1f" $clock $count $low $high $skew]
}
puts $channel "\nCrossings, with the clock arrival at their registers:\n"
puts $channel "::\n"
puts $channel "  $header"
dict for {pair entry} $summary {
  lassign $entry count setup hold launch capture skew judged exceptions
  puts $channel [format "  %-16s %6d %8s %8s %8s %8s %8s %8s %8s %10d" [join $pair ->] $count [number $setup] [number $hold] \
    [number [lindex $launch 0]] [number [lindex $launch 1]] [number [lindex $capture 0]] [number [lindex $capture 1]] \
    [number $skew] $exceptions]
}
puts $channel "\nScan paths through the lockup latches, timed in functional operation from the latch's opening edge:\n"
puts $channel "::\n"
puts $channel [format "  %-18s %-18s %8s %8s  %-60s %s" latch clocks setup hold endpoint exception]
dict for {latch entry} $lockup_rows {
  set exception [join [lsearch -all -inline -not -exact [list [dict get $entry setup_exception] [dict get $entry hold_exception]] ""] ", "]
  puts $channel [format "  %-18s %-18s %8s %8s  %-60s %s" $latch [dict get $entry clocks] [number [dict get $entry setup]] \
    [number [dict get $entry hold]] [dict get $entry endpoint] [expr {$exception eq "" ? "none" : $exception}]]
}
if {[llength $register_rows] > 0} {
  puts $channel "\nRegisters that the ECO placed on spare flops, with the clock arrival at each and the worst slack of the"
  puts $channel "paths that leave (out) and enter (in) it:\n"
  puts $channel "::\n"
  puts $channel [format "  %-34s %-18s %-9s %-8s %-8s %8s  %s" register spare output domain clock arrival leaf]
  foreach row $register_rows {
    lassign $row register instance output domain clocks arrival net
    puts $channel [format "  %-34s %-18s %-9s %-8s %-8s %8s  %s" $register $instance $output $domain $clocks [number $arrival] $net]
  }
  puts $channel ""
  puts $channel [format "  %-34s %-4s %-16s %9s %8s %8s  %s" register side clocks endpoints setup hold exception]
  foreach row $register_path_rows {
    lassign $row register side pair count setup hold exception
    puts $channel [format "  %-34s %-4s %-16s %9d %8s %8s  %s" $register $side $pair $count [number $setup] [number $hold] $exception]
  }
}
dict for {pair paths} $rows {
  lassign $pair from to
  set heading "$from to $to at $corner"
  puts $channel "\n$heading\n[string repeat ~ [string length $heading]]\n"
  puts $channel "Each endpoint with its worst setup and hold slack, the clock pins of that setup path and their arrivals.\n"
  puts $channel "::\n"
  puts $channel [format "  %8s %8s %8s %8s  %-60s %-60s %s" setup hold launch capture endpoint launch_pin exception]
  set order [lsort -real -index 1 [lmap {endpoint entry} $paths {
    set slack [lindex [dict get $entry setup] 0]
    list $endpoint [expr {$slack eq "" ? 1e9 : $slack}]
  }]]
  foreach item $order {
    set endpoint [lindex $item 0]
    set entry [dict get $paths $endpoint]
    lassign [dict get $entry setup] setup launch_pin capture_pin setup_exception
    lassign [dict get $entry hold] hold - - hold_exception
    set launch_latency [expr {$launch_pin ne "" && [dict exists $latency $launch_pin $from] ? [dict get $latency $launch_pin $from] : ""}]
    set capture_latency [expr {$capture_pin ne "" && [dict exists $latency $capture_pin $to] ? [dict get $latency $capture_pin $to] : ""}]
    set exception [join [concat $setup_exception $hold_exception] ", "]
    puts $channel [format "  %8s %8s %8s %8s  %-60s %-60s %s" [number $setup] [number $hold] [number $launch_latency] \
      [number $capture_latency] $endpoint $launch_pin [expr {$exception eq "" ? "none" : $exception}]]
  }
}
close $channel

# ARRIVALS FOR THE RECORD
# Every sink with its clock net and the crossings it takes part in, for the listing before and after an ECO.
if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
  set channel [open $::env(CHECK_ARRIVALS) w]
  puts $channel "# sink, clock, late arrival in ps, clock net, crossings"
  set written 0
  foreach name [concat [dict keys $latency] $unread] {
    set roles [expr {[dict exists $crossing_roles $name] ? [join [dict get $crossing_roles $name] ,] : "-"}]
    if {[dict exists $latency $name]} {
      dict for {clock arrival} [dict get $latency $name] {
        puts $channel [format "sink %s %s %.1f %s %s" $name $clock $arrival [dict get $sink_nets $name] $roles]
      }
    } else {
      puts $channel [format "sink %s - - %s %s" $name [dict get $sink_nets $name] $roles]
    }
    incr written
  }
  puts $channel "end $corner [file tail $def_file] $written sinks"
  close $channel
}

say "check_clocks $corner: $failed failed"
set channel [open $report.txt w]
puts $channel [join $summary_lines \n]
close $channel
if {$failed > 0} {
  exit 1
}
