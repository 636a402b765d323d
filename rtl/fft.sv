// 512-point complex FFT of a captured frame, real-FFT split and bin powers.
module fft (
    input  logic         clk_adc,
    input  logic         clk_d2,
    input  logic         reset,
    input  logic         slot,
    input  logic         start,
    input  logic         buffer,
    input  logic [3:0]   shift,
    output logic         done,
    output logic         capture_read,
    output logic         capture_buffer,
    output logic [5:0]   capture_address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [255:0] capture_data,   // bits 255:192 of a frame word hold no samples
    // verilator lint_on UNUSEDSIGNAL
    output logic         split_write,
    output logic         split_buffer,
    output logic [5:0]   split_address,
    output logic [255:0] split_data,
    output logic [1:0]   power_valid,
    output logic [8:0]   power_bin0,
    output logic [8:0]   power_bin1,
    output logic [31:0]  power0,
    output logic [31:0]  power1,
    input  logic         twiddle_write,
    input  logic [7:0]   twiddle_address,
    input  logic [31:0]  twiddle_data
);

    // FRAME SETTINGS
    logic       frame_buffer;
    logic [3:0] frame_shift;

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            frame_buffer <= 1'b0;
        end else if (start) begin
            frame_buffer <= buffer;
        end
    end

    always_ff @(posedge clk_d2) begin
        if (start) begin
            frame_shift <= shift;
        end
    end

    assign capture_buffer = frame_buffer;
    assign split_buffer = frame_buffer;

    // CONTROL
    logic        running;
    logic        load_low_word;
    logic        load_high_word;
    logic        from_capture;
    logic [2:0]  capture_point;
    logic [3:0]  read_enable;
    logic [27:0] read_row;
    logic [1:0]  bank_a;
    logic [1:0]  bank_b;
    logic        twiddle_read;
    logic [7:0]  twiddle_index;
    logic        split_operand;
    logic        transform_operand;
    logic        force_operand;
    logic        ahead_operand;
    logic        behind_operand;
    logic        split_combine;
    logic [3:0]  write_enable;
    logic [27:0] write_row;
    logic [3:0]  write_select;
    logic        bin_valid;
    logic [8:0]  bin_step;

    fft_control u_control (
        .clk_d2            (clk_d2),
        .reset             (reset),
        .start             (start),
        .running           (running),
        .done              (done),
        .capture_read      (capture_read),
        .capture_address   (capture_address),
        .load_low_word     (load_low_word),
        .load_high_word    (load_high_word),
        .from_capture      (from_capture),
        .capture_point     (capture_point),
        .read_enable       (read_enable),
        .read_row          (read_row),
        .bank_a            (bank_a),
        .bank_b            (bank_b),
        .twiddle_read      (twiddle_read),
        .twiddle_index     (twiddle_index),
        .split_operand     (split_operand),
        .transform_operand (transform_operand),
        .force_operand     (force_operand),
        .ahead_operand     (ahead_operand),
        .behind_operand    (behind_operand),
        .split_combine     (split_combine),
        .write_enable      (write_enable),
        .write_row         (write_row),
        .write_select      (write_select),
        .bin_valid         (bin_valid),
        .bin_step          (bin_step)
    );

    // BANKS
    // Read rows are selected in slot 0 and write rows in slot 1, straight
    // from clk_d2 registers, so that only this multiplexer sits before the pins.
    logic [255:0] bank_data;
    logic [63:0]  sum_result;
    logic [63:0]  low_result;
    logic [63:0]  high_result;

    sram_128x64 u_bank0 (
        .clk        (clk_adc),
        .enable     (slot ? write_enable[0] : read_enable[0]),
        .write      (slot),
        .address    (slot ? write_row[6:0] : read_row[6:0]),
        .write_data (write_select[0] ? low_result : sum_result),
        .read_data  (bank_data[63:0])
    );

    sram_128x64 u_bank1 (
        .clk        (clk_adc),
        .enable     (slot ? write_enable[1] : read_enable[1]),
        .write      (slot),
        .address    (slot ? write_row[13:7] : read_row[13:7]),
        .write_data (write_select[1] ? low_result : sum_result),
        .read_data  (bank_data[127:64])
    );

    sram_128x64 u_bank2 (
        .clk        (clk_adc),
        .enable     (slot ? write_enable[2] : read_enable[2]),
        .write      (slot),
        .address    (slot ? write_row[20:14] : read_row[20:14]),
        .write_data (write_select[2] ? low_result : sum_result),
        .read_data  (bank_data[191:128])
    );

    sram_128x64 u_bank3 (
        .clk        (clk_adc),
        .enable     (slot ? write_enable[3] : read_enable[3]),
        .write      (slot),
        .address    (slot ? write_row[27:21] : read_row[27:21]),
        .write_data (write_select[3] ? low_result : sum_result),
        .read_data  (bank_data[255:192])
    );

    // TWIDDLES
    logic [31:0] twiddle_word;

    sram_256x32 u_twiddle (
        .clk        (clk_d2),
        .enable     (twiddle_write || twiddle_read),
        .write      (twiddle_write),
        .address    (twiddle_write ? twiddle_address : twiddle_index),
        .write_data (twiddle_data),
        .read_data  (twiddle_word)
    );

    // DATAPATH
    fft_butterfly u_butterfly (
        .clk_d2            (clk_d2),
        .capture_data      (capture_data[191:0]),
        .load_low_word     (load_low_word),
        .load_high_word    (load_high_word),
        .from_capture      (from_capture),
        .capture_point     (capture_point),
        .bank_a            (bank_a),
        .bank_b            (bank_b),
        .bank_data         (bank_data),
        .twiddle_word      (twiddle_word),
        .split_operand     (split_operand),
        .transform_operand (transform_operand),
        .force_operand     (force_operand),
        .ahead_operand     (ahead_operand),
        .behind_operand    (behind_operand),
        .split_combine     (split_combine),
        .sum_result        (sum_result),
        .low_result        (low_result),
        .high_result       (high_result)
    );

    fft_split u_split (
        .clk_d2        (clk_d2),
        .reset         (reset),
        .shift         (frame_shift),
        .low_result    (low_result),
        .high_result   (high_result),
        .bin_valid     (bin_valid),
        .bin_step      (bin_step),
        .split_write   (split_write),
        .split_address (split_address),
        .split_data    (split_data),
        .power_valid   (power_valid),
        .power_bin0    (power_bin0),
        .power_bin1    (power_bin1),
        .power0        (power0),
        .power1        (power1)
    );

    // CHECKS
    // Software loads the twiddle table only while no transform runs.
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) twiddle_write |-> !running);

endmodule
