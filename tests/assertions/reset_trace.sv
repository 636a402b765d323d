// Converter-side reset sequence around each release of the reset synchronizer, bound into the RTL.
module reset_trace (
    input logic         clk_adc_root,
    input logic         clk_d2,
    input logic         clk_d4,
    input logic         adc_release_n,
    input logic         reset_hold,
    input logic         adc_reset,
    input logic         d2_reset,
    input logic         d4_reset,
    input logic         sums_toggle,
    input logic [2:0]   sums_order,
    input logic [2:0]   solver_state,
    input logic         toggle_taken,
    input logic         pending,
    input logic [2:0]   order,
    input logic         coef_load,
    input logic [127:0] coef_gain,
    input logic [127:0] coef_skew
);

    timeunit 1ps;
    timeprecision 1ps;

    localparam int BEFORE = 2;                 // clk_adc edges printed before the release edge R
    localparam int AFTER = 12;                 // and after it
    localparam logic [2:0] IDLE = 3'd0;        // solver state encoding

    // SAMPLED VALUES
    // What every register and the assertion's property see at a clk_adc edge. The divided clocks rise a few deltas
    // after clk_adc in the same time step, so these are also their sampled values.
    clocking adc_edge @(posedge clk_adc_root);
        input adc_release_n, reset_hold, adc_reset, d2_reset, d4_reset, sums_toggle, sums_order, solver_state,
            toggle_taken, pending, order, coef_load, coef_gain, coef_skew;
    endclocking

    time        adc_rise = -1;
    time        d2_rise = -1;
    time        d4_rise = -1;
    longint     releases = 0;
    int         after_release = -1;            // edges since R while the table is printed
    logic       waiting_take = 1'b0;
    longint     busy_with_order7 = 0;          // clk_d4 edges out of IDLE with order 7 before the next take
    logic       release_before;
    logic       antecedent;
    logic       consequent;
    logic [2:0] order_before;
    logic [2:0] state_before;
    logic [2:0] sums_order_before;
    string      sampled;
    string      history [$];

    function automatic string text(logic value);
        return $sformatf("%b", value);
    endfunction

    always @(posedge clk_d2) begin
        d2_rise = $time;
    end

    always @(posedge clk_d4) begin
        d4_rise = $time;
    end

    always @(adc_edge) begin
        adc_rise = $time;
        release_before = adc_edge.adc_release_n;
        order_before = adc_edge.order;
        state_before = adc_edge.solver_state;
        sums_order_before = adc_edge.sums_order;
        antecedent = adc_edge.solver_state == IDLE && adc_edge.pending === 1'b1;
        consequent = adc_edge.sums_order != 3'd0;
        sampled = $sformatf("%9s %10s %9s %8s %8s %10s %5s %11s %12s %5s %7s %9s %12s %10s",
            text(adc_edge.adc_release_n), text(adc_edge.reset_hold), text(adc_edge.adc_reset),
            text(adc_edge.d2_reset), text(adc_edge.d4_reset), $sformatf("%0d", adc_edge.sums_order),
            adc_edge.solver_state == IDLE ? "IDLE" : $sformatf("%0d", adc_edge.solver_state),
            text(adc_edge.sums_toggle), text(adc_edge.toggle_taken), $sformatf("%0d", adc_edge.order),
            text(adc_edge.pending), text(adc_edge.coef_load), text(|{adc_edge.coef_gain, adc_edge.coef_skew}),
            text(antecedent));
    end

    // EDGE TABLE
    // A row is made once the edge has settled. The d2 and d4 columns mark a divided clock rising at this clk_adc edge.
    // Left of the bar are the sampled values, right of it d4_reset and order after the edge and the consequent term.
    always @(negedge clk_adc_root) begin
        string row;
        if (adc_rise >= 0) begin
            if (release_before === 1'b0 && adc_release_n === 1'b1) begin
                releases++;
                after_release = 0;
                waiting_take = 1'b0;
                $display("RESET_TRACE release %0d at %0.3f ns", releases, adc_rise / 1000.0);
                $display("RESET_TRACE edge  time_ns    d2 d4 | release_n reset_hold adc_reset d2_reset d4_reset",
                         " sums_order state sums_toggle toggle_taken order pending coef_load coef_nonzero",
                         " antecedent | d4_reset order consequent");
                foreach (history[index]) begin
                    $display("RESET_TRACE R-%0d  %s", history.size() - index, history[index]);
                end
            end
            row = $sformatf("%10.3f  %s  %s | %s | %8s %5s %10s", adc_rise / 1000.0, d2_rise == adc_rise ? "^" : ".",
                            d4_rise == adc_rise ? "^" : ".", sampled, text(d4_reset), $sformatf("%0d", order),
                            text(consequent));
            if (after_release >= 0) begin
                $display("RESET_TRACE R+%-2d %s", after_release, row);
                after_release++;
                if (after_release > AFTER) begin
                    after_release = -1;
                    waiting_take = 1'b1;
                    busy_with_order7 = 0;
                end
            end
            history.push_back(row);
            if (history.size() > BEFORE) begin
                void'(history.pop_front());
            end
        end
    end

    // NEXT TAKE
    // order has no reset, so the first take after the table is where it is written again.
    always @(negedge clk_adc_root) begin
        if (waiting_take && d4_rise == adc_rise) begin
            if (antecedent) begin
                $display("RESET_TRACE take at %0.3f ns: sums_order %0d, order %0d before and %0d after, %0d clk_d4 edges",
                         adc_rise / 1000.0, sums_order_before, order_before, order, busy_with_order7,
                         " out of IDLE with order 7 before it");
                waiting_take = 1'b0;
            end else if (order_before == 3'd7 && state_before != IDLE) begin
                busy_with_order7++;
            end
        end
    end

    final begin
        $display("RESET_TRACE_END releases %0d", releases);
    end

endmodule

// BINDS
bind hopak_mmt reset_trace u_reset_trace (
    .clk_adc_root  (clk_adc_root),
    .clk_d2        (clk_d2),
    .clk_d4        (clk_d4),
    .adc_release_n (u_clock_reset.adc_release_n),
    .reset_hold    (u_clock_reset.reset_hold),
    .adc_reset     (adc_reset),
    .d2_reset      (d2_reset),
    .d4_reset      (d4_reset),
    .sums_toggle   (sums_toggle),
    .sums_order    (sums_order),
    .solver_state  (u_solver.state),
    .toggle_taken  (u_solver.toggle_taken),
    .pending       (u_solver.pending),
    .order         (u_solver.order),
    .coef_load     (coef_load),
    .coef_gain     (coef_gain),
    .coef_skew     (coef_skew)
);
