// Two-stage synchronizer for a level that comes from another clock domain.
module sync2 (
    input  logic clk,
    input  logic data,
    output logic synchronized
);

    logic first_stage;

    always_ff @(posedge clk) begin
        first_stage  <= data;
        synchronized <= first_stage;
    end

endmodule
