// Port, macro access and pair search traces, bound into the RTL for the side-by-side comparison.
module port_trace (
    input logic         clk_adc,
    input logic         hclk,
    input logic         scan_clk,
    input logic [127:0] coef_gain,
    input logic [127:0] coef_skew,
    input logic         coef_load,
    input logic [31:0]  hrdata,
    input logic         hreadyout,
    input logic         hresp,
    input logic         irq,
    input logic [15:0]  scan_out
);

    timeunit 1ps;
    timeprecision 1ps;

    // The ports are sampled as a receiving register sees them, just before the edge. A line is printed at the first
    // edge and wherever the values differ from the edge before, with the edge's number, so that the comparison can
    // rebuild every edge.
    clocking adc_edge @(posedge clk_adc);
        input coef_gain, coef_skew, coef_load;
    endclocking

    clocking bus_edge @(posedge hclk);
        input hrdata, hreadyout, hresp, irq;
    endclocking

    clocking scan_edge @(posedge scan_clk);
        input scan_out;
    endclocking

    // COEFFICIENTS
    longint adc_edges = 0;
    string  adc_last;

    always @(adc_edge) begin
        string values;
        values = $sformatf("%h %h %b", adc_edge.coef_gain, adc_edge.coef_skew, adc_edge.coef_load);
        if (adc_edges == 0 || values != adc_last) begin
            $display("LPP clk_adc %0d %0t %s", adc_edges, $time, values);
        end
        adc_last = values;
        adc_edges++;
    end

    // AHB-LITE
    longint bus_edges = 0;
    string  bus_last;

    always @(bus_edge) begin
        string values;
        values = $sformatf("%h %b %b %b", bus_edge.hrdata, bus_edge.hreadyout, bus_edge.hresp, bus_edge.irq);
        if (bus_edges == 0 || values != bus_last) begin
            $display("LPP hclk %0d %0t %s", bus_edges, $time, values);
        end
        bus_last = values;
        bus_edges++;
    end

    // SCAN
    longint scan_edges = 0;
    string  scan_last;

    always @(scan_edge) begin
        string values;
        values = $sformatf("%h", scan_edge.scan_out);
        if (scan_edges == 0 || values != scan_last) begin
            $display("LPP scan_clk %0d %0t %s", scan_edges, $time, values);
        end
        scan_last = values;
        scan_edges++;
    end

    final begin
        $display("LPP_END clk_adc %0d", adc_edges);
        $display("LPP_END hclk %0d", bus_edges);
        $display("LPP_END scan_clk %0d", scan_edges);
    end

endmodule

// Every edge at which the macro sees ce_in other than 0, with the access as the model takes it.
module macro_trace #(
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS = 32
) (
    input logic                    clk,
    input logic                    ce_in,
    input logic                    we_in,
    input logic [ADDRESS_BITS-1:0] addr_in,
    input logic [DATA_BITS-1:0]    wd_in
);

    timeunit 1ps;
    timeprecision 1ps;

    string  name;
    longint accesses = 0;

    initial begin
        name = $sformatf("%m");
    end

    // An unknown enable or write enable is printed as its own kind, so that it must match in both runs.
    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            accesses++;
            if (ce_in === 1'b1 && we_in === 1'b1) begin
                $display("LPM %0t W %s %h %h", $time, name, addr_in, wd_in);
            end else if (ce_in === 1'b1 && we_in === 1'b0) begin
                $display("LPM %0t R %s %h", $time, name, addr_in);
            end else begin
                $display("LPM %0t X %s %b %b %h %h", $time, name, ce_in, we_in, addr_in, wd_in);
            end
        end
    end

    final begin
        $display("LPM_END %s %0d", name, accesses);
    end

endmodule

// Pair search state at every clk_adc edge with a search read of the previous map.
module search_trace (
    input logic clk_adc,
    input logic search_read,
    input logic current_is_b,
    input logic bin_parity
);

    timeunit 1ps;
    timeprecision 1ps;

    clocking adc_edge @(posedge clk_adc);
        input search_read, current_is_b, bin_parity;
    endclocking

    longint edges = 0;

    always @(adc_edge) begin
        edges++;
        if (adc_edge.search_read !== 1'b0) begin
            $display("LPS %0t %b %b %b", $time, adc_edge.search_read, adc_edge.current_is_b, adc_edge.bin_parity);
        end
    end

    final begin
        $display("LPS_END %0d", edges);
    end

endmodule

// BINDS
// The macros' own clocks are traced, so that in the copy an access shows only where its gate let the edge through.
bind hopak_mmt port_trace u_port_trace (
    .clk_adc   (clk_adc),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .coef_gain (coef_gain),
    .coef_skew (coef_skew),
    .coef_load (coef_load),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_out  (scan_out)
);

bind hopak_mmt search_trace u_search_trace (
    .clk_adc      (clk_adc_root),
    .search_read  (|u_pair_search.map_read),
    .current_is_b (u_power_map.current_is_b),
    .bin_parity   (u_pair_search.bin_2[0])
);

bind fakeram7_64x256 macro_trace #(.ADDRESS_BITS(6), .DATA_BITS(256)) u_trace (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
);

bind fakeram7_128x64 macro_trace #(.ADDRESS_BITS(7), .DATA_BITS(64)) u_trace (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
);

bind fakeram7_256x32 macro_trace #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_trace (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
);
