// Complex product of a 32-bit factor and a twiddle C - jS, over two clk_d2 stages.
module fft_multiplier (
    input  logic               clk_d2,
    input  logic signed [31:0] factor_real,
    input  logic signed [31:0] factor_imag,
    input  logic signed [16:0] cosine,
    input  logic signed [16:0] sine,
    output logic        [47:0] product_real,
    output logic        [47:0] product_imag
);

    // HALF PRODUCTS
    // Each factor is split at bit 16 and the partial sums are registered, so
    // that one stage holds two 17x17 products and the next adds the halves.
    logic signed [16:0] real_low;
    logic signed [15:0] real_high;
    logic signed [16:0] imag_low;
    logic signed [15:0] imag_high;

    assign real_low = $signed({1'b0, factor_real[15:0]});
    assign real_high = factor_real[31:16];
    assign imag_low = $signed({1'b0, factor_imag[15:0]});
    assign imag_high = factor_imag[31:16];

    // The upper sums are kept modulo 2^32, which is all the 48-bit product needs.
    logic signed [34:0] real_sum_low;
    logic signed [31:0] real_sum_high;
    logic signed [34:0] imag_sum_low;
    logic signed [31:0] imag_sum_high;

    always_ff @(posedge clk_d2) begin
        real_sum_low <= real_low * cosine + imag_low * sine;
        real_sum_high <= real_high * cosine + imag_high * sine;
        imag_sum_low <= imag_low * cosine - real_low * sine;
        imag_sum_high <= imag_high * cosine - real_high * sine;
    end

    // RECOMBINATION
    assign product_real = {real_sum_high, 16'd0} + 48'(real_sum_low);
    assign product_imag = {imag_sum_high, 16'd0} + 48'(imag_sum_low);

endmodule
