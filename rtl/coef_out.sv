// Shadow register at the coefficient pins, loaded from the solver and announced by coef_load.
module coef_out (
    input  logic         clk_adc,
    input  logic         reset,
    input  logic [127:0] gain,
    input  logic [127:0] skew,
    input  logic         update,
    input  logic [1:0]   phase,
    output logic [127:0] coef_gain,
    output logic [127:0] coef_skew,
    output logic         coef_load
);

    logic copy;

    // The solver's registers change on the clk_d4 edge where phase becomes 0, so the copy is
    // made one clk_adc period later, at the end of that phase-0 cycle.
    assign copy = update && phase == 2'd0;

    always_ff @(posedge clk_adc) begin
        if (reset) begin
            coef_gain <= 128'd0;
            coef_skew <= 128'd0;
            coef_load <= 1'b0;
        end else begin
            coef_load <= copy;
            if (copy) begin
                coef_gain <= gain;
                coef_skew <= skew;
            end
        end
    end

endmodule
