// Pair search over one spectrum: image bins, ratio test and five sums per image order.
module pair_search #(
    parameter int LANES = 2
) (
    input  logic         clk_d2,
    input  logic         reset,
    input  logic         start,
    input  logic         buffer,
    input  logic [8:0]   band_low,
    input  logic [8:0]   band_high,
    input  logic [15:0]  ratio,
    output logic         done,
    output logic         capture_read,
    output logic         capture_buffer,
    output logic [5:0]   capture_address,
    input  logic [255:0] capture_data,
    output logic         map_read,
    output logic [7:0]   even_address0,
    output logic [7:0]   even_address1,
    output logic [7:0]   odd_address0,
    output logic [7:0]   odd_address1,
    input  logic [31:0]  even_data0,
    input  logic [31:0]  even_data1,
    input  logic [31:0]  odd_data0,
    input  logic [31:0]  odd_data1,
    output logic         sums_toggle,
    output logic [2:0]   sums_order,
    output logic [9:0]   sums_count,
    output logic [33:0]  sums_a0,
    output logic [33:0]  sums_a1,
    output logic [33:0]  sums_a2,
    output logic [34:0]  sums_b0_re,
    output logic [34:0]  sums_b0_im,
    output logic [34:0]  sums_b1_re,
    output logic [34:0]  sums_b1_im
);

    // LANE COUNT
    // Three or four lanes would need two powers in each map word, which the map does not store.
    // Some simulators only warn on an elaboration $error, so the missing module stops them as well.
    if (LANES != 1 && LANES != 2) begin : gen_unsupported_lanes
        $error("pair_search: LANES must be 1 or 2");
        pair_search_supports_one_or_two_lanes u_unsupported_lanes ();
    end

    // With one lane the bins that are multiples of 64 are skipped, so the fill of a search hides in them.
    localparam logic [8:0] FIRST_BIN = (LANES == 2) ? 9'd0 : 9'd1;

    // SEARCH SETTINGS
    logic        running;
    logic [8:0]  low;
    logic [8:0]  high;
    logic [15:0] ratio_held;

    always_ff @(posedge clk_d2) begin
        if (start && !running) begin
            capture_buffer <= buffer;
            low <= band_low;
            high <= band_high;
            ratio_held <= ratio;
        end
    end

    // BIN COUNTER
    logic       issue_valid;
    logic [2:0] issue_order;
    logic [8:0] issue_bin;     // lowest bin of the cycle
    logic       issue_last;
    logic [8:0] issue_step;
    logic       finishing;

    always_comb begin
        issue_last = (LANES == 2) ? (&issue_bin[8:1]) : (&issue_bin);
        issue_step = (LANES == 2 || issue_bin[5:0] == 6'd63) ? 9'd2 : 9'd1;
    end

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            running <= 1'b0;
            issue_valid <= 1'b0;
        end else if (start && !running) begin
            running <= 1'b1;
            issue_valid <= 1'b1;
        end else begin
            if (issue_valid && issue_last && issue_order == 3'd7) begin
                issue_valid <= 1'b0;
            end
            if (finishing) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_d2) begin
        if (start && !running) begin
            issue_order <= 3'd1;
            issue_bin <= FIRST_BIN;
        end else if (issue_valid) begin
            issue_bin <= issue_bin + issue_step;
            if (issue_last) begin
                issue_order <= issue_order + 3'd1;
            end
        end
    end

    // SPECTRUM WORD ADDRESSES
    // With v = (16m + w) mod 128, the images of word w lie in word v, or in word 127 - v once v passes 63 and they fold.
    logic [6:0] issue_image_word;
    logic       issue_word_start;
    logic [5:0] issue_image_address;

    always_comb begin
        issue_image_word = {issue_order, 4'd0} + {1'b0, issue_bin[8:3]};
        issue_image_address = issue_image_word[6] ? ~issue_image_word[5:0] : issue_image_word[5:0];
        issue_word_start = issue_valid && ((issue_bin[2:0] == 3'd0) || (LANES == 1 && issue_bin[5:0] == 6'd1));
    end

    // STAGE 1
    logic       valid_1;
    logic       first_1;
    logic       last_1;
    logic       word_start_1;
    logic       folded_1;
    logic [2:0] order_1;
    logic [8:0] bin_1;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            word_start_1 <= 1'b0;
        end else begin
            valid_1 <= issue_valid;
            first_1 <= issue_valid && issue_bin == FIRST_BIN;
            last_1 <= issue_valid && issue_last;
            word_start_1 <= issue_word_start;
        end
    end

    always_ff @(posedge clk_d2) begin
        order_1 <= issue_order;
        bin_1 <= issue_bin;
        folded_1 <= issue_image_word[6];
    end

    // CAPTURE BUFFER READS
    // The image word is read a cycle ahead of the signal word, so image bins are picked a stage earlier.
    logic         image_loading;
    logic         signal_loading;
    logic [255:0] image_word;
    logic [255:0] signal_word;
    logic [31:0]  image_previous;  // bin at offset 0 of the previous image word

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            capture_read <= 1'b0;
        end else begin
            capture_read <= issue_word_start || word_start_1;
        end
    end

    always_ff @(posedge clk_d2) begin
        capture_address <= issue_word_start ? issue_image_address : bin_1[8:3];
        image_loading <= issue_word_start;
        signal_loading <= word_start_1;
        if (image_loading) begin
            image_word <= capture_data;
            image_previous <= image_word[31:0];
        end
        if (signal_loading) begin
            signal_word <= capture_data;
        end
    end

    // MAP READS
    // Map word of the image bin: (128m + k) mod 1024, mirrored about 512, halved.
    function automatic logic [7:0] image_address(input logic [2:0] order, input logic [8:0] bin);
        logic [9:0] index;
        index = {order, 7'd0} + {1'b0, bin};
        image_address = 8'(((index > 10'd512) ? 10'd0 - index : index) >> 1);
    endfunction

    logic [8:0] lane_bin_1 [LANES];
    logic       folded_2;
    logic       first_2;
    logic       last_2;
    logic [8:0] bin_2;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_bin_1
        assign lane_bin_1[lane] = bin_1 | 9'(lane);
    end

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            map_read <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
        end else begin
            map_read <= valid_1;
            first_2 <= first_1;
            last_2 <= last_1;
        end
    end

    // Bins 2i and 2i+1 share map word i, so one signal address serves both banks.
    logic [7:0] signal_address;
    logic [7:0] image_address_0;

    always_ff @(posedge clk_d2) begin
        signal_address <= bin_1[8:1];
        image_address_0 <= image_address(order_1, lane_bin_1[0]);
        folded_2 <= folded_1;
        bin_2 <= bin_1;
    end

    assign even_address0 = signal_address;
    assign odd_address0 = signal_address;
    assign even_address1 = image_address_0;

    if (LANES == 2) begin : gen_odd_image_address
        logic [7:0] image_address_1;

        always_ff @(posedge clk_d2) begin
            image_address_1 <= image_address(order_1, lane_bin_1[1]);
        end

        assign odd_address1 = image_address_1;
    end else begin : gen_shared_image_address
        assign odd_address1 = image_address_0;
    end

    // IMAGE BINS, STAGE 2
    logic signed [15:0] image_re [LANES];
    logic signed [16:0] image_im [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_image_select
        logic [2:0]  position;
        logic [2:0]  offset;
        logic [31:0] image_raw;

        always_comb begin
            position = bin_2[2:0] | 3'(lane);
            offset = folded_2 ? 3'd0 - position : position;
            if (folded_2 && position == 3'd0) begin
                image_raw = image_previous;
            end else begin
                image_raw = image_word[32 * offset +: 32];
            end
            image_re[lane] = image_raw[15:0];
            image_im[lane] = folded_2 ? -17'(signed'(image_raw[31:16])) : 17'(signed'(image_raw[31:16]));
        end
    end

    // SIGNAL BINS AND POWERS, STAGE 3
    logic       first_3;
    logic       last_3;
    logic [8:0] bin_3;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            first_3 <= 1'b0;
            last_3 <= 1'b0;
        end else begin
            first_3 <= first_2;
            last_3 <= last_2;
        end
    end

    always_ff @(posedge clk_d2) begin
        bin_3 <= bin_2;
    end

    // LANES
    logic               lane_qualified [LANES];
    logic [23:0]        lane_a0 [LANES];
    logic signed [24:0] lane_b0_re [LANES];
    logic signed [24:0] lane_b0_im [LANES];
    logic [23:0]        lane_a1 [LANES];
    logic signed [24:0] lane_b1_re [LANES];
    logic signed [24:0] lane_b1_im [LANES];
    logic [23:0]        lane_a2 [LANES];
    logic [8:0]         lane_bin_3 [LANES];
    logic [31:0]        signal_raw [LANES];
    logic [31:0]        power_signal [LANES];
    logic [31:0]        power_image [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_inputs
        assign lane_bin_3[lane] = bin_3 | 9'(lane);
        assign signal_raw[lane] = signal_word[32 * lane_bin_3[lane][2:0] +: 32];
    end

    if (LANES == 2) begin : gen_two_lane_powers
        assign power_signal[0] = even_data0;
        assign power_image[0] = even_data1;
        assign power_signal[1] = odd_data0;
        assign power_image[1] = odd_data1;
    end else begin : gen_one_lane_powers
        assign power_signal[0] = bin_3[0] ? odd_data0 : even_data0;
        assign power_image[0] = bin_3[0] ? odd_data1 : even_data1;
    end

    pair_lane u_lane0 (
        .clk_d2          (clk_d2),
        .band_low        (low),
        .band_high       (high),
        .ratio           (ratio_held),
        .image_re_in     (image_re[0]),
        .image_im_in     (image_im[0]),
        .signal_re_in    (signal_raw[0][15:0]),
        .signal_im_in    (signal_raw[0][31:16]),
        .power_signal_in (power_signal[0]),
        .power_image_in  (power_image[0]),
        .bin_in          (lane_bin_3[0]),
        .qualified       (lane_qualified[0]),
        .term_a0         (lane_a0[0]),
        .term_b0_re      (lane_b0_re[0]),
        .term_b0_im      (lane_b0_im[0]),
        .term_a1         (lane_a1[0]),
        .term_b1_re      (lane_b1_re[0]),
        .term_b1_im      (lane_b1_im[0]),
        .term_a2         (lane_a2[0])
    );

    if (LANES == 2) begin : gen_second_lane
        pair_lane u_lane1 (
            .clk_d2          (clk_d2),
            .band_low        (low),
            .band_high       (high),
            .ratio           (ratio_held),
            .image_re_in     (image_re[1]),
            .image_im_in     (image_im[1]),
            .signal_re_in    (signal_raw[1][15:0]),
            .signal_im_in    (signal_raw[1][31:16]),
            .power_signal_in (power_signal[1]),
            .power_image_in  (power_image[1]),
            .bin_in          (lane_bin_3[1]),
            .qualified       (lane_qualified[1]),
            .term_a0         (lane_a0[1]),
            .term_b0_re      (lane_b0_re[1]),
            .term_b0_im      (lane_b0_im[1]),
            .term_a1         (lane_a1[1]),
            .term_b1_re      (lane_b1_re[1]),
            .term_b1_im      (lane_b1_im[1]),
            .term_a2         (lane_a2[1])
        );
    end

    // ORDER MARKERS THROUGH THE LANES
    // Stage s of the markers lines up with the lane terms that the sums take in that cycle.
    logic [8:4] first_stage;
    logic [9:4] last_stage;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            first_stage <= '0;
            last_stage <= '0;
        end else begin
            first_stage <= {first_stage[7:4], first_3};
            last_stage <= {last_stage[8:4], last_3};
        end
    end

    // LANE TOTALS
    logic [1:0]         total_count;
    logic [24:0]        total_a0;
    logic signed [25:0] total_b0_re;
    logic signed [25:0] total_b0_im;
    logic [24:0]        total_a1;
    logic signed [25:0] total_b1_re;
    logic signed [25:0] total_b1_im;
    logic [24:0]        total_a2;

    always_comb begin
        total_count = '0;
        total_a0 = '0;
        total_b0_re = '0;
        total_b0_im = '0;
        total_a1 = '0;
        total_b1_re = '0;
        total_b1_im = '0;
        total_a2 = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            total_count = total_count + 2'(lane_qualified[lane]);
            total_a0 = total_a0 + 25'(lane_a0[lane]);
            total_b0_re = total_b0_re + 26'(lane_b0_re[lane]);
            total_b0_im = total_b0_im + 26'(lane_b0_im[lane]);
            total_a1 = total_a1 + 25'(lane_a1[lane]);
            total_b1_re = total_b1_re + 26'(lane_b1_re[lane]);
            total_b1_im = total_b1_im + 26'(lane_b1_im[lane]);
            total_a2 = total_a2 + 25'(lane_a2[lane]);
        end
    end

    // ACCUMULATORS
    // Each sum restarts on the first bins of an order, in the cycle that their terms arrive.
    logic [9:0]         sum_count;
    logic [33:0]        sum_a0;
    logic signed [34:0] sum_b0_re;
    logic signed [34:0] sum_b0_im;
    logic [33:0]        sum_a1;
    logic signed [34:0] sum_b1_re;
    logic signed [34:0] sum_b1_im;
    logic [33:0]        sum_a2;

    always_ff @(posedge clk_d2) begin
        sum_count <= (first_stage[6] ? 10'd0 : sum_count) + 10'(total_count);
        sum_a0 <= (first_stage[6] ? 34'd0 : sum_a0) + 34'(total_a0);
        sum_b0_re <= (first_stage[6] ? 35'sd0 : sum_b0_re) + 35'(total_b0_re);
        sum_b0_im <= (first_stage[6] ? 35'sd0 : sum_b0_im) + 35'(total_b0_im);
        sum_a1 <= (first_stage[7] ? 34'd0 : sum_a1) + 34'(total_a1);
        sum_b1_re <= (first_stage[7] ? 35'sd0 : sum_b1_re) + 35'(total_b1_re);
        sum_b1_im <= (first_stage[7] ? 35'sd0 : sum_b1_im) + 35'(total_b1_im);
        sum_a2 <= (first_stage[8] ? 34'd0 : sum_a2) + 34'(total_a2);
    end

    // HANDOFF TO THE SOLVER
    // The sums of an order are copied as each completes, and the toggle flips with the last of them.
    assign finishing = last_stage[9] && sums_order == 3'd6;

    always_ff @(posedge clk_d2) begin
        if (last_stage[7]) begin
            sums_count <= sum_count;
            sums_a0 <= sum_a0;
            sums_b0_re <= sum_b0_re;
            sums_b0_im <= sum_b0_im;
        end
        if (last_stage[8]) begin
            sums_a1 <= sum_a1;
            sums_b1_re <= sum_b1_re;
            sums_b1_im <= sum_b1_im;
        end
        if (last_stage[9]) begin
            sums_a2 <= sum_a2;
        end
    end

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            sums_toggle <= 1'b0;
            sums_order <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= finishing;
            if (last_stage[9]) begin
                sums_toggle <= ~sums_toggle;
                sums_order <= (sums_order == 3'd7) ? 3'd1 : sums_order + 3'd1;
            end
        end
    end

endmodule
