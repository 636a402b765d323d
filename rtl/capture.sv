// Frame capture from the sample pins and the slot sharing of the two capture buffers.
module capture (
    input  logic         clk_adc,
    input  logic         reset,
    input  logic         slot,
    input  logic [191:0] adc_data,
    input  logic         adc_valid,
    input  logic         start,
    input  logic         start_buffer,
    output logic         busy,
    input  logic         fft_read,
    input  logic         fft_buffer,
    input  logic [5:0]   fft_address,
    output logic [255:0] fft_data,
    input  logic         split_write,
    input  logic         split_buffer,
    input  logic [5:0]   split_address,
    input  logic [255:0] split_data,
    input  logic         search_read,
    input  logic         search_buffer,
    input  logic [5:0]   search_address,
    output logic [255:0] search_data
);

    logic [191:0] sample_data;
    logic         sample_valid;
    logic         capture_buffer;
    logic [5:0]   word_count;
    logic         capturing [2];
    logic         enable [2];
    logic         write [2];
    logic [5:0]   address [2];
    logic [255:0] write_data [2];
    logic [255:0] read_data [2];

    // INPUT REGISTERS
    // Straight from the pins, with no reset and no logic in front, for the input budget.
    always_ff @(posedge clk_adc) begin
        sample_data  <= adc_data;
        sample_valid <= adc_valid;
    end

    // FRAME COUNTER
    // A start is taken in the write slot, so busy rises on the edge that opens the next read
    // slot. A gap in adc_valid sends the count back to word 0.
    always_ff @(posedge clk_adc) begin
        if (reset) begin
            busy       <= 1'b0;
            word_count <= 6'd0;
        end else if (busy) begin
            if (!sample_valid) begin
                word_count <= 6'd0;
            end else begin
                word_count <= word_count + 6'd1;
                if (word_count == 6'd63) begin
                    busy <= 1'b0;
                end
            end
        end else if (start && slot) begin
            busy       <= 1'b1;
            word_count <= 6'd0;
        end
    end

    always_ff @(posedge clk_adc) begin
        if (start && slot && !busy) begin
            capture_buffer <= start_buffer;
        end
    end

    // BUFFER PORTS
    // The buffer under capture is written on every valid edge. The other buffer takes the
    // transform or pair-search read in the read slot and the split write in the write slot.
    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic fft_hit;
        logic search_hit;
        logic split_hit;

        assign capturing[b] = busy && capture_buffer == 1'(b);
        assign fft_hit = fft_read && fft_buffer == 1'(b);
        assign search_hit = search_read && search_buffer == 1'(b);
        assign split_hit = split_write && split_buffer == 1'(b);

        always_comb begin
            if (capturing[b]) begin
                enable[b]  = sample_valid;
                write[b]   = 1'b1;
                address[b] = word_count;
            end else if (slot) begin
                enable[b]  = split_hit;
                write[b]   = 1'b1;
                address[b] = split_address;
            end else begin
                enable[b]  = fft_hit || search_hit;
                write[b]   = 1'b0;
                address[b] = fft_hit ? fft_address : search_address;
            end
        end

        assign write_data[b] = capturing[b] ? {64'd0, sample_data} : split_data;

        // The transform and pair search never meet the buffer under capture.
        assert property (@(posedge clk_adc) disable iff ($sampled(reset) !== 1'b0) capturing[b] |-> !fft_hit && !search_hit && !split_hit);
        assert property (@(posedge clk_adc) disable iff ($sampled(reset) !== 1'b0) !(fft_hit && search_hit));
    end

    sram_64x256 u_buffer0 (
        .clk        (clk_adc),
        .enable     (enable[0]),
        .write      (write[0]),
        .address    (address[0]),
        .write_data (write_data[0]),
        .read_data  (read_data[0])
    );

    sram_64x256 u_buffer1 (
        .clk        (clk_adc),
        .enable     (enable[1]),
        .write      (write[1]),
        .address    (address[1]),
        .write_data (write_data[1]),
        .read_data  (read_data[1])
    );

    // READ DATA
    assign fft_data = fft_buffer ? read_data[1] : read_data[0];
    assign search_data = search_buffer ? read_data[1] : read_data[0];

endmodule
