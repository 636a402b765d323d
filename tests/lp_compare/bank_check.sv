// Each previous-map bank enabled at exactly the clk_adc edges of a clk_d2 cycle in which some lane reads it.
module map_bank_check #(
    parameter int LANES = 1
) (
    input logic       clk_adc,
    input logic       clk_d2,
    input logic       reset,
    input logic       valid_1,
    input logic [8:0] bin_1,
    input logic       current_is_b,
    input logic [3:0] enable         // u_map0 to u_map3
);

    timeunit 1ps;
    timeprecision 1ps;

    // LANE READS
    // Lane l reads the bank of the parity of bin_1 | l, a clk_d2 cycle after stage 1, in both slots.
    logic [1:0] lane_reads_1;
    logic [1:0] lane_reads;

    always_comb begin
        lane_reads_1 = 2'b00;
        for (int lane = 0; lane < LANES; lane++) begin
            if (valid_1 === 1'b1) begin
                lane_reads_1[(bin_1[0] | lane[0]) ? 1 : 0] = 1'b1;
            end
        end
        if (valid_1 !== 1'b1 && valid_1 !== 1'b0) begin
            lane_reads_1 = 2'bxx;
        end
    end

    always @(posedge clk_d2) begin
        lane_reads <= (reset === 1'b1) ? 2'b00 : lane_reads_1;
    end

    // EDGES
    // Read in the edge's own event, before the registers of that edge update, as the macro takes ce_in.
    longint checked = 0;
    longint violations = 0;

    always @(posedge clk_adc) begin
        if (lane_reads !== 2'bxx && current_is_b !== 1'bx) begin
            for (int index = 0; index < 4; index++) begin
                if ((index / 2) != int'(current_is_b)) begin
                    checked++;
                    if (enable[index] !== lane_reads[index % 2]) begin
                        violations++;
                        if (violations <= 5) begin
                            $error("LPGATE_FAIL %m: previous-map bank u_map%0d enable %b at the clock edge of %0t ps, %s",
                                   index, enable[index], $time,
                                   lane_reads[index % 2] ? "a lane reads it" : "no lane reads it");
                        end
                    end
                end
            end
        end
    end

    final begin
        $display("LPBANK %m %0d %0d %0d", LANES, checked, violations);
    end

endmodule

bind hopak_mmt map_bank_check #(.LANES(LANES)) u_bank_check (
    .clk_adc      (u_power_map.clk_adc),
    .clk_d2       (u_pair_search.clk_d2),
    .reset        (u_pair_search.reset),
    .valid_1      (u_pair_search.valid_1),
    .bin_1        (u_pair_search.bin_1),
    .current_is_b (u_power_map.current_is_b),
    .enable       ({u_power_map.u_map3.enable, u_power_map.u_map2.enable, u_power_map.u_map1.enable,
                    u_power_map.u_map0.enable})
);
