source [file join $::env(FLOW_DIR) setup.tcl]
set block [ord::get_db_block]
set register_name $::env(ECO_REGISTER)

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}

# CONE
# Every gate between the register's D pin and the registers, macros and ports that feed it.
# A missing register still leaves the list, so that the comparison names every difference.
set register [$block findInst $register_name]
set cone_cells {}
set cone_pins {}
set cone_boundary {}
set queue {}
if {$register eq "NULL"} {
  puts "ECO cone: the patched netlist has no register $register_name"
  set output_net NULL
} else {
  set output_net [[$register findITerm D] getNet]
  set queue [list $output_net]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set seen {}
if {$output_net ne "NULL"} {
  dict set seen [$output_net getName] 1
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  set source [driver $net]
  if {$source eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] == 0} {
      error "ECO: net $name in the cone has no driver"
    }
    dict set cone_boundary $name [list port [[lindex $ports 0] getName]]
    continue
  }
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set cone_boundary $name [list register [$inst getName] [[$source getMTerm] getName]]
    continue
  }
  lappend cone_cells [list [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_net [$iterm getNet]
    lappend cone_pins [list [$inst getName] [[$iterm getMTerm] getName] [$pin_net getName]]
    if {[$iterm isInputSignal] && ![dict exists $seen [$pin_net getName]]} {
      dict set seen [$pin_net getName] 1
      lappend queue $pin_net
    }
  }
}

# RESULT
set file [open $::env(ECO_CONE) w]
puts $file "set patched_registers [list [lsort $registers]]"
puts $file "set cone_output [list [expr {$output_net eq "NULL" ? "" : [$output_net getName]}]]"
puts $file "set cone_cells [list $cone_cells]"
puts $file "set cone_pins [list $cone_pins]"
puts $file "set cone_boundary [list $cone_boundary]"
close $file

puts "ECO cone of $register_name: [llength $cone_cells] cells, [dict size $cone_boundary] inputs, [llength $registers] registers"
foreach cell $cone_cells {
  puts "ECO cone cell: [join $cell { }]"
}
dict for {net source} $cone_boundary {
  puts "ECO cone input: $net from [join $source { }]"
}
