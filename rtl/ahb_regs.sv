// AHB-Lite register file with the bus side of the configuration, twiddle and status crossings.
module ahb_regs #(
    parameter int LANES = 2
) (
    input  logic         hclk,
    input  logic         reset,

    // AHB-Lite slave
    input  logic         hsel,
    input  logic [11:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   htrans,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         irq,

    // Core levels
    input  logic         core_reset,
    input  logic         core_idle,

    // Configuration crossing
    output logic         config_request,
    output logic [62:0]  config_bus,
    input  logic         config_acknowledge,

    // Twiddle crossing
    output logic         twiddle_request,
    output logic [7:0]   twiddle_address,
    output logic [31:0]  twiddle_data,
    input  logic         twiddle_acknowledge,
    input  logic         twiddle_accepted,

    // Status crossing
    input  logic         status_request,
    input  logic [355:0] status_bus,
    output logic         status_acknowledge
);

    localparam logic [31:0] IDENTIFIER = 32'h484D_0001;

    // Register word numbers
    localparam logic [9:0] WORD_ID         = 10'd0;
    localparam logic [9:0] WORD_CTRL       = 10'd1;
    localparam logic [9:0] WORD_BAND       = 10'd2;
    localparam logic [9:0] WORD_RATIO      = 10'd3;
    localparam logic [9:0] WORD_AVERAGE    = 10'd4;
    localparam logic [9:0] WORD_FREEZE     = 10'd5;
    localparam logic [9:0] WORD_IRQ_ENABLE = 10'd6;
    localparam logic [9:0] WORD_IRQ_STATUS = 10'd7;
    localparam logic [9:0] WORD_STATUS     = 10'd8;
    localparam logic [9:0] WORD_LANES      = 10'd9;
    localparam logic [9:0] WORD_FRAMES     = 10'd10;

    // Address phase
    logic [9:0]   address_word;
    logic         address_mapped;
    logic         address_config;
    logic         address_twiddle;
    logic         transfer_valid;
    logic         transfer_write;
    logic         transfer_legal;
    logic         transfer_config;
    logic         transfer_twiddle;
    logic [9:0]   transfer_word;

    // Data phase
    logic         core_ready;
    logic         core_reset_sync;
    logic         idle_sync;
    logic         config_acknowledge_sync;
    logic         twiddle_acknowledge_sync;
    logic         config_acknowledged;
    logic         twiddle_acknowledged;
    logic [1:0]   settle_count;
    logic         handshake_busy;
    logic         core_write;
    logic         refused;
    logic         waiting;
    logic         ready;
    logic         error_second;
    logic         okay_write;
    logic         config_write;
    logic         twiddle_launch;
    logic         twiddle_launched;
    logic         twiddle_answered;
    logic         twiddle_done;
    logic         twiddle_answer;

    // Registers
    logic         enable;
    logic [8:0]   band_low;
    logic [8:0]   band_high;
    logic [15:0]  ratio;
    logic [3:0]   average;
    logic [3:0]   forget;
    logic [3:0]   shift;
    logic [15:0]  fraction;
    logic [62:0]  config_next;
    logic         irq_enable;
    logic         irq_status;
    logic [355:0] status_copy;
    logic         status_take;
    logic [31:0]  read_word;

    // SYNCHRONIZERS
    sync2 u_sync_core_reset (
        .clk          (hclk),
        .data         (core_reset),
        .synchronized (core_reset_sync)
    );

    sync2 u_sync_idle (
        .clk          (hclk),
        .data         (core_idle),
        .synchronized (idle_sync)
    );

    sync2 u_sync_config_acknowledge (
        .clk          (hclk),
        .data         (config_acknowledge),
        .synchronized (config_acknowledge_sync)
    );

    sync2 u_sync_twiddle_acknowledge (
        .clk          (hclk),
        .data         (twiddle_acknowledge),
        .synchronized (twiddle_acknowledge_sync)
    );

    assign core_ready = !core_reset_sync;

    // The divided clocks stop while the converter side is in its reset, so its acknowledges are
    // undefined at power-on until the release. They count only while the core is ready; both are
    // 0 by the time CORE_READY rises, since the divided domains reset before the core releases.
    assign config_acknowledged  = config_acknowledge_sync && core_ready;
    assign twiddle_acknowledged = twiddle_acknowledge_sync && core_ready;

    // ADDRESS PHASE
    assign address_word = haddr[11:2];
    assign address_config = address_word >= WORD_CTRL && address_word <= WORD_FREEZE;
    assign address_twiddle = address_word[9:8] == 2'b01;
    assign address_mapped = address_word <= WORD_FRAMES
                         || (address_word >= 10'd16 && address_word <= 10'd22)
                         || (address_word >= 10'd32 && address_word <= 10'd39)
                         || address_twiddle;

    // No reset here, so that an address phase that ends on the last edge of the reset
    // synchronizer is taken. hreadyout is forced high in reset, so these registers follow
    // the bus on every edge of the reset.
    always_ff @(posedge hclk) begin
        if (hready) begin
            transfer_valid   <= hsel && htrans[1];
            transfer_write   <= hwrite;
            transfer_word    <= address_word;
            transfer_legal   <= hsize == 3'd2 && haddr[1:0] == 2'b00 && address_mapped
                             && (hwrite || !address_twiddle);
            transfer_config  <= address_config;
            transfer_twiddle <= address_twiddle;
        end else if (reset) begin
            transfer_valid <= 1'b0;
        end
    end

    // DATA PHASE
    // After the reset the crossings stay closed for three cycles, long enough for the
    // acknowledge of a request withdrawn by the reset to come back through its synchronizer.
    assign handshake_busy = config_request || config_acknowledged || twiddle_request
                         || twiddle_acknowledged || settle_count != 2'd0;

    assign core_write = transfer_legal && transfer_write && (transfer_config || transfer_twiddle);

    // A twiddle write ends only when its handshake is over, so that no transfer is left in
    // flight behind a completed write.
    assign twiddle_done = twiddle_answered && !twiddle_acknowledged;

    assign refused = !transfer_legal
                  || (core_write && !core_ready)
                  || (transfer_twiddle && twiddle_done && !twiddle_answer);

    assign waiting = core_write && (transfer_twiddle ? !twiddle_done : handshake_busy);

    // ERROR takes two cycles, the first with hreadyout low.
    assign ready = !transfer_valid || error_second || (!refused && !waiting);

    assign okay_write = transfer_valid && transfer_write && !error_second && !refused && !waiting;
    assign config_write = okay_write && transfer_config;
    assign twiddle_launch = transfer_valid && !error_second && core_write && transfer_twiddle
                         && core_ready && !twiddle_launched && !handshake_busy;

    always_ff @(posedge hclk) begin
        if (reset) begin
            error_second     <= 1'b0;
            twiddle_launched <= 1'b0;
            twiddle_answered <= 1'b0;
            twiddle_answer   <= 1'b0;
            twiddle_request  <= 1'b0;
            config_request   <= 1'b0;
            settle_count     <= 2'd3;
        end else begin
            if (transfer_valid && ready) begin
                error_second     <= 1'b0;
                twiddle_launched <= 1'b0;
                twiddle_answered <= 1'b0;
            end else begin
                if (transfer_valid && refused) begin
                    error_second <= 1'b1;
                end
                if (twiddle_launch) begin
                    twiddle_launched <= 1'b1;
                end
                if (twiddle_request && twiddle_acknowledged) begin
                    twiddle_answered <= 1'b1;
                    twiddle_answer   <= twiddle_accepted;
                end
            end

            if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end

            // Requests drop on the acknowledge, and are withdrawn while the core is in reset.
            if (!core_ready) begin
                config_request  <= 1'b0;
                twiddle_request <= 1'b0;
            end else begin
                if (config_write) begin
                    config_request <= 1'b1;
                end else if (config_acknowledged) begin
                    config_request <= 1'b0;
                end
                if (twiddle_launch) begin
                    twiddle_request <= 1'b1;
                end else if (twiddle_acknowledged) begin
                    twiddle_request <= 1'b0;
                end
            end
        end
    end

    // HELD BUSES
    // Not cleared by the reset: the core may still be copying a bus when this side resets.
    always_ff @(posedge hclk) begin
        if (config_write && !reset) begin
            config_bus <= config_next;
        end
        if (twiddle_launch && !reset) begin
            twiddle_address <= transfer_word[7:0];
            twiddle_data    <= hwdata;
        end
    end

    // CONFIGURATION REGISTERS
    always_comb begin
        config_next = {fraction, shift, forget, average, ratio, band_high, band_low, enable};
        case (transfer_word)
            WORD_CTRL: begin
                config_next[0] = hwdata[0];
            end
            WORD_BAND: begin
                config_next[9:1]   = hwdata[8:0];
                config_next[18:10] = hwdata[24:16];
            end
            WORD_RATIO: begin
                config_next[34:19] = hwdata[15:0];
            end
            WORD_AVERAGE: begin
                config_next[38:35] = hwdata[3:0];
                config_next[42:39] = hwdata[11:8];
                config_next[46:43] = hwdata[19:16];
            end
            WORD_FREEZE: begin
                config_next[62:47] = hwdata[15:0];
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (reset) begin
            enable    <= 1'b0;
            band_low  <= 9'd0;
            band_high <= 9'h1FF;
            ratio     <= 16'h1000;
            average   <= 4'd2;
            forget    <= 4'd4;
            shift     <= 4'd6;
            fraction  <= 16'h0100;
        end else if (config_write) begin
            {fraction, shift, forget, average, ratio, band_high, band_low, enable} <= config_next;
        end
    end

    // STATUS CROSSING
    handshake_receive u_status_receive (
        .clk         (hclk),
        .reset       (reset),
        .allow       (settle_count == 2'd0),
        .request     (status_request),
        .take        (status_take),
        .acknowledge (status_acknowledge)
    );

    // INTERRUPT AND STATUS COPY
    // A new frame count sets UPDATE even in the cycle of a write that clears it.
    always_ff @(posedge hclk) begin
        if (reset) begin
            irq_enable  <= 1'b0;
            irq_status  <= 1'b0;
            status_copy <= 356'd0;
        end else begin
            if (okay_write && transfer_word == WORD_IRQ_ENABLE) begin
                irq_enable <= hwdata[0];
            end
            if (status_take && status_bus[15:0] != status_copy[15:0]) begin
                irq_status <= 1'b1;
            end else if (okay_write && transfer_word == WORD_IRQ_STATUS && hwdata[0]) begin
                irq_status <= 1'b0;
            end
            if (status_take) begin
                status_copy <= status_bus;
            end
        end
    end

    // READ DATA
    always_comb begin
        read_word = 32'd0;
        case (transfer_word)
            WORD_ID:         read_word = IDENTIFIER;
            WORD_CTRL:       read_word[0] = enable;
            WORD_BAND:       read_word = {7'd0, band_high, 7'd0, band_low};
            WORD_RATIO:      read_word[15:0] = ratio;
            WORD_AVERAGE:    read_word = {12'd0, shift, 4'd0, forget, 4'd0, average};
            WORD_FREEZE:     read_word[15:0] = fraction;
            WORD_IRQ_ENABLE: read_word[0] = irq_enable;
            WORD_IRQ_STATUS: read_word[0] = irq_status;
            WORD_STATUS:     read_word[2:0] = {config_request || config_acknowledged, core_ready, idle_sync && core_ready};
            WORD_LANES:      read_word[2:0] = 3'(LANES);
            WORD_FRAMES:     read_word = {1'b0, status_copy[29:23], 1'b0, status_copy[22:16], status_copy[15:0]};
            default: begin
                for (int m = 0; m < 7; m++) begin
                    if (transfer_word == 10'(16 + m)) begin
                        read_word[9:0] = status_copy[30 + 10 * m +: 10];
                    end
                end
                for (int i = 0; i < 8; i++) begin
                    if (transfer_word == 10'(32 + i)) begin
                        read_word = {status_copy[228 + 16 * i +: 16], status_copy[100 + 16 * i +: 16]};
                    end
                end
            end
        endcase
    end

    // OUTPUTS
    // The reset forces the outputs straight from the synchronizer, so they hold their reset
    // values from the assertion of hresetn.
    assign hreadyout = reset || ready;
    assign hresp = !reset && transfer_valid && (error_second || refused);
    assign hrdata = !reset && transfer_valid && !transfer_write && transfer_legal ? read_word : 32'd0;
    assign irq = !reset && irq_status && irq_enable;

endmodule
