source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) scan.tcl]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density)

# SCAN CHAINS
scan_stitch [file join $reports scan_chains.txt]
global_placement -incremental -timing_driven -density $place(density)

# MACRO CLOCK GATES
# A clock gate that drives one macro clock pin alone is moved beside that pin, just clear of the halo and the row's
# end cap, so that the gated net is a stub and the gate stands in for the last buffer of the macro's branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set gap [expr {round($macros(halo) * $dbu) + $site_width + $tap_width}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $inst setLocation $x [expr {[$pin yMin] - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Place: $moved macro clock gates beside their macros"

# BANK CLOCK GATES
# A gate in front of a register bank is moved to the top edge of the clock root fence, so that its branch starts at
# the root like the others and the gate stands in for the branch's first buffer, not for an extra stage at the bank.
set root_fence [lindex [[$block findRegion clock_root] getBoundaries] 0]
set banks 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp "^$fence(unit)$hier_sep" [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > 2} {
    $inst setLocation [expr {([$root_fence xMin] + [$root_fence xMax]) / 2}] [$root_fence yMax]
    $inst setPlacementStatus PLACED
    incr banks
  }
}
puts "Place: $banks bank clock gates at the clock root fence"

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The port buffers drive the long wires between the pins and the port registers.
# Hold repair would otherwise size them down to delay cells, which cannot drive
# those wires, so they are kept and the delay goes in beside the registers.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Place: [llength $port_buffers] port buffers kept"
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set setup_report [file join $reports place_check_setup.rpt]
check_setup -unconstrained_endpoints -generated_clocks -loops -verbose > $setup_report
set channel [open $setup_report]
set findings [read $channel]
close $channel
if {[regexp -line {^Warning:.*} $findings gap]} {
  error "place: $gap"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes $setup_corner -group_path_count $place(report_paths) \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports place_setup.rpt]
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -group_path_count $place(report_paths) \
    -format full_clock_expanded -digits 1 > [file join $reports place_hold_$corner.rpt]
}
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]

write_verilog [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).place.v]
write_db [file join $::env(RESULTS_DIR) place.odb]
write_def [file join $::env(RESULTS_DIR) place.def]
