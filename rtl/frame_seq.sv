// Frame sequencer: buffer ownership, unit starts, and the core side of the register crossings.
module frame_seq (
    input  logic         clk_d2,
    input  logic         reset,

    // Configuration crossing
    input  logic         config_request,
    input  logic [62:0]  config_bus,
    output logic         config_acknowledge,

    // Twiddle crossing
    input  logic         twiddle_request,
    input  logic [7:0]   twiddle_bus_address,
    input  logic [31:0]  twiddle_bus_data,
    output logic         twiddle_acknowledge,
    output logic         twiddle_accepted,

    // Status crossing
    output logic         status_request,
    output logic [355:0] status_bus,
    input  logic         status_acknowledge,
    output logic         idle,

    // Capture
    output logic         capture_start,
    output logic         capture_buffer,
    input  logic         capture_busy,

    // Transform
    output logic         fft_start,
    output logic         fft_buffer,
    output logic [3:0]   fft_shift,
    input  logic         fft_done,
    output logic         twiddle_write,
    output logic [7:0]   twiddle_address,
    output logic [31:0]  twiddle_data,

    // Power map
    output logic         map_clear,
    output logic [3:0]   map_average,
    output logic         map_swap,
    input  logic         map_busy,

    // Pair search
    output logic         search_start,
    output logic         search_buffer,
    output logic [8:0]   band_low,
    output logic [8:0]   band_high,
    output logic [15:0]  ratio,
    input  logic         search_done,

    // Solver
    output logic [3:0]   forget,
    output logic [15:0]  fraction,
    input  logic         frame_toggle,
    input  logic [6:0]   frozen,
    input  logic [6:0]   empty,
    input  logic [69:0]  counts,
    input  logic [127:0] gain,
    input  logic [127:0] skew
);

    // Configuration
    logic         config_take;
    logic [62:0]  staged;
    logic         config_pending;
    logic         config_apply;
    logic         enable;
    logic [3:0]   staged_average;

    // Frame configuration, taken at the transform start
    logic [8:0]   frame_low;
    logic [8:0]   frame_high;
    logic [15:0]  frame_ratio;
    logic [3:0]   frame_forget;
    logic [15:0]  frame_fraction;

    // Buffer roles
    logic         capture_active;
    logic         captured_valid;
    logic         captured_buffer;
    logic         transform_active;
    logic [1:0]   drain_count;
    logic         transformed_valid;
    logic         transformed_buffer;
    logic         search_active;
    logic [1:0]   buffer_busy;
    logic         capture_launch;
    logic         capture_finish;
    logic         transform_launch;
    logic         transform_finish;
    logic         search_launch;

    // Maps
    logic         map_valid;
    logic         swap_pending;
    logic [7:0]   period_count;
    logic [7:0]   period_last;
    logic         period_complete;
    logic         swap_launch;

    // Solver and status
    logic         toggle_seen;
    logic         toggle_change;
    logic [1:0]   solves_outstanding;
    logic [15:0]  frame_count;
    logic         status_pending;
    logic         status_acknowledged;
    logic         status_load;

    // Twiddle
    logic         twiddle_take;

    // CONFIGURATION CROSSING
    // A request left high across a reset of this side belongs to a transfer that the bus side
    // withdraws, so it is not taken.
    handshake_receive #(
        .WAIT_FOR_LOW (1'b1)
    ) u_config_receive (
        .clk         (clk_d2),
        .reset       (reset),
        .allow       (1'b1),
        .request     (config_request),
        .take        (config_take),
        .acknowledge (config_acknowledge)
    );

    always_ff @(posedge clk_d2) begin
        if (config_take) begin
            staged <= config_bus;
        end
    end

    // STAGING AND APPLICATION
    // The staged copy is applied in the first cycle without a transform, and a transform
    // starts only with nothing pending, so the staged fields are the applied ones at a start.
    assign config_apply = config_pending && !transform_active;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            config_pending <= 1'b0;
            enable         <= 1'b0;
        end else begin
            if (config_take) begin
                config_pending <= 1'b1;
            end else if (config_apply) begin
                config_pending <= 1'b0;
            end
            if (config_apply) begin
                enable <= staged[0];
            end
        end
    end

    assign staged_average = staged[38:35] > 4'd8 ? 4'd8 : staged[38:35];

    // BUFFER ROLES
    // Each role holds at most one buffer. A buffer is free when no role holds it.
    for (genvar b = 0; b < 2; b++) begin : g_busy
        assign buffer_busy[b] = (capture_active && capture_buffer == 1'(b))
                             || (captured_valid && captured_buffer == 1'(b))
                             || (transform_active && fft_buffer == 1'(b))
                             || (transformed_valid && transformed_buffer == 1'(b))
                             || (search_active && search_buffer == 1'(b));
    end

    // capture_busy is stale in the start cycle, since capture raises it at the end of that cycle.
    assign capture_finish = capture_active && !capture_start && !capture_busy;
    assign capture_launch = enable && !capture_active && !captured_valid && buffer_busy != 2'b11;

    // A frame waiting for its pair search keeps its configuration in the frame registers, so
    // the next transform waits for that search to start. Throughput never hits this wait. A
    // pending swap always has its frame waiting here, so the next powers go to the new map.
    assign transform_launch = captured_valid && !transform_active && !config_pending && !transformed_valid;

    // The power map raises busy a cycle after a power arrives, so it is read two cycles after done.
    assign transform_finish = transform_active && drain_count == 2'd1 && !map_busy;

    assign search_launch = transformed_valid && !search_active && !swap_pending;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            capture_start     <= 1'b0;
            capture_active    <= 1'b0;
            captured_valid    <= 1'b0;
            transform_active  <= 1'b0;
            drain_count       <= 2'd0;
            fft_start         <= 1'b0;
            transformed_valid <= 1'b0;
            search_active     <= 1'b0;
            search_start      <= 1'b0;
        end else begin
            capture_start <= capture_launch;
            fft_start     <= transform_launch;
            search_start  <= search_launch;

            // Capture
            if (capture_launch) begin
                capture_active <= 1'b1;
            end else if (capture_finish) begin
                capture_active <= 1'b0;
            end

            if (capture_finish) begin
                captured_valid <= 1'b1;
            end else if (transform_launch) begin
                captured_valid <= 1'b0;
            end

            // Transform
            if (transform_launch) begin
                transform_active <= 1'b1;
            end else if (transform_finish) begin
                transform_active <= 1'b0;
            end

            if (fft_done) begin
                drain_count <= 2'd2;
            end else if (drain_count == 2'd2 || transform_finish) begin
                drain_count <= drain_count - 2'd1;
            end

            if (transform_finish && (map_valid || period_complete)) begin
                transformed_valid <= 1'b1;
            end else if (search_launch) begin
                transformed_valid <= 1'b0;
            end

            // Pair search
            if (search_launch) begin
                search_active <= 1'b1;
            end else if (search_done) begin
                search_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_d2) begin
        if (capture_launch) begin
            capture_buffer <= buffer_busy[0];
        end
        if (capture_finish) begin
            captured_buffer <= capture_buffer;
        end
        if (transform_finish) begin
            transformed_buffer <= fft_buffer;
        end
    end

    // UNIT SETTINGS
    // Each frame keeps the configuration that was applied at its transform start, for every
    // stage down to the solver.
    always_ff @(posedge clk_d2) begin
        if (transform_launch) begin
            fft_buffer     <= captured_buffer;
            fft_shift      <= staged[46:43];
            map_average    <= staged_average;
            map_clear      <= period_count == 8'd0;
            frame_low      <= staged[9:1];
            frame_high     <= staged[18:10];
            frame_ratio    <= staged[34:19];
            frame_forget   <= staged[42:39];
            frame_fraction <= staged[62:47];
        end
        if (search_launch) begin
            search_buffer <= transformed_buffer;
            band_low      <= frame_low;
            band_high     <= frame_high;
            ratio         <= frame_ratio;
            forget        <= frame_forget;
            fraction      <= frame_fraction;
        end
    end

    // MAPS
    // A period is 2^AVERAGE frames, counted with the AVERAGE of each frame. The frame that
    // completes a period is searched after the swap, so the first map serves its own frame.
    assign period_last = 8'((9'd1 << map_average) - 9'd1);
    assign period_complete = period_count >= period_last;
    assign swap_launch = swap_pending && !search_active;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            map_valid    <= 1'b0;
            swap_pending <= 1'b0;
            period_count <= 8'd0;
            map_swap     <= 1'b0;
        end else begin
            map_swap <= swap_launch;
            if (idle) begin
                map_valid    <= 1'b0;
                period_count <= 8'd0;
            end else if (swap_launch) begin
                map_valid <= 1'b1;
            end
            if (transform_finish) begin
                if (period_complete) begin
                    period_count <= 8'd0;
                    swap_pending <= 1'b1;
                end else begin
                    period_count <= period_count + 8'd1;
                end
            end else if (swap_launch) begin
                swap_pending <= 1'b0;
            end
        end
    end

    // SOLVER
    // Every pair search leads to exactly one solver update, so the count of outstanding
    // solves does not depend on the order of the search done and the update.
    assign toggle_change = frame_toggle != toggle_seen;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            toggle_seen        <= 1'b0;
            solves_outstanding <= 2'd0;
            frame_count        <= 16'd0;
        end else begin
            toggle_seen <= frame_toggle;
            if (search_launch && !toggle_change) begin
                solves_outstanding <= solves_outstanding + 2'd1;
            end else if (toggle_change && !search_launch) begin
                solves_outstanding <= solves_outstanding - 2'd1;
            end
            if (toggle_change) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    // STATUS CROSSING
    // The bus loads from the solver registers, which hold until the next update. It is not
    // loaded in an update cycle, where the frame count is one behind the solver outputs.
    sync2 u_sync_status_acknowledge (
        .clk          (clk_d2),
        .data         (status_acknowledge),
        .synchronized (status_acknowledged)
    );

    assign status_load = status_pending && !status_request && !status_acknowledged && !toggle_change;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            status_pending <= 1'b0;
            status_request <= 1'b0;
        end else begin
            if (toggle_change) begin
                status_pending <= 1'b1;
            end else if (status_load) begin
                status_pending <= 1'b0;
            end
            if (status_load) begin
                status_request <= 1'b1;
            end else if (status_acknowledged) begin
                status_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_d2) begin
        if (status_load) begin
            status_bus <= {skew, gain, counts, empty, frozen, frame_count};
        end
    end

    // IDLE
    always_ff @(posedge clk_d2) begin
        if (reset) begin
            idle <= 1'b1;
        end else begin
            idle <= !enable && !capture_active && !captured_valid
                 && !transform_active && !transformed_valid && !search_active
                 && !swap_pending && solves_outstanding == 2'd0;
        end
    end

    // TWIDDLE CROSSING
    // The answer is held beside the acknowledge until the next take.
    handshake_receive #(
        .WAIT_FOR_LOW (1'b1)
    ) u_twiddle_receive (
        .clk         (clk_d2),
        .reset       (reset),
        .allow       (1'b1),
        .request     (twiddle_request),
        .take        (twiddle_take),
        .acknowledge (twiddle_acknowledge)
    );

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            twiddle_write    <= 1'b0;
            twiddle_accepted <= 1'b0;
        end else begin
            twiddle_write <= twiddle_take && idle;
            if (twiddle_take) begin
                twiddle_accepted <= idle;
            end
        end
    end

    always_ff @(posedge clk_d2) begin
        if (twiddle_take) begin
            twiddle_address <= twiddle_bus_address;
            twiddle_data    <= twiddle_bus_data;
        end
    end

    // CHECKS
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) !(transform_active && search_active && fft_buffer == search_buffer));
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) !(capture_active && transform_active && capture_buffer == fft_buffer));
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) fft_done |-> transform_active);
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) search_done |-> search_active);
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) swap_pending |-> transformed_valid);

endmodule
