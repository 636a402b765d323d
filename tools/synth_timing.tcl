set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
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

read_verilog $::env(SYNTH_NETLIST)
link_design hopak_mmt
read_sdc $::env(SYNTH_SDC)

# Ideal clocks and no wires: this finds long logic in the RTL, not what layout will add.
report_checks -group_path_count 5 -format end
foreach group {clk_adc clk_d2 clk_d4 hclk} {
    report_checks -path_group $group -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_wns
