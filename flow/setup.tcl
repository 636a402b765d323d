source [file join $::env(FLOW_DIR) settings.tcl]

# LIBRARIES
set lib_dir [file join $platform_dir lib NLDM]
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt $vt_flavors {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
      set pattern [string map [list * ${vt}VT_${tag}_nldm] $group]
      foreach file [glob -nocomplain [file join $lib_dir asap7sc7p5t_${pattern}.lib*]] {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $lib_dir $master.lib]
  }
}

# DESIGN
if {[info exists ::env(PREVIOUS_DB)]} {
  read_db $::env(PREVIOUS_DB)
} else {
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# PARASITICS
source [file join $platform_dir setRC.tcl]
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer

# CELL CHOICE
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells $hold_cells]

if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
}
