// Start and done handshake of the transform unit, bound into the RTL for the own check.
module fft_handshake_check (
    input logic       clk_d2,
    input logic       reset,
    input logic       start,
    input logic       done,
    input logic       capture_read,
    input logic       split_write,
    input logic [1:0] power_valid
);

    localparam int LATENCY = 2574;  // clk_d2 cycles from start to done

    // TRANSFORM IN FLIGHT
    logic in_flight = 1'b0;
    int   elapsed = 0;

    always_ff @(posedge clk_d2) begin
        if (reset !== 1'b0) begin
            in_flight <= 1'b0;
        end else if (start) begin
            in_flight <= 1'b1;
            elapsed <= 1;
        end else if (in_flight) begin
            elapsed <= elapsed + 1;
            if (done) begin
                in_flight <= 1'b0;
            end
        end
    end

    // HANDSHAKE
    start_when_idle: assert property (@(posedge clk_d2) disable iff (reset !== 1'b0)
        start |-> !in_flight)
        else $error("fft start while a transform runs, %0d cycles after its start", elapsed);

    done_on_time: assert property (@(posedge clk_d2) disable iff (reset !== 1'b0)
        done |-> in_flight && elapsed == LATENCY)
        else $error("fft done %0d cycles after start (in flight %0b), expected once at %0d", elapsed, in_flight, LATENCY);

    done_not_late: assert property (@(posedge clk_d2) disable iff (reset !== 1'b0)
        in_flight && elapsed == LATENCY |-> done)
        else $error("fft done missing %0d cycles after start", LATENCY);

    quiet_after_done: assert property (@(posedge clk_d2) disable iff (reset !== 1'b0)
        (!in_flight || done) |-> !capture_read && !split_write && power_valid == 2'b00)
        else $error("fft buffer access or power outside a transform");


endmodule

// The flat netlists have no fft module, so the check runs in RTL simulation only.
bind fft fft_handshake_check u_handshake_check (
    .clk_d2       (clk_d2),
    .reset        (reset),
    .start        (start),
    .done         (done),
    .capture_read (capture_read),
    .split_write  (split_write),
    .power_valid  (power_valid)
);
