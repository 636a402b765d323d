// Clock roots, divided clocks, slot and the reset of each clock domain.
module clock_reset (
    input  logic       clk_adc,
    input  logic       hclk,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       adc_rst_n,
    input  logic       hresetn,
    output logic       clk_adc_root,
    output logic       hclk_root,
    output logic       clk_d2,
    output logic       clk_d4,
    output logic [1:0] phase,
    output logic       slot,
    output logic       adc_reset,
    output logic       d2_reset,
    output logic       d4_reset,
    output logic       h_reset
);

    logic       adc_release_n;
    logic       h_release_n;
    logic       adc_sync_reset;
    logic [1:0] phase_next;
    logic       d4_enable;
    logic       reset_hold;
    logic       second_round;
    logic       adc_reset_next;

    // ROOT MUXES
    clock_mux u_adc_mux (
        .clock      (clk_adc),
        .scan_clock (scan_clk),
        .select     (scan_mode),
        .clock_out  (clk_adc_root)
    );

    clock_mux u_hclk_mux (
        .clock      (hclk),
        .scan_clock (scan_clk),
        .select     (scan_mode),
        .clock_out  (hclk_root)
    );

    // RESET SYNCHRONIZERS
    reset_sync u_adc_reset_sync (
        .clk       (clk_adc_root),
        .reset_n   (adc_rst_n),
        .hold      (scan_mode),
        .release_n (adc_release_n)
    );

    reset_sync u_h_reset_sync (
        .clk       (hclk_root),
        .reset_n   (hresetn),
        .hold      (scan_mode),
        .release_n (h_release_n)
    );

    assign adc_sync_reset = ~adc_release_n;
    assign h_reset = ~h_release_n;

    // PHASE COUNTER
    // Bit 0 of the phase is the slot and the clk_d2 gate enable. The clk_d4 enable is its own
    // register, so that gate also sees a flop output with no logic before ENA.
    assign phase_next = phase + 2'd1;
    assign slot = phase[0];

    always_ff @(posedge clk_adc_root) begin
        if (adc_sync_reset) begin
            phase     <= 2'd0;
            d4_enable <= 1'b0;
        end else if (!scan_mode) begin
            phase     <= phase_next;
            d4_enable <= phase_next == 2'd3;
        end
    end

    // CLOCK GATES
    clock_gate u_d2_gate (
        .clock       (clk_adc_root),
        .enable      (phase[0]),
        .test_enable (scan_mode),
        .gated_clock (clk_d2)
    );

    clock_gate u_d4_gate (
        .clock       (clk_adc_root),
        .enable      (d4_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_d4)
    );

    // RELEASE TIMING
    // The phase counter restarts at 0 when the synchronizer releases. reset_hold drops on the
    // edge into phase 3 of the second round, so the domain registers all release on the
    // following edge, eight clk_adc cycles after the synchronizer, where both divided clocks rise.
    always_ff @(posedge clk_adc_root) begin
        if (adc_sync_reset) begin
            reset_hold   <= 1'b1;
            second_round <= 1'b0;
        end else begin
            if (phase == 2'd3) begin
                second_round <= 1'b1;
            end
            if (second_round && phase == 2'd2) begin
                reset_hold <= 1'b0;
            end
        end
    end

    // DOMAIN RESETS
    // The synchronizer output joins in on the clk_adc side, so that the coefficient pins clear
    // within two edges. The divided clocks stop while the synchronizer holds the phase at 0, and
    // their domains take the reset from reset_hold alone on their first edges after the release.
    // The clk_d4 domain then never runs a cycle against clk_d2 registers that are already reset.
    assign adc_reset_next = reset_hold | adc_sync_reset;

    always_ff @(posedge clk_adc_root) begin
        adc_reset <= adc_reset_next;
    end

    always_ff @(posedge clk_d2) begin
        d2_reset <= reset_hold;
    end

    always_ff @(posedge clk_d4) begin
        d4_reset <= reset_hold;
    end

endmodule
