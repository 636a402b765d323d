// Scaling, spectrum words and bin powers of the real-FFT split.
module fft_split (
    input  logic         clk_d2,
    input  logic         reset,
    input  logic [3:0]   shift,
    input  logic [63:0]  low_result,
    input  logic [63:0]  high_result,
    input  logic         bin_valid,
    input  logic [8:0]   bin_step,
    output logic         split_write,
    output logic [5:0]   split_address,
    output logic [255:0] split_data,
    output logic [1:0]   power_valid,
    output logic [8:0]   power_bin0,
    output logic [8:0]   power_bin1,
    output logic [31:0]  power0,
    output logic [31:0]  power1
);

    // SCALING
    function automatic logic [15:0] scale(input logic [31:0] value, input logic [3:0] amount);
        logic [31:0] shifted;
        shifted = $signed(value) >>> amount;
        if (shifted[31:15] == '0 || shifted[31:15] == '1) begin
            return shifted[15:0];
        end
        return shifted[31] ? 16'h8000 : 16'h7FFF;
    endfunction

    logic [15:0] low_real;
    logic [15:0] low_imag;
    logic [15:0] high_real;
    logic [15:0] high_imag;

    always_ff @(posedge clk_d2) begin
        low_real <= scale(low_result[31:0], shift);
        low_imag <= scale(low_result[63:32], shift);
        high_real <= scale(high_result[31:0], shift);
        high_imag <= scale(high_result[63:32], shift);
    end

    // BINS
    // Step s gives bin s and bin 512-s. Step 0 gives bin 0, whose imaginary
    // half carries Q[512].re, and step 256 gives bin 256 alone.
    logic [8:0]  high_bin;
    logic        high_present;
    logic [31:0] low_value;
    logic [31:0] high_value;

    assign high_bin = 9'd0 - bin_step;
    assign high_present = bin_step[7:0] != 8'd0;
    assign low_value = bin_step == 9'd0 ? {high_real, low_real} : {low_imag, low_real};
    assign high_value = {high_imag, high_real};

    // QUARTER REGISTERS
    // Quarter q collects bins 128q to 128q+127 as they arrive: quarters 0 and
    // 2 in ascending order, 1 and 3 descending. Seven bins wait and the eighth
    // completes the word.
    logic         low_complete;
    logic         high_complete;
    logic         defer_high;
    logic [3:0]   receive_low;
    logic [3:0]   receive_high;
    logic [31:0]  incoming [4];
    logic [223:0] quarter [4];
    logic [255:0] word [4];
    logic         deferred;
    logic [5:0]   deferred_address;
    logic [31:0]  deferred_value;

    assign low_complete = bin_valid && (bin_step[7] ? bin_step[2:0] == 3'd0 : bin_step[2:0] == 3'd7);
    assign high_complete = bin_valid && high_present && (high_bin[7] ? high_bin[2:0] == 3'd0 : high_bin[2:0] == 3'd7);

    // Step 128 completes words 16 and 48 at once. Word 48 keeps its seven bins
    // and goes out in the next cycle, from the held eighth bin.
    assign defer_high = low_complete && high_complete;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            receive_low[q] = bin_valid && bin_step[8:7] == 2'(q);
            receive_high[q] = bin_valid && high_present && high_bin[8:7] == 2'(q) && !defer_high;
            incoming[q] = receive_low[q] ? low_value : deferred ? deferred_value : high_value;
            word[q] = q[0] ? {quarter[q], incoming[q]} : {incoming[q], quarter[q]};
        end
    end

    always_ff @(posedge clk_d2) begin
        for (int q = 0; q < 4; q++) begin
            if (receive_low[q] || receive_high[q]) begin
                quarter[q] <= q[0] ? {quarter[q][191:0], incoming[q]} : {incoming[q], quarter[q][223:32]};
            end
        end
    end

    // SPECTRUM WORDS
    always_ff @(posedge clk_d2) begin
        if (reset) begin
            split_write <= 1'b0;
            deferred <= 1'b0;
        end else begin
            split_write <= low_complete || high_complete || deferred;
            deferred <= defer_high;
        end
    end

    always_ff @(posedge clk_d2) begin
        if (defer_high) begin
            deferred_address <= high_bin[8:3];
            deferred_value <= high_value;
        end
        if (deferred) begin
            split_address <= deferred_address;
            split_data <= word[deferred_address[5:4]];
        end else begin
            split_address <= low_complete ? bin_step[8:3] : high_bin[8:3];
            split_data <= low_complete ? word[bin_step[8:7]] : word[high_bin[8:7]];
        end
    end

    // POWERS
    logic signed [15:0] low_real_signed;
    logic signed [15:0] low_imag_signed;
    logic signed [15:0] high_real_signed;
    logic signed [15:0] high_imag_signed;
    logic signed [31:0] low_real_square;
    logic signed [31:0] low_imag_square;
    logic signed [31:0] high_real_square;
    logic signed [31:0] high_imag_square;
    logic        [31:0] low_power;
    logic        [31:0] high_power;

    assign low_real_signed = low_real;
    assign low_imag_signed = low_imag;
    assign high_real_signed = high_real;
    assign high_imag_signed = high_imag;
    assign low_real_square = low_real_signed * low_real_signed;
    assign low_imag_square = low_imag_signed * low_imag_signed;
    assign high_real_square = high_real_signed * high_real_signed;
    assign high_imag_square = high_imag_signed * high_imag_signed;

    // p[0] is Q[0].re^2 alone. It waits for step 256, two positions later,
    // and goes out beside p[256], so that the valid cycles keep alternating
    // in parity also from one frame to the next.
    logic [31:0] held_power;

    assign low_power = low_real_square + (bin_step == 9'd0 ? 32'd0 : low_imag_square);
    assign high_power = high_real_square + high_imag_square;

    always_ff @(posedge clk_d2) begin
        if (bin_valid && bin_step == 9'd0) begin
            held_power <= low_power;
        end
    end

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            power_valid <= '0;
        end else begin
            power_valid <= {bin_valid && (high_present || bin_step[8]), bin_valid && bin_step != 9'd0};
        end
    end

    always_ff @(posedge clk_d2) begin
        power_bin0 <= bin_step;
        power_bin1 <= bin_step[8] ? 9'd0 : high_bin;
        power0 <= low_power;
        power1 <= bin_step[8] ? held_power : high_power;
    end

    // CHECKS
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) !(deferred && (low_complete || high_complete)));

endmodule
