source [file join $::env(FLOW_DIR) setup.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]

# The clock pin of a register or macro that starts or ends a path.
proc clock_pin {pin} {
  set inst [$pin instance]
  foreach name {CLK clk} {
    set clock [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $clock] == 1} {
      return $clock
    }
  }
  return ""
}

# Late arrival of one clock's rising edge at a pin, at the slow corner. Generated
# clocks also show on their master's tree, so the clock is picked by name.
proc late_latency {pin clock} {
  global setup_corner reports
  set file [file join $reports arrival.tmp]
  report_arrival -scene $setup_corner $pin > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "clock tree: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Clock pins at the synchronous crossings, with their late arrival at the slow corner.
proc crossing_pins {} {
  global setup_corner
  set pins {}
  foreach {from to} {clk_d2 clk_adc clk_adc clk_d2 clk_d2 clk_d4 clk_d4 clk_adc} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -scenes $setup_corner] {
      set launch [clock_pin [$path startpoint]]
      set capture [clock_pin [$path pin]]
      # A clock gate's own clock pin is ahead of its sinks by the gate, so its gating check is no crossing register.
      if {$capture ne "" && [string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
        continue
      }
      if {$launch ne "" && $capture ne ""} {
        dict set pins "$from $to" [get_full_name $launch] [list $from [late_latency $launch $from]]
        dict set pins "$from $to" [get_full_name $capture] [list $to [late_latency $capture $to]]
        dict lappend pins "$from $to slack" [expr {[$path slack] * 1e12}]
      }
    }
  }
  return $pins
}

proc crossing_report {file} {
  set out [open $file w]
  puts $out [format "%-16s %6s %9s %9s %9s %9s %9s %9s" crossing paths slack launch_min launch_max capture_min capture_max skew]
  set pins [crossing_pins]
  foreach pair {{clk_d2 clk_adc} {clk_adc clk_d2} {clk_d2 clk_d4} {clk_d4 clk_adc}} {
    if {![dict exists $pins $pair]} {
      puts $out [format "%-16s %6d" [join $pair ->] 0]
      continue
    }
    lassign $pair from to
    set launch {}
    set capture {}
    dict for {name entry} [dict get $pins $pair] {
      lassign $entry clock latency
      if {$clock eq $from} {
        lappend launch $latency
      } else {
        lappend capture $latency
      }
    }
    set slacks [dict get $pins "$pair slack"]
    set skew [expr {max([tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$capture], \
                        [tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch])}]
    puts $out [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [join $pair ->] [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
      [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] $skew]
  }
  close $out
  return $pins
}

# NON-DEFAULT RULE
create_ndr -name clock_double -width *2 -spacing *2

# TREES
# The converter root is the clk_adc mux in the fence; clk_d2 and clk_d4 hang on
# it behind their gates and are balanced with it, SRAM clock pins included.
# The tree builder treats fixed cells as obstructions, and around release 1.4's fixed spare cells it clustered the
# sinks into 290 leaf buffers in place of 381, which left the map macros 12 ps later and clk_adc over its limit. The
# spares are therefore released for the tree builder, which may shift them, and then put back and fixed where they
# were, so that the legalization below moves the new buffers instead.
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match $spare(prefix)* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend spare_cells [list $inst {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew) -apply_ndr none
foreach spare_cell $spare_cells {
  lassign $spare_cell inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# MACRO CLOCK GATES
# The tree builder gives the net behind each gate a root buffer, even where that net drives one macro clock pin. The
# buffer is taken out, so that the gate, placed beside its macro, drives the pin alone and its tree ends a buffer
# stage earlier.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set unbuffered 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![[$buffer getMaster] isBlock] && [llength [set stub_pins [[[$buffer findITerm Y] getNet] getITerms]]] == 2} {
    set macro_pin [lsearch -inline -not -exact $stub_pins [$buffer findITerm Y]]
    if {[[[$macro_pin getInst] getMaster] isBlock]} {
      set stub [$macro_pin getNet]
      $macro_pin disconnect
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $stub
      $macro_pin connect $gated
      incr unbuffered
      if {$cts(macro_gate_cell) ne ""} {
        $gate swapMaster [[ord::get_db] findMaster $cts(macro_gate_cell)]
      }
    }
  }
}
puts "Clock tree: $unbuffered macro clock gates drive their macros alone[expr {$cts(macro_gate_cell) ne "" ? ", as $cts(macro_gate_cell)" : ""}]"

# Trunk nets get the wide rule, leaf nets at the registers keep the default.
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "Clock tree: $ruled trunk nets on the double rule"

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

# CROSSINGS
# A crossing register that the tree reaches well before the other clock of its
# crossing gets a buffer ahead of its clock pin, one leaf net at a time.
set crossings [crossing_report [file join $reports cts_crossings_before.txt]]
set late {}
dict for {pair entries} $crossings {
  if {[llength $pair] != 2} {
    continue
  }
  set sum 0.0
  set count 0
  dict for {name entry} $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  dict for {name entry} $entries {
    if {[lindex $entry 1] < $mean - $cts(crossing_skew) / 2.0} {
      set net [get_full_name [[get_pins $name] net]]
      dict set late $net $name 1
    }
  }
}
set added 0
dict for {net loads} $late {
  insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [dict keys $loads] \
    -buffer_name crossing_delay -net_name crossing_delay
  incr added
}
puts "Clock tree: $added crossing branches delayed"

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
# Hold repair takes the weak HB cells and ignores slew, and some of them drive the
# same write-data bit of two map macros 37 um apart, so slew is repaired behind it.
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(slew_margin)
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
crossing_report [file join $reports cts_crossings.txt]
report_clock_latency -scenes $setup_corner > [file join $reports cts_latency.rpt]
report_clock_skew -scenes $setup_corner > [file join $reports cts_skew.rpt]
report_checks -path_delay max -scenes $setup_corner -group_path_count $place(report_paths) \
  -format full_clock_expanded -digits 1 > [file join $reports cts_setup.rpt]
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -group_path_count $place(report_paths) \
    -format full_clock_expanded -digits 1 > [file join $reports cts_hold_$corner.rpt]
}
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db [file join $::env(RESULTS_DIR) cts.odb]
write_def [file join $::env(RESULTS_DIR) cts.def]
