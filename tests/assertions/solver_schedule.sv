// Arrival of each order's sums and the solver's cycles for it, bound into the RTL of the two-lane copy.
module solver_schedule (
    input logic       clk_adc_root,
    input logic       clk_d4,
    input logic       d4_reset,
    input logic       sums_toggle,
    input logic [2:0] sums_order,
    input logic [2:0] solver_state,
    input logic [5:0] step,
    input logic       pending,
    input logic [2:0] order,
    input logic [2:0] ring_slot,
    input logic [2:0] ring_order
);

    timeunit 1ps;
    timeprecision 1ps;

    // Solver state encoding
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ALIGN = 3'd1;
    localparam logic [2:0] SOLVE = 3'd2;
    localparam logic [2:0] WRITE = 3'd3;
    localparam logic [2:0] HOLD = 3'd4;
    localparam logic [2:0] TRANSFORM = 3'd5;
    localparam logic [2:0] LOAD = 3'd6;
    localparam logic [5:0] LAST_READ_STEP = 6'd5;
    localparam int RELEASE_STEP = 112;

    clocking adc_edge @(posedge clk_adc_root);
        input d4_reset, sums_toggle, sums_order, solver_state, step, pending, order, ring_slot, ring_order;
    endclocking

    time    adc_rise = -1;
    time    d4_rise = -1;
    longint edge_count = 0;                    // clk_adc edges
    logic   toggle_before = 1'b0;
    logic   started = 1'b0;

    // Per order, in clk_adc edges
    longint arrival [8];
    longint take_edge = -1;
    longint read_edge = -1;
    int     taken_order = 0;
    int     busy = 0;                          // clk_d4 cycles from the take cycle on
    int     align_wait = 0;
    int     write_wait = 0;
    int     crossing = 0;                      // clk_adc cycles from the toggle to the take
    longint order1_arrival = -1;
    longint previous_load = -1;
    longint hold_entry = -1;
    longint transform_start = -1;
    logic   in_order = 1'b0;

    // Worst figures
    int     busy_worst = 0;
    int     busy_worst_order = 0;
    int     crossing_worst = 0;
    int     read_worst = 0;
    int     align_worst = 0;
    longint gap_shortest = 0;
    longint gap_longest = 0;
    int     orders = 0;
    int     frames = 0;
    int     frame_span_worst = 0;
    int     release_margin_worst = 1000;
    int     load_interval_shortest = 0;
    int     load_interval_worst = 0;

    always @(posedge clk_d4) begin
        d4_rise = $time;
    end

    always @(adc_edge) begin
        adc_rise = $time;
        edge_count++;
    end

    // Order finished: its figures are printed once the solver is idle again or holds for the inverse DFT.
    task automatic close_order();
        int read_cycles;
        read_cycles = int'((read_edge - take_edge) / 4);
        $display("SCHEDULE order %0d arrived d2 %0d, taken d4 %0d (crossing %0d clk_adc), align %0d, write %0d,",
                 taken_order, arrival[taken_order] / 2, take_edge / 4, crossing, align_wait, write_wait,
                 " sums read by +%0d, busy %0d clk_d4", read_cycles, busy);
        in_order = 1'b0;
        orders++;
        if (busy > busy_worst) begin
            busy_worst = busy;
            busy_worst_order = taken_order;
        end
        if (read_cycles > read_worst) begin
            read_worst = read_cycles;
        end
        if (align_wait > align_worst) begin
            align_worst = align_wait;
        end
    endtask

    always @(negedge clk_adc_root) begin
        longint gap;
        int     interval;
        if (adc_rise >= 0 && adc_edge.d4_reset === 1'b0) begin
            if (!started) begin
                started = 1'b1;
                toggle_before = adc_edge.sums_toggle;
            end

            // ARRIVALS
            // The toggle sampled at this edge changed at the previous one, a clk_d2 edge.
            if (adc_edge.sums_toggle !== toggle_before) begin
                arrival[adc_edge.sums_order] = edge_count - 1;
                if (adc_edge.sums_order == 3'd1) begin
                    order1_arrival = edge_count - 1;
                end else if (arrival[adc_edge.sums_order - 1] > 0) begin
                    gap = edge_count - 1 - arrival[adc_edge.sums_order - 1];
                    if (gap_shortest == 0 || gap < gap_shortest) begin
                        gap_shortest = gap;
                    end
                    if (gap > gap_longest) begin
                        gap_longest = gap;
                    end
                end
                toggle_before = adc_edge.sums_toggle;
            end

            // SOLVER, AT CLK_D4 EDGES
            if (d4_rise == adc_rise) begin
                if (in_order) begin
                    if (adc_edge.solver_state inside {ALIGN, SOLVE, WRITE}) begin
                        busy++;
                        if (adc_edge.solver_state == ALIGN
                            && !(adc_edge.ring_order == adc_edge.order && adc_edge.ring_slot == 3'd0)) begin
                            align_wait++;
                        end
                        if (adc_edge.solver_state == WRITE) begin
                            write_wait++;
                        end
                        if (adc_edge.solver_state == SOLVE && adc_edge.step == LAST_READ_STEP) begin
                            read_edge = edge_count;
                        end
                    end else begin
                        close_order();
                    end
                end

                if (adc_edge.solver_state == IDLE && adc_edge.pending === 1'b1) begin
                    take_edge = edge_count;
                    read_edge = edge_count;
                    taken_order = adc_edge.sums_order;
                    crossing = int'(edge_count - arrival[adc_edge.sums_order]);
                    if (crossing > crossing_worst) begin
                        crossing_worst = crossing;
                    end
                    busy = 1;
                    align_wait = 0;
                    write_wait = 0;
                    in_order = 1'b1;
                end

                if (adc_edge.solver_state == HOLD && hold_entry < 0) begin
                    hold_entry = edge_count - 4;
                    if (RELEASE_STEP - int'((hold_entry - take_edge) / 4) < release_margin_worst) begin
                        release_margin_worst = RELEASE_STEP - int'((hold_entry - take_edge) / 4);
                    end
                end
                if (adc_edge.solver_state == TRANSFORM && transform_start < 0) begin
                    transform_start = edge_count - 4;
                end
                if (adc_edge.solver_state == LOAD) begin
                    if (order1_arrival >= 0) begin
                        frames++;
                        if (int'((edge_count - order1_arrival) / 4) > frame_span_worst) begin
                            frame_span_worst = int'((edge_count - order1_arrival) / 4);
                        end
                        $display("SCHEDULE frame: order 1 arrived d2 %0d, order 7 taken d4 %0d, hold from d4 %0d,",
                                 order1_arrival / 2, take_edge / 4, hold_entry / 4,
                                 " inverse DFT from d4 %0d, output step d4 %0d, %0d clk_d4 after order 1 arrived",
                                 transform_start / 4, edge_count / 4, (edge_count - order1_arrival) / 4);
                    end
                    if (previous_load >= 0) begin
                        interval = int'((edge_count - previous_load) / 4);
                        if (load_interval_shortest == 0 || interval < load_interval_shortest) begin
                            load_interval_shortest = interval;
                        end
                        if (interval > load_interval_worst) begin
                            load_interval_worst = interval;
                        end
                    end
                    previous_load = edge_count;
                    hold_entry = -1;
                    transform_start = -1;
                    order1_arrival = -1;
                end
            end
        end
    end

    final begin
        $display("SCHEDULE_END orders %0d, frames %0d, arrivals %0d to %0d clk_d2 apart within a pass",
                 orders, frames, gap_shortest / 2, gap_longest / 2);
        $display("SCHEDULE_END worst busy %0d clk_d4 (order %0d), align wait %0d,", busy_worst, busy_worst_order,
                 align_worst, " sums read within %0d clk_d4 of the take, crossing %0d clk_adc cycles", read_worst,
                 crossing_worst);
        $display("SCHEDULE_END worst frame span %0d clk_d4 from order 1's arrival to the output step,",
                 frame_span_worst, " output steps %0d to %0d clk_d4 apart, order 7 in HOLD at least %0d clk_d4 early",
                 load_interval_shortest, load_interval_worst, release_margin_worst);
    end

endmodule

// BINDS
bind hopak_mmt solver_schedule u_solver_schedule (
    .clk_adc_root (clk_adc_root),
    .clk_d4       (clk_d4),
    .d4_reset     (d4_reset),
    .sums_toggle  (sums_toggle),
    .sums_order   (sums_order),
    .solver_state (u_solver.state),
    .step         (u_solver.step),
    .pending      (u_solver.pending),
    .order        (u_solver.order),
    .ring_slot    (u_solver.ring_slot),
    .ring_order   (u_solver.ring_order)
);
