// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic hold,
    output logic release_n
);

    logic first_stage;

    // The only asynchronous-clear registers of the block. hold keeps them still in shift mode.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            release_n   <= 1'b0;
        end else if (!hold) begin
            first_stage <= 1'b1;
            release_n   <= first_stage;
        end
    end

endmodule
