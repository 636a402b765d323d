# HAND-OFF VIEWS OF ONE CORNER
# The routed design as one Liberty cell for the corner in VIEW_CORNER, timed on the final parasitics, and at the
# slow corner also the abstract LEF.
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_spef [file join $::env(RESULTS_DIR) $design.spef]
report_checks -path_delay min_max -format full_clock_expanded -digits 1 > [file join $views ${design}_$corner.paths]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
# ABSTRACT
# Every layer that the block uses is blocked over the die but the keep-out at the south-east corner, which the chip
# keeps for the converter's clock PLL, so the chip reaches the pins at the edges and may use the corner. The
# kit's technology LEF has no OVERLAP layer, so the footprint stays the full rectangle. The keep-out is read from
# the rows: it is the corner that no row reaches, taken no larger than a quarter of the die's width on a side.
proc keepout_corner {block} {
  set die [$block getDieArea]
  set side [expr {[$die dx] / 4}]
  set west [expr {[$die xMax] - $side}]
  set north [expr {[$die yMin] + $side}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $west && [$box yMin] < $north} {
      set north [$box yMin]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $north && [$box xMax] > $west} {
      error "views: row [$row getName] enters the keep-out corner"
    }
  }
  return [list $west [$die yMin] [$die xMax] $north]
}

proc cut_keepout {file block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [lmap value [keepout_corner $block] {expr {$value / double($dbu)}}] west south east north
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set whole [format "RECT  0 0 %g %g ;" $width $height]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set cut 0
  foreach line $lines {
    if {[string trim $line] eq $whole} {
      lappend out [format "     RECT  0 0 %g %g ;" $west $height]
      lappend out [format "     RECT  %g %g %g %g ;" $west $north $width $height]
      incr cut
    } else {
      lappend out $line
    }
  }
  if {$cut == 0} {
    error "views: no whole-die obstruction found in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts [format "views: %d obstructions cut around the keep-out, x %g to %g um, y %g to %g um" \
    $cut $west $east $south $north]
}

if {$corner eq "ss"} {
  set lef [file join $views $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  cut_keepout $lef [ord::get_db_block]
}
