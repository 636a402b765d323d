// Restoring divider for the solver, two quotient bits a cycle, saturated to 17 magnitude bits.
module solver_divider (
    input  logic               clk,
    input  logic               load,
    input  logic               step,
    input  logic signed [49:0] numerator,
    input  logic [45:0]        divisor,
    output logic signed [17:0] quotient
);

    logic [48:0] magnitude;
    logic [45:0] remainder;
    logic [1:0]  low_bits;
    logic [17:0] quotient_bits;
    logic        negative;
    logic        saturate;

    logic [46:0] trial_high;
    logic        borrow_high;
    logic [45:0] difference_high;
    logic        bit_high;
    logic [45:0] remainder_high;
    logic [46:0] trial_low;
    logic        borrow_low;
    logic [45:0] difference_low;
    logic        bit_low;
    logic [45:0] remainder_low;
    logic [16:0] magnitude_limited;

    // LOAD
    // The dividend is |n| * 2^16 and the divisor (det) is below 2^46, because A2n <= A1n <= A0n.
    // The remainder starts at |n| >> 2, and the two low bits of |n| come down in the first step,
    // whose first compare tests |n| >> 1 against the divisor. A one there, or |n| >= 2^48,
    // means a quotient of 2^17 or more, and the later bits are then ignored.
    assign magnitude = numerator[49] ? 49'(-numerator) : numerator[48:0];

    // TWO STEPS
    assign trial_high = {remainder, low_bits[1]};
    assign {borrow_high, difference_high} = {1'b0, trial_high[45:0]} - {1'b0, divisor};
    assign bit_high = trial_high[46] || !borrow_high;
    assign remainder_high = bit_high ? difference_high : trial_high[45:0];
    assign trial_low = {remainder_high, low_bits[0]};
    assign {borrow_low, difference_low} = {1'b0, trial_low[45:0]} - {1'b0, divisor};
    assign bit_low = trial_low[46] || !borrow_low;
    assign remainder_low = bit_low ? difference_low : trial_low[45:0];

    always_ff @(posedge clk) begin
        if (load) begin
            remainder <= magnitude[47:2];
            low_bits <= magnitude[1:0];
            negative <= numerator[49];
            saturate <= magnitude[48];
        end else if (step) begin
            remainder <= remainder_low;
            low_bits <= 2'b00;
            quotient_bits <= {quotient_bits[15:0], bit_high, bit_low};
        end
    end

    // RESULT
    assign magnitude_limited = saturate || quotient_bits[17] ? 17'h1ffff : quotient_bits[16:0];
    assign quotient = negative ? -$signed({1'b0, magnitude_limited}) : $signed({1'b0, magnitude_limited});

endmodule
