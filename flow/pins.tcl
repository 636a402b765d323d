proc bus_ports {base} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend ports [list -1 $name]
    } elseif {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
      lappend ports [list $bit $name]
    }
  }
  if {[llength $ports] == 0} {
    error "pins: no port $base"
  }
  set names {}
  foreach port [lsort -integer -index 0 $ports] {
    lappend names [lindex $port 1]
  }
  return $names
}

proc ports_of {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_ports $base]
  }
  return $names
}

# Spread ports evenly from start to end along one edge, alternating layers, each on a track. A port of a reference
# floorplan takes its layer and centre from there.
proc pin_row {names edge start end layers} {
  global reference
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set pitch [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {bottom top}} {
      lassign [$grid getGridPatternX 0] origin lines step
    } else {
      lassign [$grid getGridPatternY 0] origin lines step
    }
    set along [expr {round(($start + ($index + 0.5) * $pitch) * $dbu)}]
    set along [expr {$origin + round(($along - $origin) / double($step)) * $step}]
    set along [expr {$along / double($dbu)}]
    if {[info exists reference(pin,$name)]} {
      lassign $reference(pin,$name) layer centre_x centre_y
      set along [expr {$edge in {bottom top} ? $centre_x : $centre_y}]
    }
    switch $edge {
      bottom { set location [list $along 0] }
      top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      left { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [list $start $end $pitch]
}

proc centred_row {names edge centre pitch layers} {
  set half [expr {[llength $names] * $pitch / 2}]
  return [pin_row $names $edge [expr {$centre - $half}] [expr {$centre + $half}] $layers]
}

# Pins are centred on the die edge and moved inside by half their length.
suppress_message PPL 70

# SOUTH EDGE
centred_row [ports_of {adc_data adc_valid}] bottom $channel_x $pins(pitch) $pins(vertical_layers)
pin_row {adc_rst_n clk_adc} bottom [expr {$root_x - 2 * $pins(root_offset)}] [expr {$root_x + $pins(root_offset)}] [lrange $pins(vertical_layers) 0 0]
set coef_start [expr {$root_x + $fence_width / 2 + $pins(root_offset)}]
set coef_end [expr {$keepout_x - $pins(keepout_gap)}]
set coef_row [pin_row [ports_of {coef_gain coef_skew coef_load}] bottom $coef_start $coef_end $pins(vertical_layers)]
if {[lindex $coef_row 2] < 2 * $pins(min_pitch)} {
  error "pins: coefficient pins too dense at [lindex $coef_row 2] um"
}

# NORTH EDGE
set ahb {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hrdata hreadyout hresp irq}
centred_row [ports_of $ahb] top [expr {$die_width / 2}] $pins(north_pitch) $pins(vertical_layers)

# WEST EDGE
centred_row [ports_of {scan_clk scan_mode scan_en scan_in scan_out}] left [expr {$die_height / 2}] $pins(west_pitch) $pins(horizontal_layers)

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: port [$bterm getName] has no place"
  }
}
