set limit 28.0
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
set excluded {FILLER fill TAPCELL tap DECAP decap}

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: check_slvt.tcl NETLIST.v|DESIGN.def \[LIMIT_PCT\]"
  exit 2
}
set input [lindex $argv 0]
if {[llength $argv] == 2} {
  set limit [lindex $argv 1]
}
if {![file readable $input]} {
  puts "FAIL slvt_share: cannot read $input"
  exit 1
}

# CELL MASTERS
# A flat netlist or DEF names only kit cells and macros. Any other master is a
# module or a cell that the count does not know, so the count stops there.
set masters {}
set channel [open $input]
if {[string match *.def $input]} {
  set declared -1
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 2
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  if {$inside != 2 || $declared != [llength $masters]} {
    puts "FAIL slvt_share: COMPONENTS of $input declares $declared, [llength $masters] read"
    exit 1
  }
} else {
  set modules 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {[regexp {^\s*(input|output|inout|wire|reg|assign|endmodule|supply0|supply1|tri|//|/\*|\.|\)|;)} $line]} {
      continue
    }
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master name]} {
      lappend masters $master
    }
  }
  if {$modules != 1} {
    puts "FAIL slvt_share: $input holds $modules modules, a flat netlist has one"
    exit 1
  }
}
close $channel

# COUNT
set counts {}
foreach {suffix flavour} $flavours {
  dict set counts $flavour 0
}
set skipped {}
set unknown {}
foreach master $masters {
  if {[regexp {^fakeram} $master]} {
    dict incr skipped macro
    continue
  }
  set kind ""
  foreach {prefix label} $excluded {
    if {[string match $prefix* $master]} {
      set kind $label
    }
  }
  if {$kind ne ""} {
    dict incr skipped $kind
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix] && [dict exists $flavours $suffix]} {
    dict incr counts [dict get $flavours $suffix]
  } else {
    dict set unknown $master 1
  }
}
if {[dict size $unknown] > 0} {
  puts "FAIL slvt_share: [dict size $unknown] masters of no known flavour: [lrange [dict keys $unknown] 0 9]"
  exit 1
}

# REPORT
set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $input"
  exit 1
}
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
set left {}
foreach label {fill tap decap macro} {
  lappend left "[expr {[dict exists $skipped $label] ? [dict get $skipped $label] : 0}] $label"
}
puts "not counted: [join $left {, }]"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set detail [format "%.1f %% SLVT of %d cells in %s, limit %.1f %%" $share $total [file tail $input] $limit]
if {$share > $limit} {
  puts "FAIL slvt_share: $detail"
  exit 1
}
puts "PASS slvt_share: $detail"
