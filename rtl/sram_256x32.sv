// Wrapper for one 256x32 SRAM macro.
module sram_256x32 (
    input  logic clk,
    input  logic enable,
    input  logic write,
    input  logic [8-1:0] address,
    input  logic [32-1:0] write_data,
    output logic [32-1:0] read_data
);

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
