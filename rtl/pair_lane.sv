// One pair-search lane: products, weight and ratio test of one bin and its image.
module pair_lane (
    input  logic               clk_d2,
    input  logic [8:0]         band_low,
    input  logic [8:0]         band_high,
    input  logic [15:0]        ratio,
    input  logic signed [15:0] image_re_in,      // a cycle ahead of the other inputs
    input  logic signed [16:0] image_im_in,      // conjugated for folded images
    input  logic signed [15:0] signal_re_in,
    input  logic signed [15:0] signal_im_in,
    input  logic [31:0]        power_signal_in,
    input  logic [31:0]        power_image_in,
    input  logic [8:0]         bin_in,
    output logic               qualified,
    output logic [23:0]        term_a0,
    output logic signed [24:0] term_b0_re,
    output logic signed [24:0] term_b0_im,
    output logic [23:0]        term_a1,          // one cycle after term_a0
    output logic signed [24:0] term_b1_re,
    output logic signed [24:0] term_b1_im,
    output logic [23:0]        term_a2           // two cycles after term_a0
);

    // OPERANDS
    logic signed [15:0] image_re_early;
    logic signed [16:0] image_im_early;
    logic signed [15:0] signal_re;
    logic signed [15:0] signal_im;
    logic signed [15:0] image_re;
    logic signed [16:0] image_im;
    logic [31:0]        power_signal;
    logic [31:0]        power_image;
    logic [8:0]         bin_operands;

    always_ff @(posedge clk_d2) begin
        image_re_early <= image_re_in;
        image_im_early <= image_im_in;
        signal_re <= signal_re_in;
        signal_im <= signal_im_in;
        image_re <= image_re_early;
        image_im <= image_im_early;
        power_signal <= power_signal_in;
        power_image <= power_image_in;
        bin_operands <= bin_in;
    end

    // NEAREST POWER OF TWO
    // Exponent e = msb(P) + bit(P, msb - 1) from a one-hot nearest position, to avoid a priority chain.
    // A power of 1 gives no position and so e = 0.
    logic [31:0] leading;
    logic [32:1] nearest;
    logic [5:0]  exponent_next;

    always_comb begin
        for (int position = 0; position < 32; position++) begin
            leading[position] = power_signal[position] && ((power_signal >> (position + 1)) == 32'd0);
        end
        nearest[1] = leading[1] && !power_signal[0];
        for (int position = 2; position < 32; position++) begin
            nearest[position] = (leading[position] && !power_signal[position - 1])
                             || (leading[position - 1] && power_signal[position - 2]);
        end
        nearest[32] = leading[31] && power_signal[30];
        exponent_next = 6'd0;
        for (int position = 1; position < 33; position++) begin
            exponent_next = exponent_next | (nearest[position] ? 6'(position) : 6'd0);
        end
    end

    // PRODUCTS
    logic [31:0]        signal_power;
    logic signed [32:0] cross_re;
    logic signed [32:0] cross_im;
    logic [5:0]         exponent;
    logic               power_nonzero;
    logic [31:0]        power_signal_held;
    logic [47:0]        ratio_product;
    logic               in_band;
    logic [8:0]         bin_products;

    always_ff @(posedge clk_d2) begin
        signal_power <= 32'(signal_re * signal_re + signal_im * signal_im);
        cross_re <= signal_re * image_re + signal_im * image_im;
        cross_im <= signal_re * image_im - signal_im * image_re;
        exponent <= exponent_next;
        power_nonzero <= (power_signal != 32'd0);
        power_signal_held <= power_signal;
        ratio_product <= power_image * ratio;
        in_band <= (bin_operands >= band_low) && (bin_operands <= band_high) && (bin_operands[5:0] != 6'd0);
        bin_products <= bin_operands;
    end

    // WEIGHTED TERMS
    logic [47:0]        power_scaled;
    logic signed [48:0] cross_re_scaled;
    logic signed [48:0] cross_im_scaled;
    logic [23:0]        weighted_power;
    logic signed [24:0] weighted_re;
    logic signed [24:0] weighted_im;
    logic               pass;
    logic [8:0]         bin_terms;

    always_comb begin
        power_scaled = {signal_power, 16'd0} >> exponent;
        cross_re_scaled = $signed({cross_re, 16'd0}) >>> exponent;
        cross_im_scaled = $signed({cross_im, 16'd0}) >>> exponent;
        weighted_power = (power_scaled[47:24] != 24'd0) ? 24'hFF_FFFF : power_scaled[23:0];
        if (cross_re_scaled[48:24] == {25{cross_re_scaled[48]}}) begin
            weighted_re = cross_re_scaled[24:0];
        end else begin
            weighted_re = cross_re_scaled[48] ? 25'sh100_0000 : 25'sh0FF_FFFF;
        end
        if (cross_im_scaled[48:24] == {25{cross_im_scaled[48]}}) begin
            weighted_im = cross_im_scaled[24:0];
        end else begin
            weighted_im = cross_im_scaled[48] ? 25'sh100_0000 : 25'sh0FF_FFFF;
        end
        pass = in_band && power_nonzero && ({8'd0, power_signal_held, 8'd0} >= ratio_product);
    end

    // A rejected pair leaves zero terms, so the sums need no qualifier.
    always_ff @(posedge clk_d2) begin
        qualified <= pass;
        term_a0 <= pass ? weighted_power : 24'd0;
        term_b0_re <= pass ? weighted_re : 25'sd0;
        term_b0_im <= pass ? weighted_im : 25'sd0;
        bin_terms <= bin_products;
    end

    // FREQUENCY WEIGHTING
    logic [32:0]        product_a1;
    logic signed [34:0] product_b1_re;
    logic signed [34:0] product_b1_im;
    logic [8:0]         bin_second;
    logic [32:0]        product_a2;

    always_comb begin
        product_a1 = term_a0 * bin_terms;
        product_b1_re = term_b0_re * $signed({1'b0, bin_terms});
        product_b1_im = term_b0_im * $signed({1'b0, bin_terms});
        product_a2 = term_a1 * bin_second;
    end

    always_ff @(posedge clk_d2) begin
        term_a1 <= 24'(product_a1 >> 9);
        term_b1_re <= 25'(product_b1_re >>> 9);
        term_b1_im <= 25'(product_b1_im >>> 9);
        bin_second <= bin_terms;
        term_a2 <= 24'(product_a2 >> 9);
    end

endmodule
