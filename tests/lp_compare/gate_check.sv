// Clock gate of each SRAM wrapper open at every edge of its input clock at which the macro is enabled, and closed at
// every functional-mode edge at which it is not.
module macro_gate_check (
    input logic clk,
    input logic enable,
    input logic scan_mode,
    input logic gated_clock
);

    timeunit 1ps;
    timeprecision 1ps;

    time    clock_rise;
    time    gate_rise = -1;
    logic   expect_open = 1'b0;
    logic   expect_closed = 1'b0;
    longint checked = 0;
    longint violations = 0;
    longint idle_checked = 0;
    longint idle_violations = 0;

    always @(posedge gated_clock) begin
        gate_rise = $time;
    end

    // The enable is read in the edge's own event, before any register of that edge has updated, which is the value
    // that ce_in gives the macro. The gated edge comes a few deltas later, so it is checked at the falling edge.
    always @(posedge clk) begin
        clock_rise = $time;
        expect_open = (enable === 1'b1);
        expect_closed = (enable === 1'b0 && scan_mode === 1'b0);
    end

    always @(negedge clk) begin
        if (expect_open) begin
            checked++;
            if (gate_rise != clock_rise) begin
                violations++;
                if (violations <= 5) begin
                    $error("LPGATE_FAIL %m: enable high at the clock edge of %0t ps, the gated clock did not rise",
                           clock_rise);
                end
            end
        end
        if (expect_closed) begin
            idle_checked++;
            if (gate_rise == clock_rise) begin
                idle_violations++;
                if (idle_violations <= 5) begin
                    $error("LPGATE_FAIL %m: enable and scan_mode low at the clock edge of %0t ps, the gated clock rose",
                           clock_rise);
                end
            end
        end
        expect_open = 1'b0;
        expect_closed = 1'b0;
    end

    final begin
        $display("LPGATE %m %0d %0d %0d %0d", checked, violations, idle_checked, idle_violations);
    end

endmodule

// BINDS
// The test enable is taken from the top level rather than from the wrapper's port, so that a wrong test enable at
// one wrapper is seen too.
bind sram_64x256 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .scan_mode   (hopak_mmt.scan_mode),
    .gated_clock (gated_clock)
);

bind sram_128x64 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .scan_mode   (hopak_mmt.scan_mode),
    .gated_clock (gated_clock)
);

bind sram_256x32 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .scan_mode   (hopak_mmt.scan_mode),
    .gated_clock (gated_clock)
);
