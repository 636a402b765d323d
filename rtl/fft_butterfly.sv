// Operands, adders, twiddles and products shared by the butterfly and the split.
module fft_butterfly (
    input  logic         clk_d2,
    input  logic [191:0] capture_data,
    input  logic         load_low_word,
    input  logic         load_high_word,
    input  logic         from_capture,
    input  logic [2:0]   capture_point,
    input  logic [1:0]   bank_a,
    input  logic [1:0]   bank_b,
    input  logic [255:0] bank_data,
    input  logic [31:0]  twiddle_word,
    input  logic         split_operand,
    input  logic         transform_operand,
    input  logic         force_operand,
    input  logic         ahead_operand,
    input  logic         behind_operand,
    input  logic         split_combine,
    output logic [63:0]  sum_result,
    output logic [63:0]  low_result,
    output logic [63:0]  high_result
);

    // CAPTURE WORDS
    // Stage 0 pairs point 8w+i of the low word with point 8w+256+i of the
    // high word. The next high word loads one cycle before the last pair, so
    // its point 7 is kept for that cycle.
    logic [191:0] low_word;
    logic [191:0] high_word;
    logic [23:0]  high_last;

    always_ff @(posedge clk_d2) begin
        if (load_low_word) begin
            low_word <= capture_data;
        end
        if (load_high_word) begin
            high_word <= capture_data;
        end
        high_last <= high_word[191:168];
    end

    // OPERANDS
    function automatic logic [63:0] widen(input logic [23:0] point);
        return {{20{point[23]}}, point[23:12], {20{point[11]}}, point[11:0]};
    endfunction

    logic [23:0] capture_a;
    logic [23:0] capture_b;
    logic [63:0] operand_a;
    logic [63:0] operand_b;

    assign capture_a = low_word[24*capture_point +: 24];
    assign capture_b = capture_point == 3'd7 ? high_last : high_word[24*capture_point +: 24];

    always_ff @(posedge clk_d2) begin
        operand_a <= from_capture ? widen(capture_a) : bank_data[64*bank_a +: 64];
        operand_b <= from_capture ? widen(capture_b) : bank_data[64*bank_b +: 64];
    end

    // SUMS AND DIFFERENCES
    // The butterfly keeps u + v and multiplies u - v. The split keeps
    // E = P + conj(R) and multiplies -jO for the lower bin and j*conj(O) for
    // the upper one, with O = P - conj(R).
    logic [31:0] sum_real;
    logic [31:0] sum_imag;
    logic [31:0] difference_real;
    logic [31:0] difference_imag;
    logic [31:0] reverse_real;

    assign sum_real = operand_a[31:0] + operand_b[31:0];
    assign sum_imag = operand_a[63:32] + operand_b[63:32];
    assign difference_real = operand_a[31:0] - operand_b[31:0];
    assign difference_imag = operand_a[63:32] - operand_b[63:32];
    assign reverse_real = operand_b[31:0] - operand_a[31:0];

    logic [63:0] carry_multiply;
    logic [31:0] factor_real;
    logic [31:0] factor_imag;
    logic [31:0] factor_upper;

    always_ff @(posedge clk_d2) begin
        carry_multiply <= {split_operand ? difference_imag : sum_imag, sum_real};
        factor_real <= split_operand ? sum_imag : difference_real;
        factor_imag <= split_operand ? reverse_real : difference_imag;
        factor_upper <= difference_real;
    end

    // TWIDDLES
    // During the split the twiddle memory is read two positions ahead of the
    // banks, so the step's own entry is two cycles old and its partner is
    // either the live word or four cycles old.
    logic [127:0] twiddle_history;

    always_ff @(posedge clk_d2) begin
        twiddle_history <= {twiddle_history[95:0], twiddle_word};
    end

    logic [31:0]        own;
    logic [31:0]        partner;
    logic signed [16:0] own_cosine;
    logic signed [16:0] own_sine;
    logic signed [16:0] partner_cosine;
    logic signed [16:0] partner_sine;

    assign own = split_operand ? twiddle_history[63:32] : twiddle_word;
    assign partner = ahead_operand ? twiddle_word : behind_operand ? twiddle_history[127:96] : twiddle_history[63:32];
    assign own_cosine = 17'($signed(own[15:0]));
    assign own_sine = 17'($signed(own[31:16]));
    assign partner_cosine = 17'($signed(partner[15:0]));
    assign partner_sine = 17'($signed(partner[31:16]));

    // Entries from 256 on are C[k] = -S[k-256], S[k] = C[k-256]; the upper
    // bin of step 0 is X[512], for which C = -32768 and S = 0.
    logic signed [16:0] low_cosine;
    logic signed [16:0] low_sine;
    logic signed [16:0] high_cosine;
    logic signed [16:0] high_sine;

    always_ff @(posedge clk_d2) begin
        low_cosine <= transform_operand ? -own_sine : own_cosine;
        low_sine <= transform_operand ? own_cosine : own_sine;
        high_cosine <= force_operand ? -17'sd32768 : -partner_sine;
        high_sine <= force_operand ? 17'sd0 : partner_cosine;
    end

    // PRODUCTS
    logic [47:0] low_product_real;
    logic [47:0] low_product_imag;
    logic [47:0] high_product_real;
    logic [47:0] high_product_imag;

    fft_multiplier u_low_multiplier (
        .clk_d2       (clk_d2),
        .factor_real  (factor_real),
        .factor_imag  (factor_imag),
        .cosine       (low_cosine),
        .sine         (low_sine),
        .product_real (low_product_real),
        .product_imag (low_product_imag)
    );

    fft_multiplier u_high_multiplier (
        .clk_d2       (clk_d2),
        .factor_real  (factor_real),
        .factor_imag  (factor_upper),
        .cosine       (high_cosine),
        .sine         (high_sine),
        .product_real (high_product_real),
        .product_imag (high_product_imag)
    );

    logic [63:0] carry_combine;

    always_ff @(posedge clk_d2) begin
        carry_combine <= carry_multiply;
    end

    // ROUNDING
    // Butterfly: (product + 2^14) >> 15. Split: (product + E*2^15 + 2^15) >> 16,
    // with -E.im for the imaginary part of the upper bin.
    logic [47:0] even_real;
    logic [47:0] even_imag;
    logic [47:0] low_real;
    logic [47:0] low_imag;
    logic [47:0] high_real;
    logic [47:0] high_imag;

    assign even_real = {carry_combine[31], carry_combine[31:0], 15'd0};
    assign even_imag = {carry_combine[63], carry_combine[63:32], 15'd0};
    assign low_real = low_product_real + (split_combine ? even_real + 48'h8000 : 48'h4000);
    assign low_imag = low_product_imag + (split_combine ? even_imag + 48'h8000 : 48'h4000);
    assign high_real = high_product_real + even_real + 48'h8000;
    assign high_imag = high_product_imag - even_imag + 48'h8000;

    always_ff @(posedge clk_d2) begin
        sum_result <= carry_combine;
        low_result[31:0] <= split_combine ? 32'(low_real >> 16) : 32'(low_real >> 15);
        low_result[63:32] <= split_combine ? 32'(low_imag >> 16) : 32'(low_imag >> 15);
        high_result[31:0] <= 32'(high_real >> 16);
        high_result[63:32] <= 32'(high_imag >> 16);
    end

endmodule
