// Quarter-rate solver of the per-order normal equations, with the inverse DFT to eight gains and skews.
module solver (
    input  logic         clk_d4,
    input  logic         reset,
    input  logic         sums_toggle,
    input  logic [2:0]   sums_order,
    input  logic [9:0]   sums_count,
    input  logic [33:0]  sums_a0,
    input  logic [33:0]  sums_a1,
    input  logic [33:0]  sums_a2,
    input  logic [34:0]  sums_b0_re,
    input  logic [34:0]  sums_b0_im,
    input  logic [34:0]  sums_b1_re,
    input  logic [34:0]  sums_b1_im,
    input  logic [3:0]   forget,
    input  logic [15:0]  fraction,
    output logic [127:0] gain,
    output logic [127:0] skew,
    output logic         update,
    output logic         frame_toggle,
    output logic [6:0]   frozen,
    output logic [6:0]   empty,
    output logic [69:0]  counts
);

    localparam int RING_LENGTH = 49;           // seven sums of seven orders
    localparam logic [5:0] STEP_LAST_WORD = 6'd6;
    localparam logic [5:0] STEP_FREEZE = 6'd9;
    localparam logic [5:0] STEP_DIVISOR = 6'd11;
    localparam logic [5:0] STEP_LAST = 6'd53;
    localparam logic [5:0] STEP_SKEW_SCALE = 6'd14;  // last cycle of each output in the inverse DFT
    localparam logic [7:0] RELEASE_STEP = 8'd112;     // inverse DFT start after order 7 is taken

    typedef enum logic [2:0] {
        IDLE,
        ALIGN,
        SOLVE,
        WRITE,
        HOLD,
        TRANSFORM,
        LOAD
    } state_t;

    typedef enum logic [2:0] {
        A_A0,
        A_A1,
        A_A2,
        A_FRACTION,
        A_COSINE,
        A_SKEW_SCALE
    } a_select_t;

    typedef enum logic [3:0] {
        B_A1,
        B_A2,
        B_B0_RE,
        B_B0_IM,
        B_B1_RE,
        B_B1_IM,
        B_ACCUMULATOR_LOW,
        B_DIVISOR_HIGH,
        B_SOLUTION,
        B_ACCUMULATOR_SCALED
    } b_select_t;

    typedef enum logic [1:0] {
        ACCUMULATE_HOLD,
        ACCUMULATE_LOAD,
        ACCUMULATE_ADD,
        ACCUMULATE_SHIFT_ADD
    } accumulate_t;

    function automatic logic [15:0] saturate_16(input logic signed [33:0] value);
        if (value > 34'sd32767) begin
            return 16'h7fff;
        end
        if (value < -34'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    state_t state;
    logic [5:0] step;
    logic [2:0] output_index;
    logic       toggle_taken;
    logic [7:0] release_count;                 // clk_d4 cycles since order 7 was taken
    logic [2:0] order;                         // order being solved, 0 for order 1
    logic [3:0] forget_shift;
    logic [15:0] fraction_taken;

    // STORED SUMS AND SOLUTIONS
    // Both stores recirculate on every clk_d4 edge and carry no reset, which saves a hold
    // multiplexer on each of their bits. The valid flags stand for the cleared state.
    logic [47:0] sum_ring [RING_LENGTH];
    logic [2:0]  ring_slot;                    // sum word and solution order at the heads
    logic [2:0]  ring_order;
    logic [6:0]  sum_valid;
    logic [7:0]  sum_valid_read;
    logic [71:0] solution_ring [7];            // g.re, g.im, t.re, t.im from bit 0
    logic [6:0]  solution_valid;
    logic [7:0]  solution_valid_read;
    logic [71:0] solution_new;

    logic        pending;
    logic [2:0]  taken_order;
    logic        aligned;
    logic        running;
    logic        updating;
    logic        writing;
    logic [2:0]  next_word;
    logic signed [34:0] sum_operand;
    logic signed [47:0] ring_head;
    logic signed [49:0] decayed;
    logic signed [49:0] updated;

    logic signed [47:0] ring_tail;
    logic [4:0]  shift_found;
    logic [4:0]  shift_amount;
    logic [4:0]  shift_now;
    logic signed [47:0] shifted;
    logic signed [24:0] shifted_limited;
    logic signed [24:0] normalized [7];        // A0n, A1n, A2n, B0n.re, B0n.im, B1n.re, B1n.im

    a_select_t   a_select;
    b_select_t   b_select;
    accumulate_t   accumulate_mode;
    logic        negate;
    logic signed [24:0] a_operand;
    logic signed [24:0] b_operand;
    logic signed [49:0] product;
    logic signed [49:0] accumulator_term;
    logic signed [49:0] accumulator;
    logic [47:0] divisor;

    logic        divide_load;
    logic        divide_step;
    logic        divide_done;
    logic signed [17:0] quotient;

    logic [71:0] solution_head;
    logic [2:0]  solution_number;
    logic [2:0]  angle;
    logic signed [17:0] part_re;
    logic signed [17:0] part_im;
    logic signed [18:0] transform_operand;
    logic        transform_negate;
    logic [15:0] accumulator_saturated;

    logic [127:0] gain_stage;
    logic [111:0] skew_stage;
    logic [6:0]   frozen_stage;
    logic [6:0]   empty_stage;
    logic [69:0]  counts_stage;

    // TAKE AND SEQUENCE
    assign pending = sums_toggle != toggle_taken;
    assign taken_order = sums_order - 3'd1;
    assign aligned = ring_order == order && ring_slot == 3'd0;
    assign running = state == SOLVE || (state == ALIGN && aligned);
    assign updating = running && step <= STEP_LAST_WORD;
    assign writing = state == WRITE && ring_slot == order;

    always_ff @(posedge clk_d4) begin
        if (reset) begin
            state <= IDLE;
            step <= 6'd0;
            output_index <= 3'd0;
            toggle_taken <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    step <= 6'd0;
                    output_index <= 3'd0;
                    if (pending) begin
                        toggle_taken <= sums_toggle;
                        if (sums_count != 10'd0) begin
                            state <= ALIGN;
                        end else if (sums_order == 3'd7) begin
                            state <= HOLD;
                        end
                    end
                end
                ALIGN: begin
                    if (aligned) begin
                        step <= 6'd1;
                        state <= SOLVE;
                    end
                end
                SOLVE: begin
                    step <= step + 6'd1;
                    if (step == STEP_FREEZE && !accumulator[49]) begin
                        state <= order == 3'd6 ? HOLD : IDLE;
                        step <= 6'd0;
                    end
                    if (step == STEP_LAST) begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    step <= 6'd0;
                    if (writing) begin
                        state <= order == 3'd6 ? HOLD : IDLE;
                    end
                end
                // The wait for an order's ring slot varies, so the inverse DFT starts a fixed
                // time after order 7 is taken and coef_load keeps the pair search's period.
                HOLD: begin
                    step <= 6'd0;
                    if (release_count == RELEASE_STEP) begin
                        state <= TRANSFORM;
                    end
                end
                TRANSFORM: begin
                    step <= step + 6'd1;
                    if (step == STEP_SKEW_SCALE) begin
                        step <= 6'd0;
                        output_index <= output_index + 3'd1;
                        if (output_index == 3'd7) begin
                            state <= LOAD;
                        end
                    end
                end
                default: begin                 // LOAD
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_d4) begin
        if (reset) begin
            release_count <= 8'd0;
        end else if (state == IDLE && pending && sums_order == 3'd7) begin
            release_count <= 8'd1;
        end else if (release_count != 8'd0 && release_count != RELEASE_STEP) begin
            release_count <= release_count + 8'd1;
        end
    end

    always_ff @(posedge clk_d4) begin
        if (state == IDLE && pending) begin
            order <= taken_order;
            // Each field is written under its own select, because a part-select write at a
            // computed offset is read wrongly where the RTL passes through Yosys to Verilator.
            for (int m = 0; m < 7; m++) begin
                if (taken_order == 3'(m)) begin
                    counts_stage[10*m +: 10] <= sums_count;
                end
            end
            empty_stage[taken_order] <= sums_count == 10'd0;
            frozen_stage[taken_order] <= sums_count == 10'd0;
            if (sums_order == 3'd1) begin
                forget_shift <= forget > 4'd12 ? 4'd12 : forget;
                fraction_taken <= fraction;
            end
        end
        if (state == SOLVE && step == STEP_FREEZE) begin
            frozen_stage[order] <= !accumulator[49];
        end
    end

    // SUM RING
    // Sums pass the head in order 1 to 7, words A0, A1, A2, B0.re, B0.im, B1.re, B1.im. An order
    // waits up to 48 cycles for its first word, so its sums are read within 57 cycles of the toggle.
    assign next_word = ring_slot == 3'd6 ? 3'd0 : ring_slot + 3'd1;
    assign sum_valid_read = {1'b0, sum_valid};
    assign ring_head = sum_valid_read[ring_order] ? sum_ring[0] : 48'sd0;

    always_ff @(posedge clk_d4) begin
        case (next_word)
            3'd0: sum_operand <= {1'b0, sums_a0};
            3'd1: sum_operand <= {1'b0, sums_a1};
            3'd2: sum_operand <= {1'b0, sums_a2};
            3'd3: sum_operand <= sums_b0_re;
            3'd4: sum_operand <= sums_b0_im;
            3'd5: sum_operand <= sums_b1_re;
            default: sum_operand <= sums_b1_im;
        endcase
    end

    // No 48-bit clamp is built. With 34-bit and 35-bit sums and at most 12 bits of forgetting,
    // a stored sum stays within 2^46 in magnitude (sum_range below).
    assign decayed = 50'(ring_head) - 50'(ring_head >>> forget_shift);
    assign updated = decayed + 50'(sum_operand);

    always_ff @(posedge clk_d4) begin
        for (int position = 0; position < RING_LENGTH - 1; position++) begin
            sum_ring[position] <= sum_ring[position + 1];
        end
        sum_ring[RING_LENGTH - 1] <= updating ? updated[47:0] : sum_ring[0];
    end

    always_ff @(posedge clk_d4) begin
        if (reset) begin
            ring_slot <= 3'd0;
            ring_order <= 3'd0;
            sum_valid <= 7'd0;
        end else begin
            ring_slot <= next_word;
            if (ring_slot == 3'd6) begin
                ring_order <= ring_order == 3'd6 ? 3'd0 : ring_order + 3'd1;
            end
            if (running && step == STEP_LAST_WORD) begin
                sum_valid[order] <= 1'b1;
            end
        end
    end

    // NORMALIZATION
    // Each new sum is at the ring tail for one cycle. A0 comes first and sets the shift
    // s = max(0, bitlength(A0) - 24) for all seven words. A0 is below 2^46, so s is at most 22.
    assign ring_tail = sum_ring[RING_LENGTH - 1];

    always_comb begin
        shift_found = 5'd0;
        for (int position = 24; position < 46; position++) begin
            if (ring_tail[position]) begin
                shift_found = 5'(position - 23);
            end
        end
    end

    assign shift_now = step == 6'd1 ? shift_found : shift_amount;
    assign shifted = ring_tail >>> shift_now;

    always_comb begin
        if (shifted > 48'sd16777215) begin
            shifted_limited = 25'sh0ffffff;
        end else if (shifted < -48'sd16777216) begin
            shifted_limited = -25'sh1000000;
        end else begin
            shifted_limited = shifted[24:0];
        end
    end

    always_ff @(posedge clk_d4) begin
        if (state == SOLVE && step == 6'd1) begin
            shift_amount <= shift_found;
        end
        if (state == SOLVE && step >= 6'd1 && step <= 6'd7) begin
            normalized[3'(step - 6'd1)] <= shifted_limited;
        end
    end

    // MULTIPLY-ACCUMULATE SCHEDULE
    // Steps 4 to 8 form thr - det, where P = A0n*A2n is split in 24-bit halves and
    // thr = (FRACTION << 8)*P.high + ((FRACTION << 8)*P.low >> 24). The order is frozen when the
    // result is not negative, which also covers A0 = 0 (then A1 = A2 = 0 and det = thr = 0).
    // Steps 9 to 11 form det as the divisor, and each numerator takes two steps before its division.
    always_comb begin
        a_select = A_A0;
        b_select = B_A2;
        accumulate_mode = ACCUMULATE_HOLD;
        negate = 1'b0;
        if (state == TRANSFORM) begin
            if (step == STEP_SKEW_SCALE) begin
                a_select = A_SKEW_SCALE;
                b_select = B_ACCUMULATOR_SCALED;
                accumulate_mode = ACCUMULATE_LOAD;
            end else begin
                a_select = A_COSINE;
                b_select = B_SOLUTION;
                accumulate_mode = step == 6'd0 || step == 6'd7 ? ACCUMULATE_LOAD : ACCUMULATE_ADD;
                negate = transform_negate;
            end
        end else if (state == SOLVE) begin
            case (step)
                6'd4: begin
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd5: begin
                    a_select = A_FRACTION;
                    b_select = B_ACCUMULATOR_LOW;
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd6: begin
                    a_select = A_FRACTION;
                    b_select = B_DIVISOR_HIGH;
                    accumulate_mode = ACCUMULATE_SHIFT_ADD;
                end
                6'd7: begin
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                6'd8: begin
                    a_select = A_A1;
                    b_select = B_A1;
                    accumulate_mode = ACCUMULATE_ADD;
                end
                6'd9: begin
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd10: begin
                    a_select = A_A1;
                    b_select = B_A1;
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                6'd11: begin
                    a_select = A_A2;
                    b_select = B_B0_RE;
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd12: begin
                    a_select = A_A1;
                    b_select = B_B1_RE;
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                6'd13: begin
                    a_select = A_A2;
                    b_select = B_B0_IM;
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd14: begin
                    a_select = A_A1;
                    b_select = B_B1_IM;
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                6'd23: begin
                    b_select = B_B1_IM;
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd24: begin
                    a_select = A_A1;
                    b_select = B_B0_IM;
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                6'd33: begin
                    a_select = A_A1;
                    b_select = B_B0_RE;
                    accumulate_mode = ACCUMULATE_LOAD;
                end
                6'd34: begin
                    b_select = B_B1_RE;
                    accumulate_mode = ACCUMULATE_ADD;
                    negate = 1'b1;
                end
                default: begin
                    accumulate_mode = ACCUMULATE_HOLD;
                end
            endcase
        end
    end

    // OPERANDS
    always_comb begin
        case (a_select)
            A_A0: a_operand = normalized[0];
            A_A1: a_operand = normalized[1];
            A_A2: a_operand = normalized[2];
            A_FRACTION: a_operand = {1'b0, fraction_taken, 8'h00};
            A_COSINE: a_operand = angle[0] ? 25'sd46341 : 25'sd65536;
            default: a_operand = 25'sd20861;  // 2^16 / pi
        endcase
    end

    always_comb begin
        case (b_select)
            B_A1: b_operand = normalized[1];
            B_A2: b_operand = normalized[2];
            B_B0_RE: b_operand = normalized[3];
            B_B0_IM: b_operand = normalized[4];
            B_B1_RE: b_operand = normalized[5];
            B_B1_IM: b_operand = normalized[6];
            B_ACCUMULATOR_LOW: b_operand = {1'b0, accumulator[23:0]};
            B_DIVISOR_HIGH: b_operand = {1'b0, divisor[47:24]};
            B_SOLUTION: b_operand = 25'(transform_operand);
            default: b_operand = accumulator[40:16];
        endcase
    end

    // MULTIPLIER AND ACCUMULATOR
    assign product = a_operand * b_operand;

    always_comb begin
        case (accumulate_mode)
            ACCUMULATE_ADD: accumulator_term = accumulator;
            ACCUMULATE_SHIFT_ADD: accumulator_term = accumulator >>> 24;
            default: accumulator_term = 50'sd0;
        endcase
    end

    always_ff @(posedge clk_d4) begin
        if (accumulate_mode != ACCUMULATE_HOLD) begin
            accumulator <= accumulator_term + (product ^ {50{negate}}) + 50'(negate);
        end
        if (state == SOLVE && (step == 6'd5 || step == STEP_DIVISOR)) begin
            divisor <= accumulator[47:0];
        end
    end

    // DIVISIONS
    // Loads at steps 13, 23, 33 and 43, nine steps each, results taken at the next load.
    assign divide_load = state == SOLVE && (step == 6'd13 || step == 6'd23 || step == 6'd33 || step == 6'd43);
    assign divide_step = state == SOLVE && step >= 6'd14 && step <= 6'd52 && !divide_load;
    assign divide_done = state == SOLVE
        && (step == 6'd23 || step == 6'd33 || step == 6'd43 || step == STEP_LAST);

    solver_divider u_divider (
        .clk       (clk_d4),
        .load      (divide_load),
        .step      (divide_step),
        .numerator (accumulator),
        .divisor   (divisor[45:0]),
        .quotient  (quotient)
    );

    always_ff @(posedge clk_d4) begin
        if (divide_done) begin
            solution_new <= {quotient, solution_new[71:18]};
        end
    end

    // SOLUTION RING
    always_ff @(posedge clk_d4) begin
        for (int position = 0; position < 6; position++) begin
            solution_ring[position] <= solution_ring[position + 1];
        end
        solution_ring[6] <= writing ? solution_new : solution_ring[0];
    end

    always_ff @(posedge clk_d4) begin
        if (reset) begin
            solution_valid <= 7'd0;
        end else begin
            if (writing) begin
                solution_valid[order] <= 1'b1;
            end
        end
    end

    // INVERSE DFT
    // Seven consecutive cycles see every order once at the solution ring head. The term of order m
    // for output i uses x = m*i mod 8: c(x) and s(x) are both +-46341 for odd x, and one of them
    // is +-65536 and the other 0 for even x.
    assign solution_valid_read = {1'b0, solution_valid};
    assign solution_head = solution_valid_read[ring_slot] ? solution_ring[0] : 72'd0;
    assign solution_number = ring_slot + 3'd1;
    assign angle = 3'(solution_number * output_index);
    assign part_re = step >= 6'd7 ? solution_head[53:36] : solution_head[17:0];
    assign part_im = step >= 6'd7 ? solution_head[71:54] : solution_head[35:18];

    always_comb begin
        case (angle[1:0])
            2'd0: transform_operand = 19'(part_re);
            2'd1: transform_operand = 19'(part_re) - 19'(part_im);
            2'd2: transform_operand = 19'(part_im);
            default: transform_operand = 19'(part_re) + 19'(part_im);
        endcase
    end

    assign transform_negate = angle[2] ^ angle[1];
    assign accumulator_saturated = saturate_16(accumulator[49:16]);

    always_ff @(posedge clk_d4) begin
        if (state == TRANSFORM && step == 6'd7) begin
            gain_stage <= {accumulator_saturated, gain_stage[127:16]};
        end
        if (state == TRANSFORM && step == 6'd0 && output_index != 3'd0) begin
            skew_stage <= {accumulator_saturated, skew_stage[111:16]};
        end
    end

    // OUTPUTS
    always_ff @(posedge clk_d4) begin
        if (reset) begin
            gain <= 128'd0;
            skew <= 128'd0;
            update <= 1'b0;
            frame_toggle <= 1'b0;
            frozen <= 7'h7f;
            empty <= 7'h00;
            counts <= 70'd0;
        end else begin
            update <= state == LOAD;
            if (state == LOAD) begin
                gain <= gain_stage;
                skew <= {accumulator_saturated, skew_stage};
                frame_toggle <= !frame_toggle;
                frozen <= frozen_stage;
                empty <= empty_stage;
                counts <= counts_stage;
            end
        end
    end

    // CHECKS
    release_on_time: assert property (@(posedge clk_d4) disable iff ($sampled(reset) !== 1'b0)
        $rose(state == HOLD) |-> release_count < RELEASE_STEP);
    sums_order_range: assert property (@(posedge clk_d4) disable iff ($sampled(reset) !== 1'b0)
        state == IDLE && pending |-> sums_order != 3'd0);
    sum_range: assert property (@(posedge clk_d4) disable iff ($sampled(reset) !== 1'b0)
        updating |-> updated < 50'sh0_8000_0000_0000 && updated >= -50'sh0_8000_0000_0000);
    divisor_range: assert property (@(posedge clk_d4) disable iff ($sampled(reset) !== 1'b0)
        divide_load |-> divisor != 48'd0 && divisor < 48'h4000_0000_0000);
    a_range: assert property (@(posedge clk_d4) disable iff ($sampled(reset) !== 1'b0)
        state == SOLVE && (step == 6'd2 || step == 6'd3) |-> shifted >= 0 && shifted < 48'sd16777216);

endmodule
