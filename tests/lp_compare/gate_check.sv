// Clock gate of each SRAM wrapper open at every edge of its input clock at which the macro is enabled.
module macro_gate_check (
    input logic clk,
    input logic enable,
    input logic gated_clock
);

    timeunit 1ps;
    timeprecision 1ps;

    time    clock_rise;
    time    gate_rise = -1;
    logic   expect_open = 1'b0;
    longint checked = 0;
    longint violations = 0;

    always @(posedge gated_clock) begin
        gate_rise = $time;
    end

    // The enable is read in the edge's own event, before any register of that edge has updated, which is the value
    // that ce_in gives the macro. The gated edge comes a few deltas later, so it is checked at the falling edge.
    always @(posedge clk) begin
        clock_rise = $time;
        expect_open = (enable === 1'b1);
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
        expect_open = 1'b0;
    end

    final begin
        $display("LPGATE %m %0d %0d", checked, violations);
    end

endmodule

// BINDS
bind sram_64x256 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .gated_clock (gated_clock)
);

bind sram_128x64 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .gated_clock (gated_clock)
);

bind sram_256x32 macro_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .gated_clock (gated_clock)
);
