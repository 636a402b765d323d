// Reset synchronizer whose reset is taken on the clock, not asynchronously, as a bad case for the reset check.
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic hold,
    output logic release_n
);

    logic first_stage;

    always_ff @(posedge clk) begin
        if (!hold) begin
            first_stage <= reset_n;
            release_n   <= first_stage;
        end
    end

endmodule
