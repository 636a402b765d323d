// Receiving side of a four-phase request and acknowledge crossing.
module handshake_receive #(
    parameter bit WAIT_FOR_LOW = 1'b0
) (
    input  logic clk,
    input  logic reset,
    input  logic allow,
    input  logic request,
    output logic take,
    output logic acknowledge
);

    logic requested;
    logic armed;

    sync2 u_sync_request (
        .clk          (clk),
        .data         (request),
        .synchronized (requested)
    );

    // With WAIT_FOR_LOW, a request that is already high when this side leaves reset is not
    // taken. The sender withdraws such a request when it sees this side in reset.
    if (WAIT_FOR_LOW) begin : g_armed
        always_ff @(posedge clk) begin
            if (reset) begin
                armed <= 1'b0;
            end else if (!requested) begin
                armed <= 1'b1;
            end
        end
    end else begin : g_always
        assign armed = 1'b1;
    end

    // The sender holds its bus from the request until the acknowledge returns.
    assign take = requested && !acknowledge && armed && allow;

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else if (take) begin
            acknowledge <= 1'b1;
        end else if (!requested) begin
            acknowledge <= 1'b0;
        end
    end

endmodule
