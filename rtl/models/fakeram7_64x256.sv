// Behavioural model of the 64-word by 256-bit single-port SRAM macro.
module fakeram7_64x256 (
    output logic [256-1:0] rd_out,
    input  logic [6-1:0] addr_in,
    input  logic we_in,
    input  logic [256-1:0] wd_in,
    input  logic clk,
    input  logic ce_in
);

    logic [256-1:0] memory [64];

    // Read data are unknown after a write and while ce_in is low, as in the kit's own model
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
