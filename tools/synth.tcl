set top hopak_mmt
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner in all three flavours, standard cells first for the units, then the SRAMs.
foreach vt {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# The platform's own bars, then every flip-flop without a scan twin: DFFHQx4 and the falling-edge and latch cells.
# Plain DFFHQN flops are swapped for SDFH in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL*}

# REGISTERS
# Every register of the RTL keeps its own flip-flop and stores its own polarity, so that sign-off can pair the
# netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that cells can be counted by unit; logic is still optimized across their borders. The
# clock gates are flattened into u_clock_reset, so that the constraints name their pins as the flat netlist does.
set_keep_hierarchy -all -across -as_named {u_clock_reset.u_d2_gate.u_cell u_clock_reset.u_d4_gate.u_cell}

# DESIGN
foreach folder $::env(SYNTH_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims at a late derate 5% beyond sign-off's, as room for what placement and repair lose.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# SYNTHESIS
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_count 20 -format end > $out/endpoints.txt
report_self_check > $out/self_check.txt

# CELL COUNT
# Standard cells by top-level unit, with their area, flip-flops and SLVT cells; the macros are counted apart.
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![regexp {^([^./]+)[./]} [get_full_name $cell] -> unit]} {
        set unit "(top)"
    }
    if {![info exists count($unit,cells)]} {
        array set count [list $unit,cells 0 $unit,area 0.0 $unit,flops 0 $unit,slvt 0]
        lappend units $unit
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + $area}]
    incr count($unit,flops) [regexp {DFF|SDF} $master]
    incr count($unit,slvt) [string match {*_SL} $master]
}

set columns {cells area flops slvt}
set line "%-16s %8d %10.1f %8d %8d"
array set total {cells 0 area 0.0 flops 0 slvt 0}
set report [open $out/count.txt w]
puts $report [format "%-16s %8s %10s %8s %8s" unit cells "area um2" flops SLVT]
foreach unit [lsort $units] {
    puts $report [format $line $unit {*}[lmap column $columns {set count($unit,$column)}]]
    foreach column $columns { set total($column) [expr {$total($column) + $count($unit,$column)}] }
}
puts $report [format $line total {*}[lmap column $columns {set total($column)}]]
puts $report [format "SLVT share %.1f%% of %d standard cells; %d macros of %.1f um2" \
    [expr {100.0 * $total(slvt) / $total(cells)}] $total(cells) $macros $macro_area]
close $report
