// Averaged power per bin, current and previous maps in four banked macros.
module power_map (
    input  logic        clk_adc,
    input  logic        clk_d2,
    input  logic        reset,
    input  logic        slot,
    input  logic        clear,
    input  logic [3:0]  average,
    input  logic        swap,
    input  logic [1:0]  power_valid,
    input  logic [8:0]  power_bin0,
    input  logic [8:0]  power_bin1,
    input  logic [31:0] power0,
    input  logic [31:0] power1,
    output logic        busy,
    input  logic        map_read,
    input  logic [7:0]  even_address0,
    input  logic [7:0]  even_address1,
    input  logic [7:0]  odd_address0,
    input  logic [7:0]  odd_address1,
    output logic [31:0] even_data0,
    output logic [31:0] even_data1,
    output logic [31:0] odd_data0,
    output logic [31:0] odd_data1
);

    // MAP SELECT
    logic current_is_b;  // map B (u_map2, u_map3) is being built

    always_ff @(posedge clk_d2) begin
        if (reset) begin
            current_is_b <= 1'b0;
        end else if (swap) begin
            current_is_b <= ~current_is_b;
        end
    end

    // INCOMING POWERS
    logic [3:0]  shift;
    logic [31:0] scaled0;
    logic [31:0] scaled1;
    logic        parity;

    always_comb begin
        shift = (average > 4'd8) ? 4'd8 : average;
        scaled0 = power0 >> shift;
        scaled1 = power1 >> shift;
        parity = power_valid[0] ? power_bin0[0] : power_bin1[0];
    end

    // READ-MODIFY-WRITE PIPELINE, ONE PER BANK
    logic        read_valid [2];
    logic [7:0]  read_address [2];
    logic [31:0] read_power [2];
    logic        read_clear [2];
    logic        wait_valid [2];
    logic [7:0]  wait_address [2];
    logic [31:0] wait_power [2];
    logic        wait_clear [2];
    logic        modify_valid [2];
    logic [7:0]  modify_address [2];
    logic [31:0] modify_power [2];
    logic        modify_clear [2];
    logic        write_valid [2];
    logic [7:0]  write_address [2];
    logic [31:0] write_data [2];
    logic [31:0] stored_power [2];  // current-map word read for the update

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        logic arrive;

        // Two bins of one parity arrive together, so the second waits one cycle for the bank's read slot.
        assign arrive = (|power_valid) && (parity == 1'(bank));

        always_ff @(posedge clk_d2) begin
            if (reset) begin
                read_valid[bank] <= 1'b0;
                wait_valid[bank] <= 1'b0;
                modify_valid[bank] <= 1'b0;
                write_valid[bank] <= 1'b0;
            end else begin
                read_valid[bank] <= arrive || wait_valid[bank];
                wait_valid[bank] <= arrive && (&power_valid);
                modify_valid[bank] <= read_valid[bank];
                write_valid[bank] <= modify_valid[bank];
            end
        end

        always_ff @(posedge clk_d2) begin
            if (arrive) begin
                read_address[bank] <= power_valid[0] ? power_bin0[8:1] : power_bin1[8:1];
                read_power[bank] <= power_valid[0] ? scaled0 : scaled1;
                read_clear[bank] <= clear;
            end else begin
                read_address[bank] <= wait_address[bank];
                read_power[bank] <= wait_power[bank];
                read_clear[bank] <= wait_clear[bank];
            end
            wait_address[bank] <= power_bin1[8:1];
            wait_power[bank] <= scaled1;
            wait_clear[bank] <= clear;
            modify_address[bank] <= read_address[bank];
            modify_power[bank] <= read_power[bank];
            modify_clear[bank] <= read_clear[bank];
            write_address[bank] <= modify_address[bank];
            write_data[bank] <= (modify_clear[bank] ? 32'd0 : stored_power[bank]) + modify_power[bank];
        end

        // Parity alternates between valid cycles, so a bank never holds a waiting bin when new ones arrive.
        assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) arrive |-> !wait_valid[bank]);
    end

    assign busy = read_valid[0] || read_valid[1] || wait_valid[0] || wait_valid[1]
               || modify_valid[0] || modify_valid[1] || write_valid[0] || write_valid[1];

    // A swap with updates in flight would send them to the other map.
    assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) swap |-> !busy);

    // MACROS
    logic [7:0]  search_address0 [2];
    logic [7:0]  search_address1 [2];
    logic [31:0] macro_data [4];

    assign search_address0[0] = even_address0;
    assign search_address0[1] = odd_address0;
    assign search_address1[0] = even_address1;
    assign search_address1[1] = odd_address1;

    // Only the map and slot multiplexers sit between the clk_d2 registers and the macro pins.
    logic        macro_enable [4];
    logic        macro_write [4];
    logic [7:0]  macro_address [4];

    for (genvar index = 0; index < 4; index++) begin : gen_port
        localparam int BANK = index % 2;
        logic current;

        assign current = (current_is_b == 1'(index / 2));

        always_comb begin
            if (slot) begin
                macro_enable[index] = current ? write_valid[BANK] : map_read;
                macro_address[index] = current ? write_address[BANK] : search_address1[BANK];
            end else begin
                macro_enable[index] = current ? read_valid[BANK] : map_read;
                macro_address[index] = current ? read_address[BANK] : search_address0[BANK];
            end
            macro_write[index] = slot && current;
        end
    end

    sram_256x32 u_map0 (
        .clk        (clk_adc),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (write_data[0]),
        .read_data  (macro_data[0])
    );

    sram_256x32 u_map1 (
        .clk        (clk_adc),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (write_data[1]),
        .read_data  (macro_data[1])
    );

    sram_256x32 u_map2 (
        .clk        (clk_adc),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (write_data[0]),
        .read_data  (macro_data[2])
    );

    sram_256x32 u_map3 (
        .clk        (clk_adc),
        .enable     (macro_enable[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (write_data[1]),
        .read_data  (macro_data[3])
    );

    // READ DATA
    logic [31:0] current_data [2];
    logic [31:0] previous_data [2];
    logic [31:0] previous_first [2];
    logic [31:0] previous_second [2];

    for (genvar bank = 0; bank < 2; bank++) begin : gen_read
        assign current_data[bank] = current_is_b ? macro_data[bank + 2] : macro_data[bank];
        assign previous_data[bank] = current_is_b ? macro_data[bank] : macro_data[bank + 2];

        always_ff @(posedge clk_d2) begin
            stored_power[bank] <= current_data[bank];
            previous_first[bank] <= previous_data[bank];
        end

        // The write-slot read returns in the next read slot, so it is caught on clk_adc and stays until the clk_d2 edge.
        always_ff @(posedge clk_adc) begin
            previous_second[bank] <= previous_data[bank];
        end
    end

    assign even_data0 = previous_first[0];
    assign odd_data0 = previous_first[1];
    assign even_data1 = previous_second[0];
    assign odd_data1 = previous_second[1];

endmodule
