// Hopak-MMT, background gain and timing-skew mismatch tracker of a time-interleaved converter.
module hopak_mmt #(
    parameter int LANES = 1
) (
    // Converter samples
    input  logic         clk_adc,
    input  logic         adc_rst_n,
    input  logic [191:0] adc_data,
    input  logic         adc_valid,

    // Coefficients
    output logic [127:0] coef_gain,
    output logic [127:0] coef_skew,
    output logic         coef_load,

    // AHB-Lite
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         irq,

    // Scan
    input  logic         scan_clk,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Clocks and resets
    logic         clk_adc_root;
    logic         hclk_root;
    logic         clk_d2;
    logic         clk_d4;
    logic [1:0]   phase;
    logic         slot;
    logic         adc_reset;
    logic         d2_reset;
    logic         d4_reset;
    logic         h_reset;

    // Capture
    logic         capture_start;
    logic         capture_buffer;
    logic         capture_busy;

    // Transform
    logic         fft_start;
    logic         fft_buffer;
    logic [3:0]   fft_shift;
    logic         fft_done;
    logic         fft_read;
    logic         fft_read_buffer;
    logic [5:0]   fft_address;
    logic [255:0] fft_data;
    logic         split_write;
    logic         split_buffer;
    logic [5:0]   split_address;
    logic [255:0] split_data;
    logic [1:0]   power_valid;
    logic [8:0]   power_bin0;
    logic [8:0]   power_bin1;
    logic [31:0]  power0;
    logic [31:0]  power1;
    logic         twiddle_write;
    logic [7:0]   twiddle_address;
    logic [31:0]  twiddle_data;

    // Power map
    logic         map_clear;
    logic [3:0]   map_average;
    logic         map_swap;
    logic         map_busy;
    logic         map_read;
    logic [7:0]   even_address0;
    logic [7:0]   even_address1;
    logic [7:0]   odd_address0;
    logic [7:0]   odd_address1;
    logic [31:0]  even_data0;
    logic [31:0]  even_data1;
    logic [31:0]  odd_data0;
    logic [31:0]  odd_data1;

    // Pair search
    logic         search_start;
    logic         search_buffer;
    logic [8:0]   band_low;
    logic [8:0]   band_high;
    logic [15:0]  ratio;
    logic         search_done;
    logic         search_read;
    logic         search_read_buffer;
    logic [5:0]   search_address;
    logic [255:0] search_data;
    logic         sums_toggle;
    logic [2:0]   sums_order;
    logic [9:0]   sums_count;
    logic [33:0]  sums_a0;
    logic [33:0]  sums_a1;
    logic [33:0]  sums_a2;
    logic [34:0]  sums_b0_re;
    logic [34:0]  sums_b0_im;
    logic [34:0]  sums_b1_re;
    logic [34:0]  sums_b1_im;

    // Solver
    logic [3:0]   forget;
    logic [15:0]  fraction;
    logic [127:0] gain;
    logic [127:0] skew;
    logic         update;
    logic         frame_toggle;
    logic [6:0]   frozen;
    logic [6:0]   empty;
    logic [69:0]  counts;

    // Register crossings
    logic         core_idle;
    logic         config_request;
    logic [62:0]  config_bus;
    logic         config_acknowledge;
    logic         twiddle_request;
    logic [7:0]   twiddle_bus_address;
    logic [31:0]  twiddle_bus_data;
    logic         twiddle_acknowledge;
    logic         twiddle_accepted;
    logic         status_request;
    logic [355:0] status_bus;
    logic         status_acknowledge;

    // SCAN
    // Chains are stitched after placement.
    assign scan_out = 16'd0;

    // CLOCKS AND RESETS
    clock_reset u_clock_reset (
        .clk_adc      (clk_adc),
        .hclk         (hclk),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .adc_rst_n    (adc_rst_n),
        .hresetn      (hresetn),
        .clk_adc_root (clk_adc_root),
        .hclk_root    (hclk_root),
        .clk_d2       (clk_d2),
        .clk_d4       (clk_d4),
        .phase        (phase),
        .slot         (slot),
        .adc_reset    (adc_reset),
        .d2_reset     (d2_reset),
        .d4_reset     (d4_reset),
        .h_reset      (h_reset)
    );

    // CAPTURE
    capture u_capture (
        .clk_adc        (clk_adc_root),
        .reset          (adc_reset),
        .slot           (slot),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .start          (capture_start),
        .start_buffer   (capture_buffer),
        .busy           (capture_busy),
        .fft_read       (fft_read),
        .fft_buffer     (fft_read_buffer),
        .fft_address    (fft_address),
        .fft_data       (fft_data),
        .split_write    (split_write),
        .split_buffer   (split_buffer),
        .split_address  (split_address),
        .split_data     (split_data),
        .search_read    (search_read),
        .search_buffer  (search_read_buffer),
        .search_address (search_address),
        .search_data    (search_data)
    );

    // SEQUENCER
    frame_seq u_frame_seq (
        .clk_d2              (clk_d2),
        .reset               (d2_reset),
        .config_request      (config_request),
        .config_bus          (config_bus),
        .config_acknowledge  (config_acknowledge),
        .twiddle_request     (twiddle_request),
        .twiddle_bus_address (twiddle_bus_address),
        .twiddle_bus_data    (twiddle_bus_data),
        .twiddle_acknowledge (twiddle_acknowledge),
        .twiddle_accepted    (twiddle_accepted),
        .status_request      (status_request),
        .status_bus          (status_bus),
        .status_acknowledge  (status_acknowledge),
        .idle                (core_idle),
        .capture_start       (capture_start),
        .capture_buffer      (capture_buffer),
        .capture_busy        (capture_busy),
        .fft_start           (fft_start),
        .fft_buffer          (fft_buffer),
        .fft_shift           (fft_shift),
        .fft_done            (fft_done),
        .twiddle_write       (twiddle_write),
        .twiddle_address     (twiddle_address),
        .twiddle_data        (twiddle_data),
        .map_clear           (map_clear),
        .map_average         (map_average),
        .map_swap            (map_swap),
        .map_busy            (map_busy),
        .search_start        (search_start),
        .search_buffer       (search_buffer),
        .band_low            (band_low),
        .band_high           (band_high),
        .ratio               (ratio),
        .search_done         (search_done),
        .forget              (forget),
        .fraction            (fraction),
        .frame_toggle        (frame_toggle),
        .frozen              (frozen),
        .empty               (empty),
        .counts              (counts),
        .gain                (gain),
        .skew                (skew)
    );

    // TRANSFORM
    fft u_fft (
        .clk_adc         (clk_adc_root),
        .clk_d2          (clk_d2),
        .reset           (d2_reset),
        .slot            (slot),
        .start           (fft_start),
        .buffer          (fft_buffer),
        .shift           (fft_shift),
        .done            (fft_done),
        .capture_read    (fft_read),
        .capture_buffer  (fft_read_buffer),
        .capture_address (fft_address),
        .capture_data    (fft_data),
        .split_write     (split_write),
        .split_buffer    (split_buffer),
        .split_address   (split_address),
        .split_data      (split_data),
        .power_valid     (power_valid),
        .power_bin0      (power_bin0),
        .power_bin1      (power_bin1),
        .power0          (power0),
        .power1          (power1),
        .twiddle_write   (twiddle_write),
        .twiddle_address (twiddle_address),
        .twiddle_data    (twiddle_data)
    );

    // POWER MAP
    power_map u_power_map (
        .clk_adc       (clk_adc_root),
        .clk_d2        (clk_d2),
        .reset         (d2_reset),
        .slot          (slot),
        .clear         (map_clear),
        .average       (map_average),
        .swap          (map_swap),
        .power_valid   (power_valid),
        .power_bin0    (power_bin0),
        .power_bin1    (power_bin1),
        .power0        (power0),
        .power1        (power1),
        .busy          (map_busy),
        .map_read      (map_read),
        .even_address0 (even_address0),
        .even_address1 (even_address1),
        .odd_address0  (odd_address0),
        .odd_address1  (odd_address1),
        .even_data0    (even_data0),
        .even_data1    (even_data1),
        .odd_data0     (odd_data0),
        .odd_data1     (odd_data1)
    );

    // PAIR SEARCH
    pair_search #(
        .LANES (LANES)
    ) u_pair_search (
        .clk_d2          (clk_d2),
        .reset           (d2_reset),
        .start           (search_start),
        .buffer          (search_buffer),
        .band_low        (band_low),
        .band_high       (band_high),
        .ratio           (ratio),
        .done            (search_done),
        .capture_read    (search_read),
        .capture_buffer  (search_read_buffer),
        .capture_address (search_address),
        .capture_data    (search_data),
        .map_read        (map_read),
        .even_address0   (even_address0),
        .even_address1   (even_address1),
        .odd_address0    (odd_address0),
        .odd_address1    (odd_address1),
        .even_data0      (even_data0),
        .even_data1      (even_data1),
        .odd_data0       (odd_data0),
        .odd_data1       (odd_data1),
        .sums_toggle     (sums_toggle),
        .sums_order      (sums_order),
        .sums_count      (sums_count),
        .sums_a0         (sums_a0),
        .sums_a1         (sums_a1),
        .sums_a2         (sums_a2),
        .sums_b0_re      (sums_b0_re),
        .sums_b0_im      (sums_b0_im),
        .sums_b1_re      (sums_b1_re),
        .sums_b1_im      (sums_b1_im)
    );

    // SOLVER
    solver u_solver (
        .clk_d4       (clk_d4),
        .reset        (d4_reset),
        .sums_toggle  (sums_toggle),
        .sums_order   (sums_order),
        .sums_count   (sums_count),
        .sums_a0      (sums_a0),
        .sums_a1      (sums_a1),
        .sums_a2      (sums_a2),
        .sums_b0_re   (sums_b0_re),
        .sums_b0_im   (sums_b0_im),
        .sums_b1_re   (sums_b1_re),
        .sums_b1_im   (sums_b1_im),
        .forget       (forget),
        .fraction     (fraction),
        .gain         (gain),
        .skew         (skew),
        .update       (update),
        .frame_toggle (frame_toggle),
        .frozen       (frozen),
        .empty        (empty),
        .counts       (counts)
    );

    // COEFFICIENT OUTPUT
    coef_out u_coef_out (
        .clk_adc   (clk_adc_root),
        .reset     (adc_reset),
        .gain      (gain),
        .skew      (skew),
        .update    (update),
        .phase     (phase),
        .coef_gain (coef_gain),
        .coef_skew (coef_skew),
        .coef_load (coef_load)
    );

    // REGISTERS
    ahb_regs #(
        .LANES (LANES)
    ) u_ahb_regs (
        .hclk                (hclk_root),
        .reset               (h_reset),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hburst              (hburst),
        .hprot               (hprot),
        .hwdata              (hwdata),
        .hready              (hready),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .irq                 (irq),
        .core_reset          (adc_reset),
        .core_idle           (core_idle),
        .config_request      (config_request),
        .config_bus          (config_bus),
        .config_acknowledge  (config_acknowledge),
        .twiddle_request     (twiddle_request),
        .twiddle_address     (twiddle_bus_address),
        .twiddle_data        (twiddle_bus_data),
        .twiddle_acknowledge (twiddle_acknowledge),
        .twiddle_accepted    (twiddle_accepted),
        .status_request      (status_request),
        .status_bus          (status_bus),
        .status_acknowledge  (status_acknowledge)
    );

endmodule
