module adc_source (
    input  logic         clk_adc,
    output logic [191:0] adc_data,
    output logic         adc_valid
);

    localparam int WORDS = 64;

    logic [191:0] frame [WORDS];
    real          drive_ns = 0.2;
    bit           running = 0;
    int           gap_chance = 0;    // per 4096 valid cycles, 0 for none
    logic [31:0]  random = 32'h6a09_e667;
    logic [31:0]  noise = 32'h3c6e_f372;
    int           word = 0;
    int           gap_left = 0;
    int           bursts = 0;        // complete bursts sent
    int           gaps = 0;          // bursts cut short

    function automatic logic [31:0] next_value(logic [31:0] value);
        logic [31:0] mixed;
        mixed = value ^ (value << 13);
        mixed = mixed ^ (mixed >> 17);
        mixed = mixed ^ (mixed << 5);
        return mixed;
    endfunction

    function automatic logic [191:0] garbage();
        logic [191:0] value;
        for (int part = 0; part < 6; part++) begin
            noise = next_value(noise);
            value[32*part +: 32] = noise;
        end
        return value;
    endfunction

    task automatic load(input string path);
        $readmemh(path, frame);
    endtask

    initial begin
        adc_valid = 1'b0;
        adc_data = '0;
    end

    // BURSTS
    // A burst is the frame's 64 words on consecutive cycles, then one cycle without valid. A gap
    // aborts the burst, and the source starts again at word 0, so every complete capture is the frame.
    always begin
        @(posedge clk_adc);
        #(drive_ns);
        if (!running) begin
            adc_valid = 1'b0;
            adc_data = garbage();
            word = 0;
            gap_left = 0;
        end else if (gap_left > 0) begin
            adc_valid = 1'b0;
            adc_data = garbage();
            gap_left--;
        end else if (word == WORDS) begin
            adc_valid = 1'b0;
            adc_data = garbage();
            word = 0;
            bursts++;
        end else begin
            random = next_value(random);
            if (gap_chance > 0 && word > 0 && int'(random[11:0]) < gap_chance) begin
                adc_valid = 1'b0;
                adc_data = garbage();
                gap_left = int'(random[13:12]);
                word = 0;
                gaps++;
            end else begin
                adc_valid = 1'b1;
                adc_data = frame[word];
                word++;
            end
        end
    end

endmodule
