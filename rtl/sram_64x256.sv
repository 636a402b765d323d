// Wrapper for one 64x256 SRAM macro.
module sram_64x256 (
    input  logic clk,
    input  logic enable,
    input  logic write,
    input  logic [6-1:0] address,
    input  logic [256-1:0] write_data,
    output logic [256-1:0] read_data
);

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
