// Coefficient hold with more AOI22 cells than the design has spares.
// expect: cells need AOI22x1_ASAP7_75t_R
// Inputs are release 1.4 nets, found by their function. An eco_pins attribute moves the named release pins onto the
// net, and eco_clock names the domain whose ungated leaf clocks a flop. Every flop holds its register's value and is
// read through QN and an inverter.
module hold_eco (
    _3879_, \u_ahb_regs._0495_ , net5254, \u_ahb_regs._0487_ , \u_ahb_regs._0488_ , net3683,
    \u_ahb_regs._0540_ , \u_ahb_regs._0539_ , net32, _2987_, _3863_, _4084_, _4027_,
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
    input _3863_;                 // transfer_word[9:4], [2:1] zero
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
    wire extra_0, extra_1, extra_2, extra_3, extra_4, extra_5, extra_6, extra_7, extra_8, extra_9, extra_10, extra_11, extra_12, extra_13, extra_14, extra_15, extra_16, extra_17, extra_18, extra_19, extra_20, extra_21, extra_22, extra_23, extra_24, extra_25, extra_26, extra_27, extra_28, extra_29, extra_30, extra_31, extra_32, extra_33, extra_34, extra_35, extra_36, extra_37, extra_38, extra_39, extra_40, extra_41, extra_42, extra_43, extra_44, extra_45, extra_46, extra_47, extra_48, extra_49, extra_50, extra_51, extra_52, extra_53, extra_54, extra_55, extra_56, extra_57, extra_58, extra_59, extra_60, extra_61, extra_62, extra_63, extra_64, extra_65, extra_66, extra_67, extra_68, extra_69, extra_70, extra_71, extra_72, extra_73, extra_74, extra_75, extra_76, extra_77, extra_78, extra_79;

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
    NAND2x1_ASAP7_75t_R id_nand (.A(_3863_), .B(id_low_n), .Y(id_n));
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
    AOI22x1_ASAP7_75t_R extra_aoi_0 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_0));
    AOI22x1_ASAP7_75t_R extra_aoi_1 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_1));
    AOI22x1_ASAP7_75t_R extra_aoi_2 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_2));
    AOI22x1_ASAP7_75t_R extra_aoi_3 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_3));
    AOI22x1_ASAP7_75t_R extra_aoi_4 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_4));
    AOI22x1_ASAP7_75t_R extra_aoi_5 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_5));
    AOI22x1_ASAP7_75t_R extra_aoi_6 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_6));
    AOI22x1_ASAP7_75t_R extra_aoi_7 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_7));
    AOI22x1_ASAP7_75t_R extra_aoi_8 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_8));
    AOI22x1_ASAP7_75t_R extra_aoi_9 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_9));
    AOI22x1_ASAP7_75t_R extra_aoi_10 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_10));
    AOI22x1_ASAP7_75t_R extra_aoi_11 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_11));
    AOI22x1_ASAP7_75t_R extra_aoi_12 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_12));
    AOI22x1_ASAP7_75t_R extra_aoi_13 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_13));
    AOI22x1_ASAP7_75t_R extra_aoi_14 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_14));
    AOI22x1_ASAP7_75t_R extra_aoi_15 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_15));
    AOI22x1_ASAP7_75t_R extra_aoi_16 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_16));
    AOI22x1_ASAP7_75t_R extra_aoi_17 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_17));
    AOI22x1_ASAP7_75t_R extra_aoi_18 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_18));
    AOI22x1_ASAP7_75t_R extra_aoi_19 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_19));
    AOI22x1_ASAP7_75t_R extra_aoi_20 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_20));
    AOI22x1_ASAP7_75t_R extra_aoi_21 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_21));
    AOI22x1_ASAP7_75t_R extra_aoi_22 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_22));
    AOI22x1_ASAP7_75t_R extra_aoi_23 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_23));
    AOI22x1_ASAP7_75t_R extra_aoi_24 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_24));
    AOI22x1_ASAP7_75t_R extra_aoi_25 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_25));
    AOI22x1_ASAP7_75t_R extra_aoi_26 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_26));
    AOI22x1_ASAP7_75t_R extra_aoi_27 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_27));
    AOI22x1_ASAP7_75t_R extra_aoi_28 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_28));
    AOI22x1_ASAP7_75t_R extra_aoi_29 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_29));
    AOI22x1_ASAP7_75t_R extra_aoi_30 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_30));
    AOI22x1_ASAP7_75t_R extra_aoi_31 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_31));
    AOI22x1_ASAP7_75t_R extra_aoi_32 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_32));
    AOI22x1_ASAP7_75t_R extra_aoi_33 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_33));
    AOI22x1_ASAP7_75t_R extra_aoi_34 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_34));
    AOI22x1_ASAP7_75t_R extra_aoi_35 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_35));
    AOI22x1_ASAP7_75t_R extra_aoi_36 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_36));
    AOI22x1_ASAP7_75t_R extra_aoi_37 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_37));
    AOI22x1_ASAP7_75t_R extra_aoi_38 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_38));
    AOI22x1_ASAP7_75t_R extra_aoi_39 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_39));
    AOI22x1_ASAP7_75t_R extra_aoi_40 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_40));
    AOI22x1_ASAP7_75t_R extra_aoi_41 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_41));
    AOI22x1_ASAP7_75t_R extra_aoi_42 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_42));
    AOI22x1_ASAP7_75t_R extra_aoi_43 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_43));
    AOI22x1_ASAP7_75t_R extra_aoi_44 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_44));
    AOI22x1_ASAP7_75t_R extra_aoi_45 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_45));
    AOI22x1_ASAP7_75t_R extra_aoi_46 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_46));
    AOI22x1_ASAP7_75t_R extra_aoi_47 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_47));
    AOI22x1_ASAP7_75t_R extra_aoi_48 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_48));
    AOI22x1_ASAP7_75t_R extra_aoi_49 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_49));
    AOI22x1_ASAP7_75t_R extra_aoi_50 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_50));
    AOI22x1_ASAP7_75t_R extra_aoi_51 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_51));
    AOI22x1_ASAP7_75t_R extra_aoi_52 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_52));
    AOI22x1_ASAP7_75t_R extra_aoi_53 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_53));
    AOI22x1_ASAP7_75t_R extra_aoi_54 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_54));
    AOI22x1_ASAP7_75t_R extra_aoi_55 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_55));
    AOI22x1_ASAP7_75t_R extra_aoi_56 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_56));
    AOI22x1_ASAP7_75t_R extra_aoi_57 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_57));
    AOI22x1_ASAP7_75t_R extra_aoi_58 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_58));
    AOI22x1_ASAP7_75t_R extra_aoi_59 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_59));
    AOI22x1_ASAP7_75t_R extra_aoi_60 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_60));
    AOI22x1_ASAP7_75t_R extra_aoi_61 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_61));
    AOI22x1_ASAP7_75t_R extra_aoi_62 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_62));
    AOI22x1_ASAP7_75t_R extra_aoi_63 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_63));
    AOI22x1_ASAP7_75t_R extra_aoi_64 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_64));
    AOI22x1_ASAP7_75t_R extra_aoi_65 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_65));
    AOI22x1_ASAP7_75t_R extra_aoi_66 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_66));
    AOI22x1_ASAP7_75t_R extra_aoi_67 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_67));
    AOI22x1_ASAP7_75t_R extra_aoi_68 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_68));
    AOI22x1_ASAP7_75t_R extra_aoi_69 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_69));
    AOI22x1_ASAP7_75t_R extra_aoi_70 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_70));
    AOI22x1_ASAP7_75t_R extra_aoi_71 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_71));
    AOI22x1_ASAP7_75t_R extra_aoi_72 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_72));
    AOI22x1_ASAP7_75t_R extra_aoi_73 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_73));
    AOI22x1_ASAP7_75t_R extra_aoi_74 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_74));
    AOI22x1_ASAP7_75t_R extra_aoi_75 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_75));
    AOI22x1_ASAP7_75t_R extra_aoi_76 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_76));
    AOI22x1_ASAP7_75t_R extra_aoi_77 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_77));
    AOI22x1_ASAP7_75t_R extra_aoi_78 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_78));
    AOI22x1_ASAP7_75t_R extra_aoi_79 (.A1(net32), .A2(net32), .B1(net32), .B2(net32), .Y(extra_79));
endmodule
