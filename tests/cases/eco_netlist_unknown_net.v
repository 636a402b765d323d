// Coefficient hold with one read net misnamed.
// expect: reads missing_net, which the design does not hold
// Inputs are release 1.4 nets, found by their function. An eco_pins attribute moves the named release pins onto the
// net, and eco_clock names the domain whose ungated leaf clocks a flop. Every flop holds its register's value and is
// read through QN and an inverter.
module hold_eco (
    _3879_, \u_ahb_regs._0495_ , net5254, \u_ahb_regs._0487_ , \u_ahb_regs._0488_ , net3683,
    \u_ahb_regs._0540_ , \u_ahb_regs._0539_ , net32, _2987_, missing_net, _4084_, _4027_,
    \u_frame_seq._0217_ , net899, \u_frame_seq._0305_ , \u_frame_seq._0153_ , net139,
    net2517, net3369, \u_solver._07419_ ,
    hclk, clk_d2,
    rd1_n, rd0, keep_g, keep_gn, load_g
);
    // CONFIGURATION AND READ NETS
    input _3879_;    // CTRL selected
    input \u_ahb_regs._0495_ ;    // CTRL not selected
    input net5254;                // hwdata[1]
    input \u_ahb_regs._0487_ ;    // configuration write
    input \u_ahb_regs._0488_ ;    // no configuration write
    input net3683;                // bus-side reset
    input \u_ahb_regs._0540_ ;    // held bus load
    input \u_ahb_regs._0539_ ;    // held bus keep
    input net32;                  // transfer_word[0]
    input _2987_;                 // transfer_word[3]
    input missing_net;                 // transfer_word[9:4], [2:1] zero
    input _4084_;                 // read_word[1] low
    input _4027_;                 // read data bit 0 low

    // STAGING AND APPLY NETS
    input \u_frame_seq._0217_ ;   // configuration take
    input net899;                 // no configuration take
    input \u_frame_seq._0305_ ;   // configuration pending
    input \u_frame_seq._0153_ ;   // no transform active
    input net139;                 // clk_d2 reset

    // SOLVER NETS
    input net2517;                // output step load or reset
    input net3369;                // no clk_d4 reset
    input \u_solver._07419_ ;     // no output step load

    (* eco_clock = "hclk" *)  input hclk;
    (* eco_clock = "clk_d2" *) input clk_d2;

    (* eco_pins = "_5540_/B" *) output rd1_n;
    (* eco_pins = "output5550/A" *) output rd0;
    (* eco_pins = "rebuffer2564/A u_solver._16479_/B2 u_solver._16613_/B2 u_solver._16867_/B2" *) output keep_g;
    (* eco_pins = "u_solver._16613_/A2 u_solver._16867_/A1" *) output keep_gn;
    (* eco_pins = "u_solver.update$_DFF_P_/D u_solver._16479_/A1 u_solver._16478_/A2 u_solver._16478_/A3" *) output load_g;

    wire hold_qn, hold_value, select_n, select, hold_mux_n, hold_next;
    wire bus_next_n, bus_next, bus_qn, bus_value;
    wire id_low_n, id_n, id, ctrl_hold_n, read_set, read_word_n;
    wire staged_next_n, staged_next, staged_qn, staged_value;
    wire apply_n, apply, applied_mux_n, applied_next, applied_qn, applied;
    wire applied_run_n, load_n;

    // HOLD REGISTER
    INVx1_ASAP7_75t_R hold_value_inv (.A(hold_qn), .Y(hold_value));
    AOI22x1_ASAP7_75t_R hold_select_aoi (.A1(_3879_), .A2(net5254), .B1(\u_ahb_regs._0495_ ),
        .B2(hold_value), .Y(select_n));
    INVx1_ASAP7_75t_R hold_select_inv (.A(select_n), .Y(select));
    AOI22x1_ASAP7_75t_R hold_mux_aoi (.A1(\u_ahb_regs._0487_ ), .A2(select), .B1(\u_ahb_regs._0488_ ),
        .B2(hold_value), .Y(hold_mux_n));
    NOR2x1_ASAP7_75t_R hold_reset_nor (.A(net3683), .B(hold_mux_n), .Y(hold_next));
    (* eco_register = "u_ahb_regs.hold", eco_output = "inverted" *)
    SDFHx1_ASAP7_75t_R hold_reg (.CLK(hclk), .D(hold_next), .QN(hold_qn));

    // HELD BUS BIT
    AOI22x1_ASAP7_75t_R bus_mux_aoi (.A1(\u_ahb_regs._0540_ ), .A2(select), .B1(\u_ahb_regs._0539_ ),
        .B2(bus_value), .Y(bus_next_n));
    INVx1_ASAP7_75t_R bus_next_inv (.A(bus_next_n), .Y(bus_next));
    (* eco_register = "u_ahb_regs.config_bus[63]", eco_output = "inverted" *)
    SDFHx1_ASAP7_75t_R bus_reg (.CLK(hclk), .D(bus_next), .QN(bus_qn));
    INVx1_ASAP7_75t_R bus_value_inv (.A(bus_qn), .Y(bus_value));

    // READ DATA
    NOR2x1_ASAP7_75t_R id_low_nor (.A(net32), .B(_2987_), .Y(id_low_n));
    NAND2x1_ASAP7_75t_R id_nand (.A(missing_net), .B(id_low_n), .Y(id_n));
    INVx1_ASAP7_75t_R id_inv (.A(id_n), .Y(id));
    NAND2x1_ASAP7_75t_R ctrl_hold_nand (.A(_3879_), .B(hold_value), .Y(ctrl_hold_n));
    NAND2x1_ASAP7_75t_R read_set_nand (.A(id_n), .B(ctrl_hold_n), .Y(read_set));
    INVx1_ASAP7_75t_R read_word_inv (.A(_4084_), .Y(read_word_n));
    NOR2x1_ASAP7_75t_R read_bit1_nor (.A(read_word_n), .B(read_set), .Y(rd1_n));
    NOR2x1_ASAP7_75t_R read_bit0_nor (.A(_4027_), .B(id), .Y(rd0));

    // STAGED BIT
    AOI22x1_ASAP7_75t_R staged_mux_aoi (.A1(\u_frame_seq._0217_ ), .A2(bus_value), .B1(net899),
        .B2(staged_value), .Y(staged_next_n));
    INVx1_ASAP7_75t_R staged_next_inv (.A(staged_next_n), .Y(staged_next));
    (* eco_register = "u_frame_seq.staged[63]", eco_output = "inverted" *)
    SDFHx1_ASAP7_75t_R staged_reg (.CLK(clk_d2), .D(staged_next), .QN(staged_qn));
    INVx1_ASAP7_75t_R staged_value_inv (.A(staged_qn), .Y(staged_value));

    // APPLIED HOLD
    NAND2x1_ASAP7_75t_R apply_nand (.A(\u_frame_seq._0305_ ), .B(\u_frame_seq._0153_ ), .Y(apply_n));
    INVx1_ASAP7_75t_R apply_inv (.A(apply_n), .Y(apply));
    AOI22x1_ASAP7_75t_R applied_mux_aoi (.A1(apply), .A2(staged_value), .B1(apply_n), .B2(applied),
        .Y(applied_mux_n));
    NOR2x1_ASAP7_75t_R applied_reset_nor (.A(net139), .B(applied_mux_n), .Y(applied_next));
    (* eco_register = "u_frame_seq.hold", eco_output = "inverted" *)
    SDFHx1_ASAP7_75t_R applied_reg (.CLK(clk_d2), .D(applied_next), .QN(applied_qn));
    INVx1_ASAP7_75t_R applied_inv (.A(applied_qn), .Y(applied));

    // SOLVER OUTPUT STEP
    NAND2x1_ASAP7_75t_R applied_run_nand (.A(applied), .B(net3369), .Y(applied_run_n));
    NAND2x1_ASAP7_75t_R keep_nand (.A(net2517), .B(applied_run_n), .Y(keep_g));
    INVx1_ASAP7_75t_R keep_inv (.A(keep_g), .Y(keep_gn));
    NOR2x1_ASAP7_75t_R load_nor (.A(\u_solver._07419_ ), .B(applied), .Y(load_n));
    BUFx3_ASAP7_75t_R load_buf (.A(load_n), .Y(load_g));
endmodule
