source [file join $::env(FLOW_DIR) settings.tcl]

# LIBRARIES
# One corner a session, as sign-off reads them.
set corner $::env(CHECK_CORNER)
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "coef_load_timing: no corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $vt_flavors {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    set pattern [string map [list * ${vt}VT_${tag}_nldm] $group]
    set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${pattern}.lib*]]
    if {[llength $files] != 1} {
      error "coef_load_timing: [llength $files] Liberty files for $pattern"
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
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# PATHS
# Into the strobe's register and from it to the pin, the pin against its output delay.
set register {u_coef_out.coef_load$_DFF_P_}
set ends [list register [get_pins $register/D] pin [get_ports coef_load]]
foreach {name end} $ends {
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -to $end -group_path_count 1]
    if {[llength $paths] != 1} {
      error "coef_load_timing: no $label path to $name"
    }
    set path [lindex $paths 0]
    puts [format "TIMING %s %s %s slack %.1f ps arrival %.1f ps" $corner $name $label \
      [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}]]
  }
}
