`timescale 1ps / 1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam int HALF_PERIOD = 5000;      // ps, scan_clk at 100 MHz
    localparam int EXTRA_BITS = 64;         // bits compared beyond the longest chain

    function automatic int longest();
        int result = 0;
        foreach (CHAIN_LENGTH[i]) begin
            result = CHAIN_LENGTH[i] > result ? CHAIN_LENGTH[i] : result;
        end
        return result;
    endfunction

    localparam int SHIFTS = longest() + EXTRA_BITS;

    // PORTS
    logic        scan_clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    hopak_mmt dut (
        .clk_adc   (1'b0),
        .adc_rst_n (1'b1),
        .adc_data  (192'd0),
        .adc_valid (1'b0),
        .coef_gain (),
        .coef_skew (),
        .coef_load (),
        .hclk      (1'b0),
        .hresetn   (1'b1),
        .hsel      (1'b0),
        .haddr     (12'd0),
        .htrans    (2'd0),
        .hwrite    (1'b0),
        .hsize     (3'd0),
        .hburst    (3'd0),
        .hprot     (4'd0),
        .hwdata    (32'd0),
        .hready    (1'b1),
        .hrdata    (),
        .hreadyout (),
        .hresp     (),
        .irq       (),
        .scan_clk  (scan_clk),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // PATTERNS
    // Each chain gets its own pseudo-random sequence, so that swapped or
    // crossed chains show as well as short or long ones.
    logic [CHAINS-1:0] pattern [SHIFTS];

    initial begin
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'hACE1_0000 + chain * 32'h0101_0101 + 1;
            for (int shift = 0; shift < SHIFTS; shift++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[shift][chain] = state[0];
            end
        end
    end

    // SHIFT
    // scan_in changes on the falling edge. After n rising edges a chain of length L
    // shows the bit that entered on edge n - L + 1, inverted where its cells invert.
    int compared [CHAINS];
    int mismatches [CHAINS];

    initial begin
        int failed;
        int total;
        failed = 0;
        total = 0;
        #1;
        for (int shift = 0; shift < SHIFTS; shift++) begin
            scan_in = pattern[shift];
            #(HALF_PERIOD) scan_clk = 1'b1;
            #(HALF_PERIOD) scan_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift + 1 >= CHAIN_LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern[shift + 1 - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("SCAN chain %0d after %0d shifts: scan_out is %b, %b expected", chain, shift + 1,
                                scan_out[chain], pattern[shift + 1 - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain]);
                        end
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %2d: %5d flops, %3d bits compared, %3d wrong", chain, CHAIN_LENGTH[chain],
                compared[chain], mismatches[chain]);
            total += compared[chain];
            if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) begin
                failed++;
            end
        end
        if (failed > 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, total);
        end
        $finish;
    end

endmodule
