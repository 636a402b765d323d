// Functional models of the two kit cells that the RTL instantiates, for RTL simulation outside sign-off.
module ICGx4_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enabled;

    always_latch begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

module AO22x2_ASAP7_75t_R (
    output logic Y,
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
