source [file join $::env(FLOW_DIR) settings.tcl]

# OPENING TIMING
# Every failing endpoint of a routed layout in one mode at one corner: setup at the slow corner, hold at every
# corner, each endpoint with its worst path. One corner a session, as sign-off reads them. Lines start with ENDPOINT
# and are grouped by scripts/opening_table.py; the session fails where a line cannot be written.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "opening_timing: no corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $vt_flavors {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    set pattern [string map [list * ${vt}VT_${tag}_nldm] $group]
    set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${pattern}.lib*]]
    if {[llength $files] != 1} {
      error "opening_timing: [llength $files] Liberty files for $pattern"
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
read_sdc [file join $::env(CHECK_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
puts [format "OPENING layout %s mode %s corner %s clk_adc %s ps" [file tail $::env(CHECK_DEF)] $mode $corner \
  [expr {$mode eq "func" ? [get_property [get_clocks clk_adc] period] : "-"}]]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# Setup endpoints within CHECK_NEAR ps of failing are listed too, so that the classes next in line show. Hold
# margins do not follow the period, so only failing hold endpoints are listed.
set near [expr {[info exists ::env(CHECK_NEAR)] && $::env(CHECK_NEAR) ne "" ? $::env(CHECK_NEAR) : 0}]
set checks [expr {$corner eq "ss" ? {setup max hold min} : {hold min}}]
foreach {check delay} $checks {
  set worst ""
  set failing 0
  set margin [expr {$check eq "setup" ? $near : 0}]
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set slack [ps [$end slack]]
    puts [format "ENDPOINT\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $mode $corner $check \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  # The worst path of each path group; the least of them is the worst of the mode.
  set least ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$least eq "" || [ps [$end slack]] < $least} {
      set least [ps [$end slack]]
    }
  }
  if {$least eq ""} {
    error "opening_timing: no $check path in $mode at $corner"
  }
  puts [format "SUMMARY\t%s\t%s\t%s\t%d\t%.1f" $mode $corner $check $failing $least]
}
puts "OPENING done"
