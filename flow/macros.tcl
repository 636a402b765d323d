set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {[$tap_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Room beside the pin edge for the hold buffers that the macro inputs need.
proc hold_reserve {inst} {
  global macros site_width
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [$db findMaster $macros(hold_buffer)]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu) / $dbu}]
  lassign [macro_size $inst] width height
  set area [expr {$inputs * $macros(hold_buffers_per_input) * $buffer_area}]
  set reserve [expr {$area / $height / (1 - $macros(hold_reserve_density) / 100.0)}]
  return [expr {ceil($reserve / $site_width) * $site_width}]
}

proc unit_area {unit} {
  global hier_sep
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp "^$unit$hier_sep" [$inst getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  return $area
}

proc snap_x {x} {
  global margin site_width
  return [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]
}

proc snap_y {y} {
  global macros
  return [expr {round($y / $macros(y_grid)) * $macros(y_grid)}]
}

# A reference floorplan's placement replaces the computed one.
# Pins sit on the west edge of an unflipped macro. The hold reserve starts beyond
# the end cap of the rows beside the macro, and is blocked in part once the taps
# are in, since the tap step cuts rows at any blockage.
proc put_macro {inst x y orient} {
  global macros tap_width site_width hold_boxes reference
  if {[info exists reference(macro,[$inst getName])]} {
    lassign $reference(macro,[$inst getName]) x y orient
  }
  set x [snap_x $x]
  set y [snap_y $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lassign [macro_size $inst] width height
  set reserve [hold_reserve $inst]
  set near [expr {$macros(halo) + $site_width + $tap_width}]
  if {$orient eq "R0"} {
    set box [list [expr {$x - $near - $reserve}] $y [expr {$x - $near}] [expr {$y + $height}]]
  } else {
    set box [list [expr {$x + $width + $near}] $y [expr {$x + $width + $near + $reserve}] [expr {$y + $height}]]
  }
  lappend hold_boxes $box
  puts [format "Macros: %s %s at %.3f %.3f, hold reserve %.3f um" [$inst getName] $orient $x $y $reserve]
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set hold_boxes {}

# CAPTURE PAIR
set capture_west [find_macro "u_capture$hier_sep.*u_buffer0$hier_sep"]
set capture_east [find_macro "u_capture$hier_sep.*u_buffer1$hier_sep"]
lassign [macro_size $capture_west] capture_width capture_height
set capture_logic [expr {[unit_area u_capture] / $capture_height / $macros(channel_density)}]
puts [format "Macros: capture logic %.1f um2, %.3f um wide in the channel" [unit_area u_capture] $capture_logic]
set capture_rows [expr {max([hold_reserve $capture_west] + [hold_reserve $capture_east] + $capture_logic, $macros(min_channel) + 2 * $site_width)}]
set capture_channel [expr {$capture_rows + 2 * $macros(halo)}]
set west_box [put_macro $capture_west $margin $margin MY]
set east_box [put_macro $capture_east [expr {[lindex $west_box 2] + $capture_channel}] $margin R0]
set channel_x [expr {([lindex $west_box 2] + [lindex $east_box 0]) / 2}]
if {[lindex $east_box 2] > $root_x} {
  error "macros: capture pair reaches past the clock root"
}

# FFT BANKS
# The west column stands flush with the core edge and the east column mirrors it
# about the capture channel, which leaves the butterfly a court between them.
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro "u_fft$hier_sep.*u_bank$index$hier_sep"]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set west_x $margin
set east_x [expr {2 * $channel_x - $margin - $bank_width}]
if {$east_x - $west_x - $bank_width < 2 * [hold_reserve [lindex $banks 0]] + 2 * $macros(halo) + $macros(min_channel)} {
  error "macros: FFT court too narrow"
}
set bank_y [expr {[lindex $west_box 3] + $capture_logic}]
set upper_y [expr {$bank_y + $bank_height + $macros(stack_gap)}]
put_macro [lindex $banks 0] $west_x $bank_y MY
put_macro [lindex $banks 1] $west_x $upper_y MY
put_macro [lindex $banks 2] $east_x $bank_y R0
set fft_box [put_macro [lindex $banks 3] $east_x $upper_y R0]

# TWIDDLE
set twiddle [find_macro "u_fft$hier_sep.*u_twiddle$hier_sep"]
set twiddle_gap [expr {[hold_reserve $twiddle] + 2 * $macros(halo) + $macros(min_channel)}]
set twiddle_box [put_macro $twiddle [expr {[lindex $fft_box 2] + $twiddle_gap}] $bank_y R0]

# MAP ROW
set maps {}
foreach index {0 1 2 3} {
  lappend maps [find_macro "u_power_map$hier_sep.*u_map$index$hier_sep"]
}
lassign [macro_size [lindex $maps 0]] map_width map_height
set map_channel [expr {2 * [hold_reserve [lindex $maps 0]] + 2 * $macros(halo) + $macros(min_channel)}]
set map_y [expr {max($bank_y, $keepout_y + $macros(keepout_gap))}]
set x [expr {$die_width - $margin}]
foreach inst [lreverse $maps] orient {R0 MY R0 MY} gap [list $map_channel $macros(stack_gap) $map_channel 0] {
  set x [expr {$margin + floor(($x - $map_width - $margin) / $site_width) * $site_width}]
  set box [put_macro $inst $x $map_y $orient]
  set x [expr {$x - $gap}]
}
if {[lindex $box 0] - [lindex $twiddle_box 2] < $macros(min_channel)} {
  error "macros: map row meets the FFT group"
}
