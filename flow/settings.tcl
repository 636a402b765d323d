# NAMES
# Flat netlists keep the hierarchy in instance names, as a/b, a\/b or a.b.
set hier_sep {(?:\\?/|\.)}

# PLATFORM
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set vt_flavors {R L SL}
set site_name asap7sc7p5t
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}
# The HB delay cells are freed for hold repair at the macro inputs, which the
# platform's *xp* pattern would bar.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set corners {ss SS ff FF}
set setup_corner ss
set hold_corners {ss ff}
# A session that writes a hand-off view loads its one corner alone: with several loaded, the fast view takes the
# slow corner's clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
  set setup_corner $::env(VIEW_CORNER)
  set hold_corners [list $::env(VIEW_CORNER)]
}

# Extraction gives M8 and M9 no resistance, which stops the grid's own drop analysis.
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}
set clock_wire_layer M5

# ROUTING LAYERS
set routing(signal_layers) M2-M7
set routing(clock_layers) M4-M7

# FLOORPLAN
set floorplan(utilization) 0.53
set floorplan(aspect) 1.5
set floorplan(keepout_fraction) 0.25
set floorplan(core_margin) 2.16
# The outline was frozen with the RTL: 53 % utilization outside the keep-out from the cell, scan and macro area of
# that netlist (14,448.7 um2) gave this die, 31,537.1 um2.
set floorplan(die) {217.512 144.990}
set floorplan(max_utilization) 0.56     ;# on the fixed die, for a netlist other than the one that sized it
# A derivative on an outline of its own names its die in FLOORPLAN_DIE (width and height in um), or sizes it from
# its own netlist with the word derive.
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  set floorplan(die) [expr {$::env(FLOORPLAN_DIE) eq "derive" ? {} : $::env(FLOORPLAN_DIE)}]
}
set floorplan(keepout_layers) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set floorplan(keepout_halo) 0.054           ;# um, beyond the keep-out on M3 and up
set floorplan(tap_distance) 25

# ROOT FENCE
set fence(anchors) {u_adc_mux u_d2_gate u_d4_gate}
set fence(unit) u_clock_reset
set fence(density) 0.35
set fence(min_height) 2.16

# UNIT REGIONS
set regions(density) 0.6
set regions(ahb_width) 60.0

# MACROS
set macros(halo) 1.08
set macros(min_row_width) 5.4              ;# shorter row pieces are dropped
set macros(min_channel) 14.0
set macros(hold_buffers_per_input) 5
set macros(hold_buffer) BUFx2_ASAP7_75t_R
set macros(hold_reserve_density) 50
set macros(channel_density) 0.60
set macros(stack_gap) 2.16
set macros(keepout_gap) 4.32
set macros(y_grid) 2.16                 ;# rows (0.27 um) and M4 tracks (0.048 um) meet here

# PINS
set pins(vertical_layers) {M5 M7}
set pins(horizontal_layers) {M4 M6}
set pins(pitch) 0.2
set pins(north_pitch) 0.4
set pins(west_pitch) 0.4
set pins(root_offset) 1.08
set pins(keepout_gap) 1.08
set pins(min_pitch) 0.064

# POWER
set pdn(rail_width) 0.018
set pdn(m5) {0.12 0.072 5.4 0.300}     ;# width spacing pitch offset
set pdn(m6) {0.288 0.096 5.4 0.513}
set pdn(m8) {1.6 21.6}                ;# width pitch
set pdn(m9) {1.6 1.6 21.6 2.0}
set pdn(m5_m8_cut_pitch) 0.078
set pdn(m8_m9_cut_pitch) 0.114

# SCAN
set scan(chains) 16
set scan(excluded) "^u_clock_reset$hier_sep"
set scan(synchronizer) "^(.*u_sync\\w*)$hier_sep"
set scan(domains) {clk_adc u_adc_mux clk_d2 u_d2_gate clk_d4 u_d4_gate hclk u_hclk_mux}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(band) 5.4

# PLACEMENT
set place(density) 0.60
set place(report_paths) 3

# SPARES
# Groups on a staggered lattice, so that every point is within 15 um in x plus y of one.
set spare(prefix) spare_
set spare(row_pitch) 15.0
set spare(group_pitch) 30.0

# CLOCK TREE
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(max_skew) 40
set cts(crossing_skew) 60               ;# a crossing branch further apart than this is evened out
set cts(delay_buffer) BUFx4_ASAP7_75t_L
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(slew_margin) 10                 ;# percent of each slew and load limit
set cts(macro_gate_cell) ""             ;# a cell for the gates that drive a macro clock pin alone, if not the RTL's

# ROUTING
set route(layer_adjustment) 0.25
set route(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set route(setup_margin) 5
set route(hold_margin) 5
set route(slew_margin) 10
set rc_rules [file join $platform_dir rcx_patterns.rules]

# ECO
# Hold repair buffers many scan inputs that already meet hold once its margin grows,
# so the ECO keeps only 2 ps for the wires of its new buffers.
set eco(setup_margin) 5
set eco(hold_margin) 2
set eco(slew_margin) 10

# RELEASE SETTINGS
# A release on an outline of its own names the values that differ from these in a file of its own.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
