`timescale 1ps / 1ps

module xcheck_tb;

    localparam int ADC_HALF = 444;          // ps, clk_adc at 1,125 MHz to the picosecond
    localparam int HCLK_HALF = 2000;        // ps
    localparam int ADC_RESET_CYCLES = 40;   // clk_adc cycles with adc_rst_n low
    localparam int HRESET_CYCLES = 6;       // hclk cycles with hresetn low
    localparam int SETTLE_CYCLES = 400;     // clk_adc cycles watched after the converter-side release

    // Every register of the map, a twiddle entry and two unmapped words.
    localparam logic [11:0] OFFSETS [] = '{
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
        12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
        12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098, 12'h09C,
        12'h400, 12'h7FC, 12'h02C, 12'hFFC
    };

    // PORTS
    logic         clk_adc = 1'b0;
    logic         adc_rst_n;
    logic [191:0] adc_data = '0;
    logic         adc_valid = 1'b0;
    logic [127:0] coef_gain;
    logic [127:0] coef_skew;
    logic         coef_load;
    logic         hclk = 1'b0;
    logic         hresetn;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'd2;
    logic [2:0]   hburst = 3'd0;
    logic [3:0]   hprot = 4'd0;
    logic [31:0]  hwdata = '0;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         irq;
    logic [15:0]  scan_out;

    hopak_mmt dut (
        .clk_adc   (clk_adc),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .adc_valid (adc_valid),
        .coef_gain (coef_gain),
        .coef_skew (coef_skew),
        .coef_load (coef_load),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hready    (hreadyout),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .irq       (irq),
        .scan_clk  (1'b0),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    // CLOCKS
    // hclk starts off the clk_adc grid so that its edges never meet clk_adc's.
    always #(ADC_HALF) clk_adc = ~clk_adc;

    initial begin
        #1370;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // CHECKS
    int checks = 0;
    int unknown = 0;
    bit adc_window = 1'b0;                  // coef outputs must read 0
    bit bus_reset_window = 1'b0;            // bus outputs must read their reset values
    bit bus_window = 1'b0;                  // bus outputs must be known
    bit data_phase = 1'b0;

    function automatic void expect_value(string name, logic [127:0] value, logic [127:0] expected);
        checks++;
        if (value !== expected) begin
            unknown++;
            if (unknown <= 20) begin
                $display("XCHECK %0t ps: %s is %0h, %0h expected", $time, name, value, expected);
            end
        end
    endfunction

    function automatic void expect_known(string name, logic [127:0] value);
        checks++;
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 20) begin
                $display("XCHECK %0t ps: %s is %0h", $time, name, value);
            end
        end
    endfunction

    always @(negedge clk_adc) begin
        if (adc_window) begin
            expect_value("coef_gain", coef_gain, '0);
            expect_value("coef_skew", coef_skew, '0);
            expect_value("coef_load", coef_load, '0);
        end
        expect_known("scan_out", scan_out);
    end

    always @(negedge hclk) begin
        if (bus_reset_window) begin
            expect_value("hreadyout", hreadyout, 1'b1);
            expect_value("hresp", hresp, 1'b0);
            expect_value("hrdata", hrdata, '0);
            expect_value("irq", irq, 1'b0);
        end else if (bus_window) begin
            expect_known("hreadyout", hreadyout);
            expect_known("hresp", hresp);
            expect_known("irq", irq);
            if (!data_phase) begin
                expect_value("hrdata", hrdata, '0);
            end
        end
    end

    // BUS READS
    // One read at a time, started on a falling hclk edge. The data phase ends on the
    // edge where hreadyout is high, and hrdata and hresp must be known at that edge.
    task automatic read_word(input logic [11:0] address);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = 1'b0;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        data_phase = 1'b1;
        forever begin
            @(posedge hclk);
            expect_known("hreadyout", hreadyout);
            if (hreadyout !== 1'b0) begin
                break;
            end
        end
        expect_known($sformatf("hrdata of 0x%03h", address), hrdata);
        expect_known($sformatf("hresp of 0x%03h", address), hresp);
        #1;
        data_phase = 1'b0;
        @(negedge hclk);
    endtask

    task automatic read_map();
        foreach (OFFSETS[i]) begin
            read_word(OFFSETS[i]);
        end
    endtask

    // SEQUENCE
    // Both resets go from X to asserted together. The bus side is released first and
    // read in its first cycle while the converter side is still in reset, then the
    // converter side is released between clock edges and the map is read again.
    initial begin
        adc_rst_n = 1'bx;
        hresetn = 1'bx;
        #100;
        adc_rst_n = 1'b0;
        hresetn = 1'b0;
        bus_reset_window = 1'b1;

        repeat (3) @(posedge clk_adc);
        adc_window = 1'b1;

        repeat (HRESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        bus_reset_window = 1'b0;
        hresetn = 1'b1;
        bus_window = 1'b1;
        read_map();

        repeat (ADC_RESET_CYCLES) @(posedge clk_adc);
        #(ADC_HALF / 3);
        adc_rst_n = 1'b1;

        repeat (SETTLE_CYCLES) @(posedge clk_adc);
        @(negedge hclk);
        read_map();
        repeat (8) @(posedge hclk);

        if (unknown > 0) begin
            $error("XCHECK FAIL: %0d of %0d checks found an unknown or wrong reset value", unknown, checks);
        end else begin
            $display("XCHECK PASS: %0d checks, no unknown control output", checks);
        end
        $finish;
    end

endmodule
