module hopak_mmt_tb;

    // REGISTER MAP
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_BAND = 12'h008;
    localparam logic [11:0] REG_RATIO = 12'h00C;
    localparam logic [11:0] REG_AVERAGE = 12'h010;
    localparam logic [11:0] REG_FREEZE = 12'h014;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
    localparam logic [11:0] REG_STATUS = 12'h020;
    localparam logic [11:0] REG_LANES = 12'h024;
    localparam logic [11:0] REG_FRAMES = 12'h028;
    localparam logic [11:0] REG_PAIRS1 = 12'h040;
    localparam logic [11:0] REG_COEF0 = 12'h080;
    localparam logic [11:0] REG_TWIDDLE = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'h484D_0001;
    localparam logic [31:0] STATUS_IDLE = 32'h1;
    localparam logic [31:0] STATUS_READY = 32'h2;
    localparam logic [31:0] STATUS_BUSY = 32'h4;

    // CTRL to IRQ_ENABLE: offsets, reset values and writable bits
    localparam logic [11:0] RW_ADDRESS [6] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
    localparam logic [31:0] RW_RESET [6] = '{32'h0, 32'h01FF_0000, 32'h0000_1000, 32'h0006_0402, 32'h0000_0100, 32'h0};
    localparam logic [31:0] RW_MASK [6] = '{32'h1, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};

    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    localparam real HCLK_NS = 4.0;          // nominal hclk period
    localparam real SLOW_HCLK_NS = 10.0;    // a slower fabric clock, for one part of a run
    localparam real SCAN_NS = 10.0;
    localparam int  MOST_LOADS = 256;
    localparam int  FRAME_BOUND = 9000;     // clk_adc cycles per frame at one lane, with margin
    localparam int  STATUS_BOUND = 1200;    // hclk cycles from coef_load to the status copy

    // PORTS
    logic         clk_adc = 1'b0;
    logic         adc_rst_n = 1'b1;
    logic [191:0] adc_data;
    logic         adc_valid;
    logic [127:0] coef_gain;
    logic [127:0] coef_skew;
    logic         coef_load;
    logic         hclk = 1'b0;
    real          hclk_ns = HCLK_NS;
    logic         hresetn = 1'b1;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic [31:0]  hwdata;
    logic         hready;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         irq;
    logic         scan_clk = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    hopak_mmt dut (
        .clk_adc   (clk_adc),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .adc_valid (adc_valid),
        .coef_gain (coef_gain),
        .coef_skew (coef_skew),
        .coef_load (coef_load),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hready    (hready),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .irq       (irq),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    ahb_master u_master (
        .hclk      (hclk),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hready    (hready),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp)
    );

    ahb_monitor u_monitor (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp)
    );

    adc_source u_source (
        .clk_adc   (clk_adc),
        .adc_data  (adc_data),
        .adc_valid (adc_valid)
    );

    // RUN SETTINGS
    string   test_name = "";
    string   case_name = "";
    string   cases_folder = "tests/cases";
    real     period_ns = 0.888889;
    real     adc_high_ns = 0.444;
    real     adc_low_ns = 0.445;
    real     adc_sample_ns = 0.667;
    realtime watchdog_ns = 400_000.0;     // about five times the longest run

    // RESULTS
    int    errors = 0;

    function automatic int total_errors();
        return errors + u_master.errors + u_monitor.errors;
    endfunction

    function automatic void fail(string text);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0.3f ns: %s", $realtime, text);
        end
    endfunction

    task automatic abort(string text);
        $display("ERROR %0.3f ns: %s", $realtime, text);
        $display("BENCH FAIL (%s, %0d errors before)", test_name, total_errors());
        $finish;
    endtask

    // Groups may nest; each prints one line with its own count of errors.
    string group_name [4];
    int    group_start [4];
    int    group_depth = 0;

    function automatic void begin_group(string name);
        if (group_depth < 4) begin
            group_name[group_depth] = name;
            group_start[group_depth] = total_errors();
        end
        group_depth++;
    endfunction

    function automatic void end_group();
        int found;
        group_depth--;
        if (group_depth < 4) begin
            found = total_errors() - group_start[group_depth];
            if (found == 0) begin
                $display("CHECK %-44s ok", group_name[group_depth]);
            end else begin
                $display("CHECK %-44s FAILED (%0d)", group_name[group_depth], found);
            end
        end
    endfunction

    // CLOCKS
    // clk_adc takes its period from +period_ns, rounded to whole picoseconds per half period.
    task automatic run_adc_clock();
        forever begin
            #(adc_low_ns);
            clk_adc = 1'b1;
            #(adc_high_ns);
            clk_adc = 1'b0;
        end
    endtask

    // hclk starts at an odd offset to keep its edges apart from clk_adc's.
    task automatic run_hclk();
        #(1.37);
        forever begin
            hclk = 1'b1;
            #(hclk_ns / 2.0);
            hclk = 1'b0;
            #(hclk_ns / 2.0);
        end
    endtask

    task automatic run_scan_clock();
        forever begin
            #(SCAN_NS / 2.0);
            scan_clk = ~scan_clk;
        end
    endtask

    // CASE DATA
    logic [31:0]  twiddle [256];
    logic [31:0]  config_word [4];
    logic [255:0] expect_word [MOST_LOADS];
    logic [255:0] status_word [MOST_LOADS];
    logic [15:0]  truth [16];
    int           loads_expected = 0;

    function automatic bit is_hex(byte character);
        return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F");
    endfunction

    // Counts the data lines of a case file and checks that each holds exactly digits hex digits.
    task automatic count_lines(input string path, input int digits, output int lines);
        int    handle;
        string line;
        int    found;
        lines = 0;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            abort($sformatf("cannot open %s", path));
        end
        while ($fgets(line, handle)) begin
            found = 0;
            if (line.len() >= 2 && line.substr(0, 1) == "//") begin
                continue;
            end
            for (int index = 0; index < line.len(); index++) begin
                if (is_hex(line[index])) begin
                    found++;
                end else if (line[index] != " " && line[index] != "\n" && line[index] != "\r" && line[index] != "\t") begin
                    found = -1000;
                end
            end
            if (found == 0) begin
                continue;
            end
            if (found != digits) begin
                $fclose(handle);
                abort($sformatf("%s: data line %0d is not %0d hex digits", path, lines + 1, digits));
            end
            lines++;
        end
        $fclose(handle);
    endtask

    task automatic load_case(input string name);
        string folder;
        int    lines;
        int    status_lines;
        folder = {cases_folder, "/", name, "/"};
        count_lines({folder, "frame.hex"}, 48, lines);
        if (lines != 64) begin
            abort($sformatf("%sframe.hex has %0d words, not 64", folder, lines));
        end
        count_lines({folder, "twiddle.hex"}, 8, lines);
        if (lines != 256) begin
            abort($sformatf("%stwiddle.hex has %0d entries, not 256", folder, lines));
        end
        count_lines({folder, "config.hex"}, 8, lines);
        if (lines != 4) begin
            abort($sformatf("%sconfig.hex has %0d lines, not 4", folder, lines));
        end
        count_lines({folder, "truth.hex"}, 4, lines);
        if (lines != 16) begin
            abort($sformatf("%struth.hex has %0d lines, not 16", folder, lines));
        end
        count_lines({folder, "expect.hex"}, 64, loads_expected);
        count_lines({folder, "status.hex"}, 64, status_lines);
        if (loads_expected < 3 || loads_expected >= MOST_LOADS || status_lines != loads_expected) begin
            abort($sformatf("%s: %0d expected loads and %0d status lines", folder, loads_expected, status_lines));
        end
        u_source.load({folder, "frame.hex"});
        $readmemh({folder, "twiddle.hex"}, twiddle);
        $readmemh({folder, "config.hex"}, config_word);
        $readmemh({folder, "truth.hex"}, truth);
        // line j of expect.hex and status.hex belongs to load j, so index 0 stays unused
        $readmemh({folder, "expect.hex"}, expect_word, 1, loads_expected);
        $readmemh({folder, "status.hex"}, status_word, 1, loads_expected);
        case_name = name;
        $display("case %s: %0d loads, BAND 0x%08h RATIO 0x%08h AVERAGE 0x%08h FREEZE 0x%08h",
                 name, loads_expected, config_word[0], config_word[1], config_word[2], config_word[3]);
    endtask

    function automatic int frames_per_map();
        int average;
        average = int'(config_word[2][3:0]);
        return 1 << (average > 8 ? 8 : average);
    endfunction

    // COEFFICIENT MONITOR
    // Samples the pins late in every clk_adc cycle. Counts loads, compares them with the case and
    // checks that the pins move only with coef_load and are cleared by the converter-side reset.
    longint       adc_cycle = 0;
    int           adc_reset_edges = 0;
    longint       adc_release_edges = 0;    // clk_adc edges since adc_rst_n rose, the first counted as 1
    int           load_count = 0;
    bit           compare_loads = 0;
    longint       load_cycle [MOST_LOADS];
    realtime      load_time [MOST_LOADS];
    logic [255:0] load_value [MOST_LOADS];
    logic [255:0] pins_last = '0;
    logic         load_last = 1'b0;

    function automatic string coefficient_text(logic [255:0] value);
        string text;
        text = "gain";
        for (int index = 0; index < 8; index++) begin
            text = {text, $sformatf(" %04h", value[16*index +: 16])};
        end
        text = {text, " skew"};
        for (int index = 0; index < 8; index++) begin
            text = {text, $sformatf(" %04h", value[128 + 16*index +: 16])};
        end
        return text;
    endfunction

    function automatic void restart_loads();
        load_count = 0;
        load_value[0] = '0;
        load_cycle[0] = adc_cycle;
    endfunction

    always begin
        logic [255:0] pins;
        @(posedge clk_adc);
        adc_cycle++;
        if (!adc_rst_n) begin
            adc_reset_edges++;
            adc_release_edges = 0;
        end else begin
            adc_reset_edges = 0;
            adc_release_edges++;
        end
        #(adc_sample_ns);
        pins = {coef_skew, coef_gain};
        if (scan_mode) begin
            // The converter side runs on scan_clk; the scan-mode group checks the pins itself.
        end else if (!adc_rst_n) begin
            if (adc_reset_edges >= 3 && (pins != '0 || coef_load !== 1'b0)) begin
                fail($sformatf("converter reset edge %0d: coef_load %0b, %s", adc_reset_edges, coef_load,
                               coefficient_text(pins)));
            end
        end else if (coef_load) begin
            if (load_last) begin
                fail("coef_load high for a second cycle");
            end
            // The phase counter starts from 0 when the reset synchronizer releases on the second edge,
            // so phase 0 ends on edges 4k+3 and coef_load rises only there.
            if (!load_last && adc_release_edges % 4 != 3) begin
                fail($sformatf("coef_load rose on clk_adc edge %0d after adc_rst_n rose, not on an edge 4k+3",
                               adc_release_edges));
            end
            if (load_count + 1 < MOST_LOADS) begin
                load_count++;
                load_cycle[load_count] = adc_cycle;
                load_time[load_count] = $realtime;
                load_value[load_count] = pins;
                if (compare_loads && load_count <= loads_expected && pins !== expect_word[load_count]) begin
                    fail($sformatf("load %0d of case %s:\n    expected %s\n    got      %s", load_count, case_name,
                                   coefficient_text(expect_word[load_count]), coefficient_text(pins)));
                end
            end
        end else if (pins !== pins_last) begin
            fail($sformatf("coefficients changed without coef_load: %s", coefficient_text(pins)));
        end
        pins_last = pins;
        load_last = coef_load;
    end

    // AHB OUTPUTS DURING THE BUS RESET
    // Checked at every sampling point after hresetn falls, so the values that the master takes at
    // the first hclk edge of the reset are checked too.
    int hclk_reset_edges = 0;

    always begin
        @(posedge hclk);
        if (!hresetn) begin
            hclk_reset_edges++;
        end else begin
            hclk_reset_edges = 0;
        end
        #(3.5);
        if (!hresetn
            && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)) begin
            fail($sformatf("bus reset edge %0d: hreadyout %0b hresp %0b hrdata %08h irq %0b",
                           hclk_reset_edges + 1, hreadyout, hresp, hrdata, irq));
        end
    end

    // BUS HELPERS
    task automatic hclk_cycles(input int cycles);
        repeat (cycles) begin
            @(posedge hclk);
        end
        #(1.0);
    endtask

    // irq as seen at the master's sampling point
    task automatic sample_irq(output logic value);
        @(posedge hclk);
        #(3.5);
        value = irq;
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic        error;
        u_master.read(address, data, error);
        if (error) begin
            fail($sformatf("%s: read of 0x%03h got ERROR", what, address));
        end else if (data !== expected) begin
            fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
        logic error;
        u_master.write(address, data, error);
        if (error) begin
            fail($sformatf("%s: write of %08h to 0x%03h got ERROR", what, data, address));
        end
    endtask

    // Writes that the slave decodes as refused get ERROR in their first data-phase cycle.
    task automatic expect_refused(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
        u_master.clear();
        u_master.add(write, address, 32'hA5C3_5A3C, size);
        u_master.execute();
        if (!u_master.response_error[0]) begin
            fail($sformatf("%s: %s of 0x%03h size %0d got OKAY", what, write ? "write" : "read", address, size));
        end else if (u_master.response_waits[0] != 0) begin
            fail($sformatf("%s: ERROR at 0x%03h came after %0d wait states", what, address, u_master.response_waits[0]));
        end
    endtask

    task automatic read_status(output logic [31:0] value);
        logic error;
        u_master.read(REG_STATUS, value, error);
        if (error) begin
            fail("STATUS read got ERROR");
        end
    endtask

    // Polls STATUS until (STATUS & mask) == wanted. The last value read is returned.
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input int most_cycles,
                               input string what, output logic [31:0] value);
        realtime limit;
        limit = $realtime + most_cycles * hclk_ns;
        read_status(value);
        while ((value & mask) != wanted) begin
            if ($realtime > limit) begin
                abort($sformatf("%s: STATUS still %08h after %0d hclk cycles", what, value, most_cycles));
            end
            read_status(value);
        end
    endtask

    // RESET AND BRING-UP
    // Both resets are held from just after time 0. The first transfer after hresetn is a read of ID in
    // the first cycle after the release, and the block must then read STATUS 0x3.
    task automatic bring_up();
        logic [31:0] value;
        realtime     released;
        begin_group("reset and bring-up");
        repeat (24) begin
            @(posedge clk_adc);
        end
        #(period_ns * 0.37);
        adc_rst_n = 1'b1;
        released = $realtime;
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
        read_expect(REG_ID, ID_VALUE, "first access after hresetn");
        wait_status(STATUS_READY, STATUS_READY, 64, "CORE_READY after reset", value);
        if ($realtime - released > 16 * period_ns + 6 * hclk_ns) begin
            fail($sformatf("CORE_READY read 1 only %0.1f ns after adc_rst_n rose", $realtime - released));
        end
        wait_status(32'h7, 32'h3, 16, "STATUS 0x3 after both resets", value);
        end_group();
    endtask

    task automatic load_twiddles();
        logic [31:0] value;
        int          refused;
        int          unheld;
        begin_group("twiddle load");
        read_status(value);
        if (!value[0]) begin
            fail($sformatf("twiddle load: STATUS %08h is not idle", value));
        end
        refused = 0;
        unheld = 0;
        for (int batch = 0; batch < 4; batch++) begin
            u_master.clear();
            for (int index = 0; index < 64; index++) begin
                u_master.add(1'b1, REG_TWIDDLE + 12'(4 * (64 * batch + index)), twiddle[64 * batch + index]);
            end
            u_master.execute();
            for (int index = 0; index < 64; index++) begin
                refused += u_master.response_error[index] ? 1 : 0;
                unheld += u_master.response_waits[index] == 0 ? 1 : 0;
            end
        end
        if (refused != 0) begin
            fail($sformatf("%0d of 256 twiddle writes got ERROR while idle", refused));
        end
        if (unheld != 0) begin
            fail($sformatf("%0d twiddle writes completed before the core could answer", unheld));
        end
        end_group();
    endtask

    // Writes BAND, RATIO, AVERAGE and FREEZE back to back, then CTRL, and reads them back. Every
    // write after the first meets a transfer in flight, so it must be held and then taken.
    task automatic configure(input logic enable);
        logic [31:0] values [5];
        logic [11:0] addresses [5];
        begin_group("configuration");
        addresses = '{REG_BAND, REG_RATIO, REG_AVERAGE, REG_FREEZE, REG_CTRL};
        values = '{config_word[0], config_word[1], config_word[2], config_word[3], {31'h0, enable}};
        u_master.clear();
        for (int index = 0; index < 5; index++) begin
            u_master.add(1'b1, addresses[index], values[index]);
        end
        u_master.execute();
        for (int index = 0; index < 5; index++) begin
            if (u_master.response_error[index]) begin
                fail($sformatf("configuration write to 0x%03h got ERROR", addresses[index]));
            end
            if (index > 0 && u_master.response_waits[index] == 0) begin
                fail($sformatf("configuration write to 0x%03h was not held behind the transfer in flight",
                               addresses[index]));
            end
        end
        u_master.clear();
        for (int index = 0; index < 5; index++) begin
            u_master.add(1'b0, addresses[index], 32'h0);
        end
        u_master.execute();
        for (int index = 0; index < 5; index++) begin
            if (u_master.response_error[index] || u_master.response_waits[index] != 0) begin
                fail($sformatf("read of 0x%03h: ERROR %0b after %0d waits", addresses[index],
                               u_master.response_error[index], u_master.response_waits[index]));
            end else if (u_master.response_data[index] !== values[index]) begin
                fail($sformatf("0x%03h reads %08h after writing %08h", addresses[index],
                               u_master.response_data[index], values[index]));
            end
        end
        end_group();
    endtask

    // STATUS COPY
    // The bus side's copy of the j-th analyzed frame: FRAMES, PAIRS1..7 and COEF0..7 against the case,
    // and against the rules that hold for any input.
    bit          status_exact = 1;     // compare with status.hex
    int          status_checked = 0;
    logic [31:0] status_copy [17];
    logic [31:0] copy_frames [MOST_LOADS];
    logic [9:0]  copy_pairs [MOST_LOADS][8];

    task automatic read_status_copy();
        u_master.clear();
        u_master.add(1'b0, REG_FRAMES, 32'h0);
        for (int order = 1; order <= 7; order++) begin
            u_master.add(1'b0, REG_PAIRS1 + 12'(4 * (order - 1)), 32'h0);
        end
        for (int index = 0; index < 8; index++) begin
            u_master.add(1'b0, REG_COEF0 + 12'(4 * index), 32'h0);
        end
        u_master.add(1'b0, REG_FRAMES, 32'h0);
        u_master.execute();
        for (int index = 0; index < 17; index++) begin
            status_copy[index] = u_master.response_data[index];
            if (u_master.response_error[index] || u_master.response_waits[index] != 0) begin
                fail($sformatf("status read of 0x%03h: ERROR %0b after %0d waits", u_master.request_address[index],
                               u_master.response_error[index], u_master.response_waits[index]));
            end
        end
    endtask

    function automatic void judge_status_copy(int load);
        logic [31:0]  frames;
        logic [6:0]   frozen;
        logic [6:0]   empty;
        logic [255:0] expected;
        logic [255:0] seen;
        frames = status_copy[0];
        frozen = frames[22:16];
        empty = frames[30:24];
        if (status_copy[16] !== frames) begin
            fail($sformatf("load %0d: FRAMES changed from %08h to %08h within one status read", load, frames,
                           status_copy[16]));
        end
        if (frames[15:0] != 16'(load)) begin
            fail($sformatf("load %0d: FRAMES counts %0d frames", load, frames[15:0]));
        end
        if (frames[23] || frames[31]) begin
            fail($sformatf("load %0d: reserved bits of FRAMES set: %08h", load, frames));
        end
        if ((empty & ~frozen) != 0) begin
            fail($sformatf("load %0d: EMPTY %02h names orders that are not FROZEN %02h", load, empty, frozen));
        end
        for (int order = 1; order <= 7; order++) begin
            if (status_copy[order][31:10] != 0) begin
                fail($sformatf("load %0d: PAIRS%0d reserved bits set: %08h", load, order, status_copy[order]));
            end
            if ((status_copy[order][9:0] == 0) != empty[order - 1]) begin
                fail($sformatf("load %0d: PAIRS%0d is %0d but EMPTY bit is %0b", load, order, status_copy[order][9:0],
                               empty[order - 1]));
            end
        end
        for (int index = 0; index < 8; index++) begin
            if (load < MOST_LOADS && status_copy[8 + index] !== {load_value[load][128 + 16*index +: 16],
                                                                 load_value[load][16*index +: 16]}) begin
                fail($sformatf("load %0d: COEF%0d reads %08h, the pins held %04h_%04h", load, index, status_copy[8 + index],
                               load_value[load][128 + 16*index +: 16], load_value[load][16*index +: 16]));
            end
        end
        // A frozen order keeps its solution, so a frame with every order frozen moves no coefficient.
        if (frozen == 7'h7F && load >= 1 && load < MOST_LOADS && load_value[load] !== load_value[load - 1]) begin
            fail($sformatf("load %0d: every order frozen, but the coefficients changed", load));
        end
        if (status_exact && load <= loads_expected) begin
            for (int index = 0; index < 8; index++) begin
                seen[32*index +: 32] = status_copy[index];
            end
            expected = status_word[load];
            if (seen !== expected) begin
                fail($sformatf("load %0d status of case %s:\n    expected FRAMES %08h PAIRS %0d %0d %0d %0d %0d %0d %0d\n    got      FRAMES %08h PAIRS %0d %0d %0d %0d %0d %0d %0d",
                               load, case_name, expected[31:0], expected[32 +: 32], expected[64 +: 32], expected[96 +: 32],
                               expected[128 +: 32], expected[160 +: 32], expected[192 +: 32], expected[224 +: 32],
                               seen[31:0], seen[32 +: 32], seen[64 +: 32], seen[96 +: 32], seen[128 +: 32],
                               seen[160 +: 32], seen[192 +: 32], seen[224 +: 32]));
            end
        end
        if (load < MOST_LOADS) begin
            copy_frames[load] = frames;
            for (int order = 1; order <= 7; order++) begin
                copy_pairs[load][order] = status_copy[order][9:0];
            end
        end
        status_checked++;
    endfunction

    // Polls FRAMES until it counts load frames, then reads and judges the copy.
    task automatic check_status_polled(input int load);
        logic [31:0] value;
        logic        error;
        realtime     limit;
        limit = $realtime + STATUS_BOUND * hclk_ns;
        u_master.read(REG_FRAMES, value, error);
        while (value[15:0] != 16'(load)) begin
            if ($realtime > limit) begin
                abort($sformatf("the status copy of load %0d did not arrive; FRAMES reads %08h", load, value));
            end
            u_master.idle(4);
            u_master.read(REG_FRAMES, value, error);
        end
        read_status_copy();
        judge_status_copy(load);
    endtask

    // With IRQ_ENABLE set: waits for irq, judges the copy, then clears UPDATE and sees irq fall.
    task automatic check_status_irq(input int load);
        logic        line;
        realtime     limit;
        logic [31:0] value;
        logic        error;
        limit = $realtime + STATUS_BOUND * hclk_ns;
        sample_irq(line);
        while (!line) begin
            if ($realtime > limit) begin
                abort($sformatf("no irq for the status copy of load %0d", load));
            end
            sample_irq(line);
        end
        read_status_copy();
        judge_status_copy(load);
        u_master.read(REG_IRQ_STATUS, value, error);
        if (error || value !== 32'h1) begin
            fail($sformatf("load %0d: IRQ_STATUS reads %08h with irq high", load, value));
        end
        write_okay(REG_IRQ_STATUS, 32'h1, "clearing UPDATE");
        sample_irq(line);
        if (line) begin
            fail($sformatf("load %0d: irq still high after UPDATE was cleared", load));
        end
    endtask

    // TRAFFIC WHILE WAITING
    // Reads that keep the bus busy between loads, each with its known answer while the tracker runs.
    int traffic_step = 0;

    task automatic traffic(input bit running);
        logic [31:0] value;
        logic        error;
        case (traffic_step % 4)
            0: begin
                read_status(value);
                if (running && value !== STATUS_READY) begin
                    fail($sformatf("STATUS reads %08h while the tracker runs", value));
                end
            end
            1: u_master.read(REG_ID, value, error);
            2: u_master.read(REG_BAND, value, error);
            default: u_master.read(REG_FREEZE, value, error);
        endcase
        traffic_step++;
        u_master.idle(6);
    endtask

    task automatic wait_load(input int load, input int frames, input bit running);
        longint limit;
        limit = adc_cycle + longint'(frames) * FRAME_BOUND;
        while (load_count < load) begin
            if (adc_cycle > limit) begin
                abort($sformatf("coef_load %0d did not come within %0d frames", load, frames));
            end
            traffic(running);
        end
    endtask

    // Runs loads first to last, checking each status copy, by irq or by polling.
    task automatic follow_loads(input int first, input int last, input bit use_irq, input bit running);
        for (int load = first; load <= last; load++) begin
            wait_load(load, load == first ? frames_per_map() + 3 : 2, running);
            if (use_irq) begin
                check_status_irq(load);
            end else begin
                check_status_polled(load);
            end
        end
    endtask

    // The tracker runs once the enable has crossed: IDLE clear and no transfer in flight.
    task automatic wait_running();
        logic [31:0] value;
        wait_status(32'h7, STATUS_READY, 200, "tracker enabled", value);
    endtask

    // STANDARD START
    task automatic start_case(input string name, input bit use_irq);
        load_case(name);
        u_source.running = 1;
        bring_up();
        load_twiddles();
        if (use_irq) begin
            write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
        end
        restart_loads();
        compare_loads = 1;
        configure(1'b1);
        wait_running();
    endtask

    // CONVERGENCE
    // Two parts make up the tolerance against truth.
    // - The spectrum words are floored after SHIFT, so each part of an image bin is off by up to
    //   one LSB. Against a tone of 2^14 LSB or more (what the SHIFT of these cases leaves) that is
    //   up to 2^-13.5 in each order's solution. The inverse transform adds seven of them, about
    //   40 LSB of 2^-16, and the rounding of q and of the transform adds 8 more: 48 LSB.
    // - Gain mismatch reaches the image linearly, but skew through exp(j*w*d) - 1, of which the
    //   solver fits the first-order term. The rest is second order: -(w*d)^2/2 biases the gain
    //   and g*w*d the skew, and removing the mean over the sub-converters can double either. With
    //   w <= pi that is pi^2*dmax^2 on the gains and 2*gmax*dmax on the skews (t/pi).
    function automatic int magnitude(int value);
        return value < 0 ? -value : value;
    endfunction

    task automatic check_truth(input bit check_skew);
        int  gain_most;
        int  skew_most;
        real gain_tolerance;
        real skew_tolerance;
        int  value;
        int  wanted;
        int  load;
        load = loads_expected;
        begin_group("convergence to truth");
        gain_most = 0;
        skew_most = 0;
        for (int index = 0; index < 8; index++) begin
            value = magnitude(int'($signed(truth[index])));
            gain_most = value > gain_most ? value : gain_most;
            value = magnitude(int'($signed(truth[8 + index])));
            skew_most = value > skew_most ? value : skew_most;
        end
        gain_tolerance = 48.0 + 3.14159265 * 3.14159265 * real'(skew_most) * real'(skew_most) / 65536.0;
        skew_tolerance = 48.0 + 2.0 * real'(gain_most) * real'(skew_most) / 65536.0;
        $display("truth tolerance at load %0d: gain %0.1f LSB, skew %0.1f LSB", load, gain_tolerance, skew_tolerance);
        for (int index = 0; index < 8; index++) begin
            value = int'($signed(load_value[load][16*index +: 16]));
            wanted = int'($signed(truth[index]));
            if (real'(magnitude(value - wanted)) > gain_tolerance) begin
                fail($sformatf("load %0d: gain %0d is %0d LSB, truth %0d LSB", load, index, value, wanted));
            end
            if (check_skew) begin
                value = int'($signed(load_value[load][128 + 16*index +: 16]));
                wanted = int'($signed(truth[8 + index]));
                if (real'(magnitude(value - wanted)) > skew_tolerance) begin
                    fail($sformatf("load %0d: skew %0d is %0d LSB, truth %0d LSB", load, index, value, wanted));
                end
            end
        end
        end_group();
    endtask

    // TESTS

    // Sustained run: the frame interval in steady state and the activity for power.
    task automatic test_workload();
        longint      worst;
        longint      interval;
        logic [31:0] lanes;
        logic        error;
        int          bound;
        start_case(case_name == "" ? "workload" : case_name, 1);
        begin_group("sustained loads and status");
        follow_loads(1, loads_expected, 1, 1);
        end_group();

        begin_group("frame interval");
        if (loads_expected < 4) begin
            fail("the workload case needs at least 4 loads for a steady-state interval");
        end
        worst = 0;
        for (int load = 3; load <= loads_expected; load++) begin
            interval = (load_cycle[load] - load_cycle[load - 1]) / 2;
            worst = interval > worst ? interval : worst;
        end
        u_master.read(REG_LANES, lanes, error);
        if (error || lanes[31:3] != 0 || lanes[2:0] == 0) begin
            fail($sformatf("LANES reads %08h", lanes));
        end
        bound = 3584 / (lanes[2:0] == 0 ? 1 : int'(lanes[2:0]));
        bound = bound > 2700 ? bound : 2700;
        if (worst > bound) begin
            fail($sformatf("frame interval %0d clk_d2 cycles exceeds %0d", worst, bound));
        end
        $display("FIGURE frame_cycles %0d", worst);
        $display("FIGURE lanes %0d", lanes[2:0]);
        $display("FIGURE steady_from_ns %0.0f", load_time[2]);
        $display("FIGURE steady_to_ns %0.0f", load_time[loads_expected]);
        end_group();
    endtask

    // One case bit for bit, with the checks that its review finding needs.
    task automatic test_case();
        start_case(case_name == "" ? test_name : case_name, 1);
        begin_group($sformatf("loads and status of %s", case_name));
        follow_loads(1, loads_expected, 1, 1);
        end_group();
        case (test_name)
            "converge": begin
                check_truth(1);
                check_empty_band();
            end
            "gain_one": check_truth(1);
            "zero": check_held(7'h7F, 7'h7F, 0);
            "bin64": check_held(7'h7F, 7'h7F, 0);
            "single_tone": begin
                check_held(7'h7F, 7'h00, 1);
                check_freeze_threshold();
            end
            default: ;
        endcase
    endtask

    // The threshold case sets FRACTION where one load is solved and the next ones are frozen, so
    // a FRACTION bit that reaches the solver wrongly changes FROZEN and the coefficients. The
    // converter reset clears the solver and the maps, and the case then runs from its first frame.
    // hclk runs at 100 MHz here, a slower fabric clock than the nominal 250 MHz, so the core takes
    // the configuration bus within the first hclk cycle after each write instead of the second.
    task automatic check_freeze_threshold();
        logic [31:0] value;
        write_okay(REG_CTRL, 32'h0, "disable");
        wait_status(32'h7, 32'h3, 3 * FRAME_BOUND / 4, "IDLE after disable", value);

        begin_group("FRACTION at the freeze threshold, hclk at 100 MHz");
        hclk_ns = SLOW_HCLK_NS;
        adc_rst_n = 1'b0;
        load_case("threshold");
        repeat (40) begin
            @(posedge clk_adc);
        end
        restart_loads();
        #(period_ns * 0.43);
        adc_rst_n = 1'b1;
        wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the converter reset", value);
        configure(1'b1);
        wait_running();
        follow_loads(1, loads_expected, 0, 1);
        if (copy_frames[1][22:16] != 7'h00 || copy_frames[2][22:16] != 7'h7F) begin
            fail($sformatf("FROZEN %02h in load 1 and %02h in load 2, expected 00 and 7f", copy_frames[1][22:16],
                           copy_frames[2][22:16]));
        end
        if (load_value[1] == '0) begin
            fail("load 1 of the threshold case left the coefficients at 0");
        end
        hclk_ns = HCLK_NS;
        end_group();
    endtask

    // A band of bin 64 alone leaves every order without pairs. Such orders are skipped, so they
    // must read EMPTY and FROZEN, and the coefficients must hold what the last solved frame gave.
    task automatic check_empty_band();
        int first_empty;
        int kept_loads;
        begin_group("empty band keeps the solution");
        status_exact = 0;
        compare_loads = 0;
        kept_loads = load_count;
        if (load_value[kept_loads] == '0) begin
            fail("the coefficients are 0 before the band is emptied, so holding them shows nothing");
        end
        write_okay(REG_BAND, 32'h0040_0040, "BAND of bin 64 alone");
        first_empty = 0;
        for (int load = kept_loads + 1; load <= kept_loads + 5 && (first_empty == 0 || load <= first_empty + 1); load++) begin
            wait_load(load, 3, 1);
            check_status_irq(load);
            if (copy_frames[load][30:24] == 7'h7F) begin
                first_empty = first_empty == 0 ? load : first_empty;
                if (load_value[load] !== load_value[first_empty - 1]) begin
                    fail($sformatf("load %0d: every order empty, but the coefficients moved", load));
                end
            end else if (first_empty != 0) begin
                fail($sformatf("load %0d: EMPTY %02h after the band was emptied", load, copy_frames[load][30:24]));
            end
        end
        if (first_empty == 0) begin
            fail("no frame came with every order empty after the band was emptied");
        end else if (first_empty > kept_loads + 3) begin
            fail($sformatf("the emptied band reached load %0d only, %0d frames after the write", first_empty,
                           first_empty - kept_loads));
        end
        end_group();
    endtask

    // Zero input, a tone at a multiple of 64 and a single tone must leave every order frozen, so the
    // coefficients hold their reset value. pairs is the count that each order must show.
    task automatic check_held(input logic [6:0] frozen, input logic [6:0] empty, input int pairs);
        begin_group("every order frozen, coefficients held");
        for (int load = 1; load <= loads_expected; load++) begin
            if (load_value[load] != '0) begin
                fail($sformatf("load %0d: the coefficients moved: %s", load, coefficient_text(load_value[load])));
            end
            if (copy_frames[load][22:16] != frozen || copy_frames[load][30:24] != empty) begin
                fail($sformatf("load %0d: FROZEN %02h EMPTY %02h, expected %02h and %02h", load, copy_frames[load][22:16],
                               copy_frames[load][30:24], frozen, empty));
            end
            for (int order = 1; order <= 7; order++) begin
                if (int'(copy_pairs[load][order]) != pairs) begin
                    fail($sformatf("load %0d: PAIRS%0d is %0d, expected %0d", load, order, copy_pairs[load][order], pairs));
                end
            end
        end
        end_group();
    endtask

    // Captures restart when adc_valid drops inside a burst; the results must not change.
    task automatic test_valid_gaps();
        u_source.gap_chance = 48;
        start_case(case_name == "" ? "converge" : case_name, 1);
        begin_group("loads with valid gaps");
        follow_loads(1, loads_expected, 1, 1);
        if (u_source.gaps < 8) begin
            fail($sformatf("only %0d bursts were cut", u_source.gaps));
        end
        $display("bursts: %0d complete, %0d cut", u_source.bursts, u_source.gaps);
        end_group();
    endtask

    // Every refusal of the interface notes, the held writes, and a twiddle write while running.
    task automatic test_errors();
        logic [11:0] unmapped [10];
        logic [31:0] value;
        logic        error;
        load_case(case_name == "" ? "converge" : case_name);
        u_source.running = 1;
        bring_up();

        begin_group("unmapped offsets");
        unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h05C, 12'h07C, 12'h0A0, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
        for (int index = 0; index < 10; index++) begin
            expect_refused(1'b0, unmapped[index], 3'd2, "unmapped read");
            expect_refused(1'b1, unmapped[index], 3'd2, "unmapped write");
        end
        end_group();

        begin_group("sizes other than 32 bits");
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                expect_refused(1'b1, REG_BAND, 3'(size), "narrow or wide write");
                expect_refused(1'b0, REG_BAND, 3'(size), "narrow or wide read");
                expect_refused(1'b1, REG_IRQ_ENABLE, 3'(size), "narrow or wide write");
                expect_refused(1'b1, REG_TWIDDLE + 12'h010, 3'(size), "narrow or wide twiddle write");
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            expect_refused(1'b1, REG_BAND + 12'(offset), 3'(offset == 2 ? 1 : 0), "narrow misaligned write");
        end
        end_group();

        begin_group("misaligned addresses");
        for (int offset = 1; offset < 4; offset++) begin
            expect_refused(1'b1, REG_BAND + 12'(offset), 3'd2, "misaligned write");
            expect_refused(1'b0, REG_ID + 12'(offset), 3'd2, "misaligned read");
            expect_refused(1'b1, REG_IRQ_ENABLE + 12'(offset), 3'd2, "misaligned write");
            expect_refused(1'b1, REG_TWIDDLE + 12'(offset), 3'd2, "misaligned twiddle write");
        end
        end_group();

        begin_group("twiddle reads");
        expect_refused(1'b0, REG_TWIDDLE, 3'd2, "twiddle read");
        expect_refused(1'b0, 12'h5A4, 3'd2, "twiddle read");
        expect_refused(1'b0, 12'h7FC, 3'd2, "twiddle read");
        end_group();

        // A refused transfer followed at once by a good one: the second is taken in the second ERROR cycle.
        begin_group("refusal then transfer back to back");
        u_master.clear();
        u_master.add(1'b1, 12'h0A0, 32'hFFFF_FFFF);
        u_master.add(1'b0, REG_ID, 32'h0);
        u_master.add(1'b0, 12'h400, 32'h0);
        u_master.add(1'b1, REG_IRQ_ENABLE, 32'h1);
        u_master.add(1'b0, REG_IRQ_ENABLE, 32'h0);
        u_master.execute();
        if (!u_master.response_error[0] || u_master.response_error[1] || !u_master.response_error[2]
            || u_master.response_error[3] || u_master.response_error[4]) begin
            fail("back-to-back refusals and transfers got the wrong responses");
        end
        if (u_master.response_data[1] !== ID_VALUE || u_master.response_data[4] !== 32'h1) begin
            fail($sformatf("back to back after ERROR: ID %08h, IRQ_ENABLE %08h", u_master.response_data[1],
                           u_master.response_data[4]));
        end
        write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        for (int index = 0; index < 6; index++) begin
            read_expect(RW_ADDRESS[index], RW_RESET[index], "registers after refused writes");
        end
        end_group();

        load_twiddles();

        // A configuration write is taken at once and starts a transfer; STATUS shows it, and the
        // next configuration or twiddle write is held until it ends.
        begin_group("held writes");
        u_master.idle(20);
        u_master.clear();
        u_master.add(1'b1, REG_BAND, config_word[0]);
        u_master.add(1'b0, REG_STATUS, 32'h0);
        u_master.add(1'b1, REG_RATIO, config_word[1]);
        u_master.add(1'b1, REG_AVERAGE, config_word[2]);
        u_master.add(1'b1, REG_TWIDDLE + 12'h0C8, twiddle[50]);
        u_master.execute();
        for (int index = 0; index < 5; index++) begin
            if (u_master.response_error[index]) begin
                fail($sformatf("held writes: transfer %0d to 0x%03h got ERROR", index, u_master.request_address[index]));
            end
        end
        if (u_master.response_waits[0] != 0) begin
            fail($sformatf("a configuration write with no transfer in flight waited %0d cycles", u_master.response_waits[0]));
        end
        if (u_master.response_waits[1] != 0 || !u_master.response_data[1][2]) begin
            fail($sformatf("STATUS read behind a configuration write: %08h after %0d waits", u_master.response_data[1],
                           u_master.response_waits[1]));
        end
        for (int index = 2; index < 5; index++) begin
            if (u_master.response_waits[index] == 0) begin
                fail($sformatf("write to 0x%03h was not held behind the transfer in flight", u_master.request_address[index]));
            end
        end
        wait_status(STATUS_BUSY, 32'h0, 200, "CONFIG_BUSY after held writes", value);
        end_group();

        // A twiddle write ends only when its handshake is over, so a configuration write right
        // behind it finds no transfer in flight and completes without wait states.
        begin_group("configuration write behind a twiddle write");
        u_master.idle(20);
        u_master.clear();
        u_master.add(1'b1, REG_TWIDDLE + 12'h0CC, twiddle[51]);
        u_master.add(1'b1, REG_AVERAGE, config_word[2]);
        u_master.execute();
        if (u_master.response_error[0] || u_master.response_error[1]) begin
            fail("twiddle write or configuration write behind it got ERROR");
        end
        if (u_master.response_waits[0] == 0) begin
            fail("twiddle write completed without waiting for the core's answer");
        end
        if (u_master.response_waits[1] != 0) begin
            fail($sformatf("configuration write right behind a twiddle write waited %0d cycles",
                           u_master.response_waits[1]));
        end
        wait_status(STATUS_BUSY, 32'h0, 200, "CONFIG_BUSY after the write behind a twiddle write", value);
        end_group();

        configure(1'b1);
        wait_running();

        begin_group("twiddle writes while running");
        for (int attempt = 0; attempt < 3; attempt++) begin
            u_master.clear();
            u_master.add(1'b1, REG_TWIDDLE + 12'(4 * (37 + 90 * attempt)), ~twiddle[37 + 90 * attempt]);
            u_master.execute();
            if (!u_master.response_error[0]) begin
                fail($sformatf("twiddle write %0d while running got OKAY", attempt));
            end
            wait_load(attempt + 1, attempt == 0 ? frames_per_map() + 3 : 2, 1);
            check_status_polled(attempt + 1);
        end
        end_group();

        begin_group("loads after refused twiddle writes");
        follow_loads(4, loads_expected, 0, 1);
        end_group();

        begin_group("writes during the converter reset");
        adc_rst_n = 1'b0;
        wait_status(STATUS_READY, 32'h0, 16, "CORE_READY after adc_rst_n", value);
        for (int index = 0; index < 5; index++) begin
            u_master.write(RW_ADDRESS[index], RW_RESET[index], error);
            if (!error) begin
                fail($sformatf("write to 0x%03h during the converter reset got OKAY", RW_ADDRESS[index]));
            end
        end
        u_master.write(REG_TWIDDLE + 12'h020, twiddle[8], error);
        if (!error) begin
            fail("twiddle write during the converter reset got OKAY");
        end
        read_expect(REG_CTRL, 32'h1, "CTRL after refused writes");
        for (int index = 0; index < 4; index++) begin
            read_expect(RW_ADDRESS[index + 1], config_word[index], "configuration after refused writes");
        end
        write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE during the converter reset");
        read_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE during the converter reset");
        end_group();
    endtask

    // The converter-side reset alone, in mid-frame with a write held, and again with a held twiddle write.
    task automatic test_reset_adc();
        logic [31:0]  value;
        logic [255:0] coefficients;
        logic        error;
        realtime     released;
        realtime     ready_edge;
        int          kept_loads;
        start_case(case_name == "" ? "converge" : case_name, 0);
        begin_group("loads before the converter reset");
        follow_loads(1, 2, 0, 1);
        if (load_value[2] == '0) begin
            fail("the case leaves the coefficients at 0, so their reset cannot be seen");
        end
        end_group();

        begin_group("converter reset with a held write");
        repeat (1500) begin
            @(posedge clk_adc);
        end
        u_master.clear();
        u_master.add(1'b1, REG_FREEZE, config_word[3]);
        u_master.add(1'b1, REG_FREEZE, config_word[3] ^ 32'h0000_5A5A);
        fork
            u_master.execute();
            begin
                wait (u_master.holding);
                #(0.3);
                adc_rst_n = 1'b0;
            end
        join
        if (u_master.response_error[0]) begin
            fail("the write before the converter reset got ERROR");
        end
        if (!u_master.response_error[1] || u_master.response_waits[1] == 0) begin
            fail($sformatf("held write at the converter reset: ERROR %0b after %0d waits", u_master.response_error[1],
                           u_master.response_waits[1]));
        end
        wait_status(STATUS_READY, 32'h0, 16, "CORE_READY after adc_rst_n", value);
        read_expect(REG_CTRL, 32'h1, "CTRL kept in the converter reset");
        for (int index = 0; index < 4; index++) begin
            read_expect(RW_ADDRESS[index + 1], config_word[index], "configuration kept in the converter reset");
        end
        u_master.write(REG_BAND, config_word[0], error);
        if (!error) begin
            fail("configuration write during the converter reset got OKAY");
        end
        u_master.write(REG_TWIDDLE + 12'h100, twiddle[64], error);
        if (!error) begin
            fail("twiddle write during the converter reset got OKAY");
        end
        read_status_copy();
        judge_status_copy(2);
        kept_loads = load_count;
        repeat (200) begin
            @(posedge clk_adc);
        end
        end_group();

        // After the release CORE_READY is polled back to back, and the next cycle carries a write.
        begin_group("first access after the converter reset");
        restart_loads();
        @(posedge clk_adc);
        #(period_ns * 0.61);
        adc_rst_n = 1'b1;
        released = $realtime;
        forever begin
            u_master.clear();
            u_master.add(1'b0, REG_STATUS, 32'h0);
            u_master.execute();
            if (u_master.response_data[0][1]) begin
                break;
            end
            if ($realtime - released > 200.0) begin
                abort("CORE_READY did not return after the converter reset");
            end
        end
        ready_edge = u_master.response_accepted[0];
        $display("CORE_READY read 1 %0.2f ns after adc_rst_n rose", ready_edge - released);
        if (ready_edge - released > 16 * period_ns + 4 * hclk_ns) begin
            fail($sformatf("CORE_READY read 1 %0.2f ns after the release", ready_edge - released));
        end
        if (u_master.response_data[0][0] !== 1'b1) begin
            fail($sformatf("STATUS %08h: the core did not leave reset disabled", u_master.response_data[0]));
        end
        configure(1'b1);
        wait_running();
        end_group();

        begin_group("loads after the converter reset");
        follow_loads(1, loads_expected, 0, 1);
        end_group();

        // With scan_mode high the root muxes pass scan_clk, so the converter side runs on its rising
        // edges. A converter reset then clears the coefficient pins after a rising edge of scan_clk,
        // and no pin changes after a falling one. scan_mode changes while scan_clk is low.
        begin_group("converter reset on scan_clk");
        coefficients = {coef_skew, coef_gain};
        if (coefficients == '0) begin
            fail("the coefficients are 0 before the reset in scan mode, so their clearing cannot be seen");
        end
        @(negedge scan_clk);
        #(1.0);
        scan_mode = 1'b1;
        #(0.5);
        adc_rst_n = 1'b0;
        for (int cycle = 0; cycle < 6; cycle++) begin
            @(negedge scan_clk);
            #(1.0);
            if ({coef_skew, coef_gain} !== coefficients) begin
                fail($sformatf("coefficient pins changed after falling edge %0d of scan_clk: %s", cycle + 1,
                               coefficient_text({coef_skew, coef_gain})));
            end
            @(posedge scan_clk);
            #(1.0);
            coefficients = {coef_skew, coef_gain};
        end
        if (coefficients !== '0) begin
            fail($sformatf("converter reset in scan mode left %s", coefficient_text(coefficients)));
        end
        @(negedge scan_clk);
        #(1.0);
        scan_mode = 1'b0;
        repeat (40) begin
            @(posedge clk_adc);
        end
        restart_loads();
        #(period_ns * 0.37);
        adc_rst_n = 1'b1;
        wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the converter reset in scan mode", value);
        end_group();

        begin_group("converter reset with a held twiddle write");
        write_okay(REG_CTRL, 32'h0, "disable");
        wait_status(32'h7, 32'h3, 4 * FRAME_BOUND / 4, "IDLE after disable", value);
        u_master.clear();
        u_master.add(1'b1, REG_TWIDDLE + 12'h014, twiddle[5]);
        fork
            u_master.execute();
            begin
                wait (u_master.holding);
                #(0.3);
                adc_rst_n = 1'b0;
            end
        join
        if (!u_master.response_error[0]) begin
            fail("twiddle write held at the converter reset got OKAY");
        end
        repeat (40) begin
            @(posedge clk_adc);
        end
        restart_loads();
        #(period_ns * 0.29);
        adc_rst_n = 1'b1;
        wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the second converter reset", value);
        read_expect(REG_CTRL, 32'h0, "CTRL after the second converter reset");
        hclk_cycles(200);
        if (load_count != 0) begin
            fail("coef_load after the converter reset with the tracker disabled");
        end
        end_group();
    endtask

    // The bus reset alone: during a status update, then during a configuration transfer.
    task automatic test_reset_ahb();
        logic [31:0] value;
        logic        error;
        logic        line;
        int          kept_loads;
        start_case(case_name == "" ? "converge" : case_name, 1);
        begin_group("loads before the bus reset");
        follow_loads(1, 1, 1, 1);
        end_group();

        begin_group("bus reset during a status update");
        read_expect(REG_ID, ID_VALUE, "ID");
        wait_load(2, 2, 1);
        hclk_cycles(1);
        hresetn = 1'b0;
        hclk_cycles(8);
        hresetn = 1'b1;
        u_master.clear();
        u_master.add(1'b0, REG_ID, 32'h0);
        u_master.add(1'b0, REG_FRAMES, 32'h0);
        u_master.execute();
        value = u_master.response_data[1];
        if (u_master.response_error[0] || u_master.response_data[0] !== ID_VALUE) begin
            fail($sformatf("first read after the bus reset: ERROR %0b, ID %08h", u_master.response_error[0],
                           u_master.response_data[0]));
        end
        if (value != 32'h0 && value !== status_word[2][31:0]) begin
            fail($sformatf("FRAMES reads %08h after the bus reset, neither 0 nor the copy of load 2", value));
        end
        $display("FRAMES after the bus reset: %08h", value);
        for (int index = 0; index < 6; index++) begin
            read_expect(RW_ADDRESS[index], RW_RESET[index], "register after the bus reset");
        end
        read_status(value);
        if (value[1:0] !== 2'b10) begin
            fail($sformatf("STATUS %08h after the bus reset: the core must still be running", value));
        end
        end_group();

        begin_group("loads after the bus reset");
        follow_loads(3, 3, 0, 1);
        sample_irq(line);
        read_expect(REG_IRQ_STATUS, 32'h1, "UPDATE after the bus reset");
        if (line) begin
            fail("irq high with IRQ_ENABLE back at 0");
        end
        write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
        sample_irq(line);
        if (!line) begin
            fail("irq low with UPDATE and IRQ_ENABLE set");
        end
        end_group();

        // The writes copy the configuration that the core already runs, so a copy that the core
        // takes changes nothing. The second write is held behind the first one's transfer when
        // hresetn falls, with irq high, and the master must see the reset values at the next edge.
        // The first write after the release disables the tracker with the reset values, so the
        // loads after it are no longer those of the case.
        begin_group("bus reset during a configuration transfer");
        repeat (2000) begin
            @(posedge clk_adc);
        end
        u_master.clear();
        u_master.add(1'b1, REG_FREEZE, config_word[3]);
        u_master.add(1'b1, REG_FREEZE, config_word[3]);
        fork
            u_master.execute();
            begin
                wait (u_master.holding);
                @(posedge hclk);
                #(1.5);
                if (hreadyout !== 1'b0 || irq !== 1'b1) begin
                    fail($sformatf("before the bus reset: hreadyout %0b irq %0b, expected a held write and irq high",
                                   hreadyout, irq));
                end
                hresetn = 1'b0;
                #(2.0);
                if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0) begin
                    fail($sformatf("first hclk edge of the bus reset: hreadyout %0b hresp %0b hrdata %08h irq %0b",
                                   hreadyout, hresp, hrdata, irq));
                end
            end
        join
        if (u_master.response_error[0] || u_master.response_error[1]) begin
            fail("ERROR for a write before or at the bus reset");
        end
        hclk_cycles(6);
        hresetn = 1'b1;
        u_master.write(REG_CTRL, 32'h0, error);
        compare_loads = 0;
        status_exact = 0;
        if (error) begin
            fail("first configuration write after the bus reset got ERROR");
        end
        for (int index = 0; index < 6; index++) begin
            read_expect(RW_ADDRESS[index], RW_RESET[index], "register after the bus reset");
        end
        wait_status(STATUS_IDLE, STATUS_IDLE, 3 * FRAME_BOUND / 4, "IDLE after disable", value);
        end_group();

        begin_group("configuration after the bus reset");
        kept_loads = load_count;
        hclk_cycles(FRAME_BOUND / 4);
        if (load_count != kept_loads) begin
            fail("coef_load after IDLE was set");
        end
        configure(1'b1);
        wait_running();
        follow_loads(kept_loads + 1, kept_loads + 1, 0, 1);
        end_group();
    endtask

    // Reset values, writable bits, bursts, a stalled bus, RW1C, irq and IDLE.
    task automatic test_registers();
        logic [31:0] value;
        logic        error;
        logic        line;
        logic [31:0] patterns [4];
        logic [11:0] read_only [20];
        logic [31:0] previous;
        int          kept_loads;
        load_case(case_name == "" ? "folded" : case_name);
        u_source.running = 1;
        bring_up();

        begin_group("reset values");
        read_expect(REG_ID, ID_VALUE, "ID");
        for (int index = 0; index < 6; index++) begin
            read_expect(RW_ADDRESS[index], RW_RESET[index], "reset value");
        end
        read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
        read_expect(REG_STATUS, 32'h3, "STATUS after both resets");
        read_expect(REG_FRAMES, 32'h0, "FRAMES reset value");
        for (int order = 1; order <= 7; order++) begin
            read_expect(REG_PAIRS1 + 12'(4 * (order - 1)), 32'h0, "PAIRS reset value");
        end
        for (int index = 0; index < 8; index++) begin
            read_expect(REG_COEF0 + 12'(4 * index), 32'h0, "COEF reset value");
        end
        u_master.read(REG_LANES, value, error);
        if (error || (value !== 32'h1 && value !== 32'h2)) begin
            fail($sformatf("LANES reads %08h; the RTL supports 1 and 2 lanes", value));
        end
        end_group();

        // BAND to FREEZE and IRQ_ENABLE: written bits read back, reserved bits read 0. CTRL is left
        // at 0 here, because setting it starts the tracker.
        begin_group("writable bits");
        patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int index = 1; index < 6; index++) begin
                if (index == 5) begin
                    wait_status(STATUS_BUSY, 32'h0, 100, "transfers ended", value);
                end
                u_master.clear();
                u_master.add(1'b1, RW_ADDRESS[index], patterns[pattern]);
                u_master.add(1'b0, REG_STATUS, 32'h0);
                u_master.add(1'b0, RW_ADDRESS[index], 32'h0);
                u_master.execute();
                if (u_master.response_error[0] || u_master.response_error[1] || u_master.response_error[2]) begin
                    fail($sformatf("write and read of 0x%03h got ERROR", RW_ADDRESS[index]));
                end
                if (u_master.response_data[2] !== (patterns[pattern] & RW_MASK[index])) begin
                    fail($sformatf("0x%03h reads %08h after writing %08h", RW_ADDRESS[index], u_master.response_data[2],
                                   patterns[pattern]));
                end
                if (index < 5 && !u_master.response_data[1][2]) begin
                    fail($sformatf("CONFIG_BUSY not set right after a write to 0x%03h", RW_ADDRESS[index]));
                end
                if (index == 5 && u_master.response_data[1][2]) begin
                    fail("a write to IRQ_ENABLE started a configuration transfer");
                end
            end
        end
        wait_status(32'h7, 32'h3, 100, "STATUS after the writes", value);
        for (int index = 1; index < 6; index++) begin
            write_okay(RW_ADDRESS[index], RW_RESET[index], "restoring reset values");
        end
        end_group();

        // A write to a read-only register may be ignored or refused, but must change nothing.
        begin_group("read-only registers");
        read_only = '{REG_ID, REG_STATUS, REG_LANES, REG_FRAMES, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
                      12'h058, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098, 12'h09C, REG_IRQ_STATUS};
        for (int index = 0; index < 20; index++) begin
            u_master.read(read_only[index], previous, error);
            u_master.write(read_only[index], 32'hFFFF_FFFF, error);
            hclk_cycles(12);
            u_master.read(read_only[index], value, error);
            if (value !== previous) begin
                fail($sformatf("write to read-only 0x%03h changed it from %08h to %08h", read_only[index], previous, value));
            end
        end
        wait_status(32'h7, 32'h3, 100, "STATUS after the read-only writes", value);
        end_group();

        // hburst is ignored: an incrementing burst is single transfers, SEQ like NONSEQ.
        begin_group("bursts");
        u_master.clear();
        u_master.add(1'b0, REG_BAND, 32'h0, 3'd2, NONSEQ, 3'd3);
        u_master.add(1'b0, REG_RATIO, 32'h0, 3'd2, SEQ, 3'd3);
        u_master.add(1'b0, REG_AVERAGE, 32'h0, 3'd2, SEQ, 3'd3);
        u_master.add(1'b0, REG_FREEZE, 32'h0, 3'd2, SEQ, 3'd3);
        u_master.add(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, NONSEQ, 3'd1);
        u_master.add(1'b1, REG_IRQ_ENABLE, 32'h0, 3'd2, SEQ, 3'd1);
        u_master.add(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, SEQ, 3'd1);
        u_master.add(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2, SEQ, 3'd1);
        u_master.add(1'b1, REG_BAND, config_word[0], 3'd2, NONSEQ, 3'd1);
        u_master.add(1'b1, REG_RATIO, config_word[1], 3'd2, SEQ, 3'd1);
        u_master.execute();
        for (int index = 0; index < 4; index++) begin
            if (u_master.response_data[index] !== RW_RESET[index + 1] || u_master.response_waits[index] != 0) begin
                fail($sformatf("burst read %0d: %08h after %0d waits", index, u_master.response_data[index],
                               u_master.response_waits[index]));
            end
        end
        if (u_master.response_data[7] !== 32'h1) begin
            fail($sformatf("IRQ_ENABLE reads %08h after a write burst", u_master.response_data[7]));
        end
        if (u_master.response_waits[9] == 0) begin
            fail("the second configuration write of a burst was not held");
        end
        for (int index = 0; index < 10; index++) begin
            if (u_master.response_error[index]) begin
                fail($sformatf("burst transfer %0d got ERROR", index));
            end
        end
        write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        end_group();

        // Another slave holds the bus with hready low while a write to this one waits in its
        // address phase. A slave that took it early would answer while the other one is still busy.
        begin_group("bus held by another slave");
        wait_status(STATUS_BUSY, 32'h0, 100, "transfers ended", value);
        u_master.clear();
        u_master.add_foreign(3);
        u_master.add(1'b1, REG_AVERAGE, config_word[2]);
        u_master.add_foreign(2);
        u_master.add(1'b1, REG_IRQ_ENABLE, 32'h1);
        u_master.add(1'b0, REG_IRQ_ENABLE, 32'h0);
        u_master.add_foreign(1);
        u_master.add(1'b0, REG_AVERAGE, 32'h0);
        u_master.execute();
        if (u_master.response_error[1] || u_master.response_error[3] || u_master.response_data[4] !== 32'h1
            || u_master.response_data[6] !== config_word[2]) begin
            fail($sformatf("transfers behind another slave: IRQ_ENABLE %08h, AVERAGE %08h", u_master.response_data[4],
                           u_master.response_data[6]));
        end
        u_master.write(REG_IRQ_ENABLE, 32'h0, error);
        end_group();

        load_twiddles();
        restart_loads();
        compare_loads = 1;
        configure(1'b1);
        wait_running();

        // UPDATE is set by each new frame count and cleared by writing 1; irq is UPDATE and IRQ_ENABLE.
        begin_group("interrupt");
        follow_loads(1, 1, 0, 1);
        read_expect(REG_IRQ_STATUS, 32'h1, "UPDATE after the first frame");
        sample_irq(line);
        if (line) begin
            fail("irq high with IRQ_ENABLE at 0");
        end
        write_okay(REG_IRQ_STATUS, 32'h0, "writing 0 to UPDATE");
        read_expect(REG_IRQ_STATUS, 32'h1, "UPDATE after writing 0");
        write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
        sample_irq(line);
        if (!line) begin
            fail("irq low with UPDATE and IRQ_ENABLE set");
        end
        write_okay(REG_IRQ_STATUS, 32'hFFFF_FFFF, "clearing UPDATE");
        sample_irq(line);
        if (line) begin
            fail("irq high after UPDATE was cleared");
        end
        read_expect(REG_IRQ_STATUS, 32'h0, "UPDATE after writing 1");
        follow_loads(2, 2, 1, 1);
        write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        wait_load(3, 2, 1);
        hclk_cycles(STATUS_BOUND);
        read_expect(REG_IRQ_STATUS, 32'h1, "UPDATE with irq masked");
        sample_irq(line);
        if (line) begin
            fail("irq high with IRQ_ENABLE cleared");
        end
        end_group();

        // Frames already captured complete after ENABLE is cleared; then IDLE is set and stays set.
        begin_group("IDLE after disable");
        write_okay(REG_CTRL, 32'h0, "disable");
        wait_status(STATUS_IDLE, STATUS_IDLE, 3 * FRAME_BOUND / 4, "IDLE after disable", value);
        kept_loads = load_count;
        for (int step = 0; step < FRAME_BOUND / 40; step++) begin
            read_status(value);
            if (value !== 32'h3) begin
                fail($sformatf("STATUS %08h after IDLE was set", value));
            end
            u_master.idle(8);
        end
        if (load_count != kept_loads) begin
            fail("coef_load after IDLE was set");
        end
        write_okay(REG_TWIDDLE + 12'h3FC, twiddle[255], "twiddle write while idle");
        end_group();
    endtask

    task automatic finish_run();
        int found;
        found = total_errors();
        $display("status copies checked: %0d, register reads checked against the last write: %0d", status_checked,
                 u_monitor.reads_checked);
        if (found == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in test %s", found, test_name);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        real half;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", cases_folder));
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns <= 0.1) begin
                $display("ERROR: +period_ns=%f", period_ns);
                $display("BENCH FAIL");
                $finish;
            end
        end
        half = real'($rtoi(period_ns * 500.0)) / 1000.0;
        adc_high_ns = half;
        adc_low_ns = period_ns - half;
        adc_sample_ns = 0.75 * period_ns;
        u_source.drive_ns = 0.25 * period_ns;
        $display("test %s, clk_adc %0.6f ns", test_name, period_ns);
        fork
            run_adc_clock();
            run_hclk();
            run_scan_clock();
        join_none
        fork
            begin
                #(watchdog_ns);
                abort("watchdog");
            end
        join_none

        // Both resets fall just after time 0, so that their asynchronous clears see an edge.
        #(0.1);
        adc_rst_n = 1'b0;
        hresetn = 1'b0;
        case (test_name)
            "workload": test_workload();
            "converge", "gain_one", "bin64", "zero", "single_tone", "folded": test_case();
            "valid_gaps": test_valid_gaps();
            "errors": test_errors();
            "reset_adc": test_reset_adc();
            "reset_ahb": test_reset_ahb();
            "registers": test_registers();
            default: abort($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
