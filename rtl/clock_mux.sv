// Clock multiplexer at a clock root that selects the scan clock in shift mode.
module clock_mux (
    input  logic clock,
    input  logic scan_clock,
    input  logic select,
    output logic clock_out
);

    logic select_n;

    assign select_n = ~select;

    // The kit has no clock mux cell. AO22x2 gives positive-unate arcs of nearly equal delay
    // from both clock pins, and its select is static in every mode, so it cannot glitch.
    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clock),
        .A2 (select_n),
        .B1 (scan_clock),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
