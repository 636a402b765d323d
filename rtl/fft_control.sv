// Sequencer and memory addressing of the transform.
module fft_control (
    input  logic        clk_d2,
    input  logic        reset,
    input  logic        start,
    output logic        running,
    output logic        done,
    output logic        capture_read,
    output logic [5:0]  capture_address,
    output logic        load_low_word,
    output logic        load_high_word,
    output logic        from_capture,
    output logic [2:0]  capture_point,
    output logic [3:0]  read_enable,
    output logic [27:0] read_row,
    output logic [1:0]  bank_a,
    output logic [1:0]  bank_b,
    output logic        twiddle_read,
    output logic [7:0]  twiddle_index,
    output logic        split_operand,
    output logic        transform_operand,
    output logic        force_operand,
    output logic        ahead_operand,
    output logic        behind_operand,
    output logic        split_combine,
    output logic [3:0]  write_enable,
    output logic [27:0] write_row,
    output logic [3:0]  write_select,
    output logic        bin_valid,
    output logic [8:0]  bin_step
);

    // BANK MAPPING
    // Point x lives in bank {parity(x), x[0]} at row x[7:1]. The two points of
    // a butterfly differ in one bit, so their parities differ. The two points
    // of a split step, bitrev(k) and bitrev(512-k), always differ in bit 0.
    function automatic logic [1:0] bank_of(input logic [8:0] point);
        return {^point, point[0]};
    endfunction

    function automatic logic [8:0] bit_reverse(input logic [8:0] value);
        logic [8:0] reversed;
        for (int i = 0; i < 9; i++) begin
            reversed[i] = value[8 - i];
        end
        return reversed;
    endfunction

    // SEQUENCER
    logic        prefetch;
    logic        butterflies;
    logic [11:0] butterfly_count;   // stage in bits 11:8, butterfly in 7:0
    logic        split_wait;
    logic        splitting;
    logic [8:0]  split_count;       // split position, two cycles ahead of its bank reads
    logic        last_butterfly;
    logic        last_position;

    assign last_butterfly = butterfly_count == {4'd8, 8'd255};
    assign last_position = split_count == 9'd256;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            running <= 1'b0;
            prefetch <= 1'b0;
            butterflies <= 1'b0;
            split_wait <= 1'b0;
            splitting <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
            end else if (done) begin
                running <= 1'b0;
            end
            prefetch <= start;
            if (prefetch) begin
                butterflies <= 1'b1;
            end else if (last_butterfly) begin
                butterflies <= 1'b0;
            end
            // The first split steps read the results of the last butterflies of
            // stage 8, so one cycle is left free before them.
            split_wait <= butterflies && last_butterfly;
            if (split_wait) begin
                splitting <= 1'b1;
            end else if (last_position) begin
                splitting <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_d2) begin
        if (prefetch) begin
            butterfly_count <= '0;
        end else if (butterflies) begin
            butterfly_count <= butterfly_count + 12'd1;
        end
        if (split_wait) begin
            split_count <= '0;
        end else if (splitting) begin
            split_count <= split_count + 9'd1;
        end
    end

    // BUTTERFLY ADDRESSES
    logic [3:0] stage;
    logic [7:0] index;
    logic [7:0] low_mask;
    logic [8:0] butterfly_a;
    logic [8:0] butterfly_b;
    logic [8:0] twiddle_k;

    assign stage = butterfly_count[11:8];
    assign index = butterfly_count[7:0];
    assign low_mask = 8'hFF >> stage;
    assign butterfly_a = {index & ~low_mask, 1'b0} | {1'b0, index & low_mask};
    assign butterfly_b = butterfly_a | (9'h100 >> stage);
    assign twiddle_k = {index, 1'b0} << stage;

    // SPLIT ORDER
    // For k = 0, 2, ..., 126 come the steps k, k+1, 256-k and 255-k, and step
    // 128 last. Steps k and 256-k need the same two twiddle entries, read two
    // positions apart, and the parity of the step (and of both its bins)
    // alternates from one position to the next.
    logic [6:0] low_step;
    logic [8:0] lead_step;

    assign low_step = {split_count[7:2], split_count[0]};
    assign lead_step = split_count[8] ? 9'd128 : split_count[1] ? 9'd256 - {2'b0, low_step} : {2'b0, low_step};

    // Split twiddle and address stages
    logic       split_twiddle_valid;
    logic [8:0] split_twiddle_step;
    logic       split_address_valid;
    logic [8:0] split_address_step;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            split_twiddle_valid <= 1'b0;
            split_address_valid <= 1'b0;
        end else begin
            split_twiddle_valid <= splitting;
            split_address_valid <= split_twiddle_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        split_twiddle_step <= lead_step;
        split_address_step <= split_twiddle_step;
    end

    // TWIDDLE READ
    always_ff @(posedge clk_d2) begin
        if (reset) begin
            twiddle_read <= 1'b0;
        end else begin
            twiddle_read <= butterflies || splitting;
        end
    end

    always_ff @(posedge clk_d2) begin
        twiddle_index <= butterflies ? twiddle_k[7:0] : lead_step[7:0];
    end

    // CAPTURE READS
    // Stage 0 takes its operands from the capture buffer. The word of points
    // 8w+256 to 8w+263 is read two cycles and the word of points 8w to 8w+7
    // one cycle before butterfly 8w issues.
    logic       first_stage;
    logic       next_high;
    logic       next_low;
    logic [4:0] next_group;

    assign first_stage = butterflies && stage == 4'd0;
    assign next_high = start || (first_stage && index[2:0] == 3'd6 && index[7:3] != 5'd31);
    assign next_low = prefetch || (first_stage && index[2:0] == 3'd7 && index[7:3] != 5'd31);
    assign next_group = butterflies ? index[7:3] + 5'd1 : 5'd0;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            capture_read <= 1'b0;
            load_high_word <= 1'b0;
            load_low_word <= 1'b0;
        end else begin
            capture_read <= next_high || next_low;
            load_high_word <= next_high;
            load_low_word <= next_low;
        end
    end

    always_ff @(posedge clk_d2) begin
        capture_address <= {next_high, next_group};
    end

    // ISSUE
    logic [8:0] point_a;
    logic [8:0] point_b;
    logic       bank_reads;
    logic       issue_butterfly;
    logic       issue_split;
    logic [8:0] issue_a;
    logic [8:0] issue_b;
    logic [8:0] issue_step;
    logic       issue_transform;

    assign point_a = butterflies ? butterfly_a : bit_reverse(split_address_step);
    assign point_b = butterflies ? butterfly_b : bit_reverse(9'd0 - split_address_step);
    assign bank_reads = (butterflies && stage != 4'd0) || split_address_valid;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            read_enable <= '0;
            issue_butterfly <= 1'b0;
            issue_split <= 1'b0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                read_enable[bank] <= bank_reads && (bank_of(point_a) == 2'(bank) || bank_of(point_b) == 2'(bank));
            end
            issue_butterfly <= butterflies;
            issue_split <= split_address_valid;
        end
    end

    always_ff @(posedge clk_d2) begin
        for (int bank = 0; bank < 4; bank++) begin
            read_row[7*bank +: 7] <= bank_of(point_a) == 2'(bank) ? point_a[7:1] : point_b[7:1];
        end
        bank_a <= bank_of(point_a);
        bank_b <= bank_of(point_b);
        from_capture <= first_stage;
        capture_point <= index[2:0];
        issue_a <= point_a;
        issue_b <= point_b;
        issue_step <= split_address_step;
        issue_transform <= butterflies ? twiddle_k[8] : split_address_step[8];
    end

    // OPERAND STAGE
    logic       operand_butterfly;
    logic [8:0] operand_a;
    logic [8:0] operand_b;
    logic [8:0] operand_step;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            operand_butterfly <= 1'b0;
            split_operand <= 1'b0;
        end else begin
            operand_butterfly <= issue_butterfly;
            split_operand <= issue_split;
        end
    end

    always_ff @(posedge clk_d2) begin
        operand_a <= issue_a;
        operand_b <= issue_b;
        operand_step <= issue_step;
        transform_operand <= issue_transform;
    end

    // Partner twiddle of the upper bin: two positions ahead for steps below
    // 128, two behind above it, and the step's own entry for step 128.
    assign force_operand = operand_step == 9'd0;
    assign ahead_operand = operand_step < 9'd128;
    assign behind_operand = operand_step > 9'd128;

    // MULTIPLY STAGE
    logic       multiply_butterfly;
    logic       split_multiply;
    logic [8:0] multiply_a;
    logic [8:0] multiply_b;
    logic [8:0] multiply_step;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            multiply_butterfly <= 1'b0;
            split_multiply <= 1'b0;
        end else begin
            multiply_butterfly <= operand_butterfly;
            split_multiply <= split_operand;
        end
    end

    always_ff @(posedge clk_d2) begin
        multiply_a <= operand_a;
        multiply_b <= operand_b;
        multiply_step <= operand_step;
    end

    // COMBINE STAGE
    logic       combine_butterfly;
    logic [8:0] combine_a;
    logic [8:0] combine_b;
    logic [8:0] combine_step;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            combine_butterfly <= 1'b0;
            split_combine <= 1'b0;
        end else begin
            combine_butterfly <= multiply_butterfly;
            split_combine <= split_multiply;
        end
    end

    always_ff @(posedge clk_d2) begin
        combine_a <= multiply_a;
        combine_b <= multiply_b;
        combine_step <= multiply_step;
    end

    // WRITE STAGE
    logic       scale_valid;
    logic [8:0] scale_step;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            write_enable <= '0;
            scale_valid <= 1'b0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                write_enable[bank] <= combine_butterfly && (bank_of(combine_a) == 2'(bank) || bank_of(combine_b) == 2'(bank));
            end
            scale_valid <= split_combine;
        end
    end

    always_ff @(posedge clk_d2) begin
        for (int bank = 0; bank < 4; bank++) begin
            write_row[7*bank +: 7] <= bank_of(combine_a) == 2'(bank) ? combine_a[7:1] : combine_b[7:1];
            write_select[bank] <= bank_of(combine_b) == 2'(bank);
        end
        scale_step <= combine_step;
    end

    // BIN STAGE AND DONE
    // Step 128 comes last and completes two words, the second of which is
    // written a cycle later; done follows that write.
    logic output_last;
    logic output_second;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            bin_valid <= 1'b0;
            output_last <= 1'b0;
            output_second <= 1'b0;
            done <= 1'b0;
        end else begin
            bin_valid <= scale_valid;
            output_last <= bin_valid && bin_step == 9'd128;
            output_second <= output_last;
            done <= output_second;
        end
    end

    always_ff @(posedge clk_d2) begin
        bin_step <= scale_step;
    end

    // CHECKS
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) start |-> !running);

endmodule
