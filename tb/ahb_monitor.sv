module ahb_monitor (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam real SAMPLE_NS = 3.5;

    // CTRL, BAND, RATIO, AVERAGE, FREEZE, IRQ_ENABLE
    localparam logic [31:0] RESET_VALUE [6] = '{32'h0, 32'h01FF_0000, 32'h0000_1000, 32'h0006_0402, 32'h0000_0100, 32'h0};
    localparam logic [31:0] WRITABLE [6] = '{32'h1, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};

    logic [31:0] expected [6];
    int          errors = 0;
    int          reads_checked = 0;
    int          writes_taken = 0;

    bit          pending = 0;
    logic [11:0] pending_address;
    logic        pending_write;
    logic [2:0]  pending_size;

    function automatic int register_index(logic [11:0] address);
        if (address >= 12'h004 && address <= 12'h018 && address[1:0] == 2'b00) begin
            return int'((address - 12'h004) >> 2);
        end
        return -1;
    endfunction

    initial begin
        for (int index = 0; index < 6; index++) begin
            expected[index] = RESET_VALUE[index];
        end
    end

    // READ-BACK MODEL
    // Every read that completes with OKAY must return the value last written with OKAY from the bus.
    always begin
        int index;
        @(posedge hclk);
        #(SAMPLE_NS);
        if (!hresetn) begin
            pending = 0;
            for (int register = 0; register < 6; register++) begin
                expected[register] = RESET_VALUE[register];
            end
        end else begin
            if (pending && hreadyout) begin
                pending = 0;
                index = register_index(pending_address);
                if (!hresp && pending_size != 3'd2) begin
                    errors++;
                    $display("ERROR %0.3f ns: access of size %0d to 0x%03h got OKAY", $realtime, pending_size, pending_address);
                end else if (!hresp && pending_address == 12'h000 && !pending_write && hrdata !== 32'h484D_0001) begin
                    errors++;
                    $display("ERROR %0.3f ns: ID reads %08h", $realtime, hrdata);
                end else if (!hresp && index >= 0 && pending_write) begin
                    expected[index] = hwdata & WRITABLE[index];
                    writes_taken++;
                end else if (!hresp && index >= 0) begin
                    reads_checked++;
                    if (hrdata !== expected[index]) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("ERROR %0.3f ns: 0x%03h reads %08h, last written %08h", $realtime, pending_address, hrdata,
                                     expected[index]);
                        end
                    end
                end
            end
            if (hsel && htrans[1] && hready) begin
                pending = 1;
                pending_address = haddr;
                pending_write = hwrite;
                pending_size = hsize;
            end
        end
    end

endmodule
