--- a/tb/ahb_monitor.sv
+++ b/tb/ahb_monitor.sv
@@ -17,7 +17,7 @@
 
     // CTRL, BAND, RATIO, AVERAGE, FREEZE, IRQ_ENABLE
     localparam logic [31:0] RESET_VALUE [6] = '{32'h0, 32'h01FF_0000, 32'h0000_1000, 32'h0006_0402, 32'h0000_0100, 32'h0};
-    localparam logic [31:0] WRITABLE [6] = '{32'h1, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};
+    localparam logic [31:0] WRITABLE [6] = '{32'h3, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};
 
     logic [31:0] expected [6];
     int          errors = 0;
@@ -60,7 +60,7 @@
                 if (!hresp && pending_size != 3'd2) begin
                     errors++;
                     $display("ERROR %0.3f ns: access of size %0d to 0x%03h got OKAY", $realtime, pending_size, pending_address);
-                end else if (!hresp && pending_address == 12'h000 && !pending_write && hrdata !== 32'h484D_0001) begin
+                end else if (!hresp && pending_address == 12'h000 && !pending_write && hrdata !== 32'h484D_0002) begin
                     errors++;
                     $display("ERROR %0.3f ns: ID reads %08h", $realtime, hrdata);
                 end else if (!hresp && index >= 0 && pending_write) begin
--- a/tb/hopak_mmt_tb.sv
+++ b/tb/hopak_mmt_tb.sv
@@ -16,7 +16,7 @@
     localparam logic [11:0] REG_COEF0 = 12'h080;
     localparam logic [11:0] REG_TWIDDLE = 12'h400;
 
-    localparam logic [31:0] ID_VALUE = 32'h484D_0001;
+    localparam logic [31:0] ID_VALUE = 32'h484D_0002;
     localparam logic [31:0] STATUS_IDLE = 32'h1;
     localparam logic [31:0] STATUS_READY = 32'h2;
     localparam logic [31:0] STATUS_BUSY = 32'h4;
@@ -24,7 +24,7 @@
     // CTRL to IRQ_ENABLE: offsets, reset values and writable bits
     localparam logic [11:0] RW_ADDRESS [6] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
     localparam logic [31:0] RW_RESET [6] = '{32'h0, 32'h01FF_0000, 32'h0000_1000, 32'h0006_0402, 32'h0000_0100, 32'h0};
-    localparam logic [31:0] RW_MASK [6] = '{32'h1, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};
+    localparam logic [31:0] RW_MASK [6] = '{32'h3, 32'h01FF_01FF, 32'h0000_FFFF, 32'h000F_0F0F, 32'h0000_FFFF, 32'h1};
 
     localparam logic [1:0] NONSEQ = 2'b10;
     localparam logic [1:0] SEQ = 2'b11;
@@ -35,6 +35,7 @@
     localparam int  MOST_LOADS = 256;
     localparam int  FRAME_BOUND = 9000;     // clk_adc cycles per frame at one lane, with margin
     localparam int  STATUS_BOUND = 1200;    // hclk cycles from coef_load to the status copy
+    localparam int  APPLY_BOUND = 3584;     // clk_d2 cycles from a configuration write to its effect
 
     // PORTS
     logic         clk_adc = 1'b0;
@@ -324,6 +325,17 @@
     logic [255:0] pins_last = '0;
     logic         load_last = 1'b0;
 
+    // HOLD
+    // A write that changes HOLD takes effect within one frame interval, so a solve that ends in that
+    // time may load either way. After it, every update is an error while the hold is wanted.
+    logic         hold_wanted = 1'b0;
+    realtime      hold_written = 0.0;
+    bit           compare_frames = 0;       // loads and status of frame j against line j of the case
+    int           frame_seen = 0;           // frame count of the last status copy
+    bit           frame_known = 0;          // the next copy must count frame_seen + 1
+    int           loads_seen = 0;           // load_count when that copy was read
+    realtime      copy_seen = 0.0;
+
     // STROBES AND BACK-END SAMPLERS
     int           strobe_cycles = 0;        // cycles of the strobe in progress, 0 between strobes
     bit           strobe_update = 0;        // the strobe in progress rose out of reset
@@ -350,12 +362,20 @@
         load_cycle[0] = adc_cycle;
     endfunction
 
+    function automatic realtime hold_settled();
+        return hold_written + APPLY_BOUND * 2.0 * period_ns;
+    endfunction
+
     function automatic void count_load(logic [255:0] pins);
         if (load_count + 1 < MOST_LOADS) begin
             load_count++;
             load_cycle[load_count] = adc_cycle;
             load_time[load_count] = $realtime;
             load_value[load_count] = pins;
+            if (hold_wanted && $realtime > hold_settled()) begin
+                fail($sformatf("coef_load while HOLD was applied, %0.0f ns after it had to take effect",
+                               $realtime - hold_settled()));
+            end
             if (compare_loads && load_count <= loads_expected && pins !== expect_word[load_count]) begin
                 fail($sformatf("load %0d of case %s:\n    expected %s\n    got      %s", load_count, case_name,
                                coefficient_text(expect_word[load_count]), coefficient_text(pins)));
@@ -615,12 +635,12 @@
 
     // Writes BAND, RATIO, AVERAGE and FREEZE back to back, then CTRL, and reads them back. Every
     // write after the first meets a transfer in flight, so it must be held and then taken.
-    task automatic configure(input logic enable);
+    task automatic configure(input logic [31:0] control);
         logic [31:0] values [5];
         logic [11:0] addresses [5];
         begin_group("configuration");
         addresses = '{REG_BAND, REG_RATIO, REG_AVERAGE, REG_FREEZE, REG_CTRL};
-        values = '{config_word[0], config_word[1], config_word[2], config_word[3], {31'h0, enable}};
+        values = '{config_word[0], config_word[1], config_word[2], config_word[3], control};
         u_master.clear();
         for (int index = 0; index < 5; index++) begin
             u_master.add(1'b1, addresses[index], values[index]);
@@ -841,6 +861,114 @@
         wait_status(32'h7, STATUS_READY, 200, "tracker enabled", value);
     endtask
 
+    // FRAMES DURING A HOLD
+    function automatic void hold_changed(input logic wanted, input realtime written);
+        hold_wanted = wanted;
+        hold_written = written;
+    endfunction
+
+    task automatic write_control(input logic [31:0] value, input string what);
+        logic [31:0] status;
+        write_okay(REG_CTRL, value, what);
+        hold_changed(value[1], $realtime);
+        wait_status(STATUS_BUSY, 32'h0, 200, what, status);
+    endtask
+
+    // Sets irq up for follow_frames. With exact, the case runs from its first frame after a converter
+    // reset, so the count restarts from 1 although the status copy still holds the old one.
+    task automatic start_frames(input bit exact);
+        logic [31:0] value;
+        logic        error;
+        write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
+        do begin
+            write_okay(REG_IRQ_STATUS, 32'h1, "clearing UPDATE");
+            u_master.read(REG_FRAMES, value, error);
+            frame_seen = int'(value[15:0]);
+            u_master.read(REG_IRQ_STATUS, value, error);
+        end while (value[0]);
+        frame_known = exact || frame_seen != 0;
+        if (exact) begin
+            frame_seen = 0;
+        end
+        loads_seen = load_count;
+        copy_seen = $realtime;
+        compare_frames = exact;
+    endtask
+
+    // Follows count frames by their status copies, each announced by irq, with bus traffic in between.
+    // A load between two copies belongs to the later frame. Once a cleared HOLD has settled, every
+    // frame whose solve ends after that must load. A copy arrives after the last sample of irq low,
+    // so that sample bounds the end of the next solve from below.
+    task automatic follow_frames(input int count, input int first_frames, input string what);
+        logic         line;
+        longint       limit;
+        int           frame;
+        int           loads;
+        logic [31:0]  value;
+        logic         error;
+        logic [255:0] seen;
+        realtime      quiet;
+        for (int step = 0; step < count; step++) begin
+            limit = adc_cycle + longint'(step == 0 ? first_frames : 2) * FRAME_BOUND;
+            quiet = $realtime;
+            sample_irq(line);
+            while (!line) begin
+                if (adc_cycle > limit) begin
+                    abort($sformatf("%s: no irq for a frame after frame %0d", what, frame_seen));
+                end
+                quiet = $realtime;
+                traffic(1);
+                sample_irq(line);
+            end
+            read_status_copy();
+            frame = int'(status_copy[0][15:0]);
+            loads = load_count - loads_seen;
+            if (status_copy[16] !== status_copy[0]) begin
+                fail($sformatf("%s: FRAMES changed from %08h to %08h within one status read", what, status_copy[0],
+                               status_copy[16]));
+            end
+            if (frame_known && frame != frame_seen + 1) begin
+                fail($sformatf("%s: FRAMES went from %0d to %0d", what, frame_seen, frame));
+            end
+            if (loads > 1) begin
+                fail($sformatf("%s: %0d coef_load strobes for frame %0d", what, loads, frame));
+            end
+            if (loads == 0 && !hold_wanted && copy_seen > hold_settled()) begin
+                fail($sformatf("%s: frame %0d did not load after HOLD was cleared", what, frame));
+            end
+            if (loads > 0 && compare_frames && frame <= loads_expected && load_value[load_count] !== expect_word[frame]) begin
+                fail($sformatf("%s: frame %0d of case %s:\n    expected %s\n    got      %s", what, frame, case_name,
+                               coefficient_text(expect_word[frame]), coefficient_text(load_value[load_count])));
+            end
+            if (compare_frames && frame >= 1 && frame <= loads_expected) begin
+                for (int index = 0; index < 8; index++) begin
+                    seen[32*index +: 32] = status_copy[index];
+                end
+                if (seen !== status_word[frame]) begin
+                    fail($sformatf("%s: FRAMES and PAIRS of frame %0d differ from the case: FRAMES %08h, expected %08h",
+                                   what, frame, status_copy[0], status_word[frame][31:0]));
+                end
+            end
+            for (int index = 0; index < 8; index++) begin
+                if (status_copy[8 + index] !== {load_value[load_count][128 + 16*index +: 16],
+                                                load_value[load_count][16*index +: 16]}) begin
+                    fail($sformatf("%s: frame %0d: COEF%0d reads %08h, the pins hold %04h_%04h", what, frame, index,
+                                   status_copy[8 + index], load_value[load_count][128 + 16*index +: 16],
+                                   load_value[load_count][16*index +: 16]));
+                end
+            end
+            u_master.read(REG_IRQ_STATUS, value, error);
+            if (error || value !== 32'h1) begin
+                fail($sformatf("%s: frame %0d: IRQ_STATUS reads %08h with irq high", what, frame, value));
+            end
+            write_okay(REG_IRQ_STATUS, 32'h1, "clearing UPDATE");
+            frame_seen = frame;
+            frame_known = 1;
+            loads_seen = load_count;
+            copy_seen = quiet;
+        end
+    endtask
+
     // STANDARD START
     task automatic start_case(input string name, input bit use_irq);
         load_case(name);
@@ -1462,6 +1590,8 @@
         adc_rst_n = 1'b1;
         wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the converter reset in a copy cycle", value);
         end_group();
+
+        check_hold_converter_reset();
     endtask
 
     // The bus reset alone: during a status update, then during a configuration transfer.
@@ -1575,6 +1705,8 @@
         wait_running();
         follow_loads(kept_loads + 1, kept_loads + 1, 0, 1);
         end_group();
+
+        check_hold_bus_reset();
     endtask
 
     // Reset values, writable bits, bursts, a stalled bus, RW1C, irq and IDLE.
@@ -1645,6 +1777,24 @@
         end
         end_group();
 
+        // HOLD alone starts no capture, so the tracker stays idle.
+        begin_group("CTRL read-back of HOLD");
+        wait_status(STATUS_BUSY, 32'h0, 100, "transfers ended", value);
+        u_master.clear();
+        u_master.add(1'b1, REG_CTRL, 32'hFFFF_FFFE);
+        u_master.add(1'b0, REG_CTRL, 32'h0);
+        u_master.execute();
+        if (u_master.response_error[0] || u_master.response_error[1]) begin
+            fail("write or read of CTRL got ERROR");
+        end else if (u_master.response_data[1] !== 32'h2) begin
+            fail($sformatf("CTRL reads %08h after writing FFFFFFFE, expected HOLD alone", u_master.response_data[1]));
+        end
+        wait_status(32'h7, 32'h3, 100, "STATUS with HOLD alone", value);
+        write_okay(REG_CTRL, 32'h0, "clearing HOLD");
+        read_expect(REG_CTRL, 32'h0, "CTRL after clearing HOLD");
+        wait_status(32'h7, 32'h3, 100, "STATUS after clearing HOLD", value);
+        end_group();
+
         // A write to a read-only register may be ignored or refused, but must change nothing.
         begin_group("read-only registers");
         read_only = '{REG_ID, REG_STATUS, REG_LANES, REG_FRAMES, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
@@ -1771,6 +1921,193 @@
         end
         write_okay(REG_TWIDDLE + 12'h3FC, twiddle[255], "twiddle write while idle");
         end_group();
+
+        check_hold_traffic();
+    endtask
+
+    // HOLD IN TRAFFIC
+    // The workload case from its first frame: HOLD written with ENABLE, cleared, set again while the
+    // coefficients load, and cleared by a write held behind a transfer in flight. Nine frames stay
+    // within the case's ten, so every load and status copy is compared with the frame it came from.
+    task automatic check_hold_traffic();
+        logic [31:0] value;
+        adc_rst_n = 1'b0;
+        load_case("workload");
+        repeat (40) begin
+            @(posedge clk_adc);
+        end
+        restart_loads();
+        compare_loads = 0;
+        status_exact = 0;
+        #(period_ns * 0.41);
+        adc_rst_n = 1'b1;
+        wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the converter reset", value);
+
+        // The hold is applied with the enable, before any solve, so no frame may load.
+        begin_group("HOLD written with ENABLE");
+        start_frames(1);
+        configure(32'h3);
+        hold_changed(1'b1, 0.0);
+        wait_running();
+        follow_frames(2, frames_per_map() + 3, "HOLD with ENABLE");
+        if (load_count != 0 || {coef_skew, coef_gain} != '0) begin
+            fail($sformatf("HOLD with ENABLE: %0d loads, pins %s", load_count, coefficient_text({coef_skew, coef_gain})));
+        end
+        end_group();
+
+        begin_group("HOLD cleared");
+        write_control(32'h1, "clearing HOLD");
+        follow_frames(2, 2, "HOLD cleared");
+        if (load_count == 0 || load_value[load_count] == '0) begin
+            fail("the coefficient pins did not change after HOLD was cleared");
+        end
+        end_group();
+
+        begin_group("HOLD set in traffic");
+        write_control(32'h3, "setting HOLD in traffic");
+        follow_frames(3, 2, "HOLD set in traffic");
+        read_expect(REG_CTRL, 32'h3, "CTRL read-back of HOLD");
+        end_group();
+
+        begin_group("HOLD cleared behind a transfer in flight");
+        u_master.clear();
+        u_master.add(1'b1, REG_BAND, config_word[0]);
+        u_master.add(1'b1, REG_CTRL, 32'h1);
+        u_master.execute();
+        hold_changed(1'b0, u_master.response_done[1]);
+        if (u_master.response_error[0] || u_master.response_error[1]) begin
+            fail("BAND or CTRL write behind it got ERROR");
+        end
+        if (u_master.response_waits[1] == 0) begin
+            fail("the CTRL write was not held behind the BAND transfer in flight");
+        end
+        wait_status(STATUS_BUSY, 32'h0, 200, "CONFIG_BUSY after the CTRL write", value);
+        read_expect(REG_CTRL, 32'h1, "CTRL after the held write");
+        follow_frames(2, 2, "HOLD cleared by a held write");
+        end_group();
+
+        write_control(32'h0, "disable");
+        wait_status(STATUS_IDLE, STATUS_IDLE, 3 * FRAME_BOUND / 4, "IDLE after disable", value);
+    endtask
+
+    // BUS RESET DURING A HOLD
+    // hresetn clears the register but not the applied hold. The next configuration write applies the
+    // whole register file, so a BAND write ends the hold and the enable, while a CTRL write with
+    // HOLD keeps it. The first transfer after each release is in its first cycle.
+    task automatic check_hold_bus_reset();
+        logic [31:0] value;
+        int          kept_loads;
+        compare_loads = 0;
+        status_exact = 0;
+        begin_group("bus reset during a hold, then BAND");
+        start_frames(0);
+        write_control(32'h3, "setting HOLD");
+        follow_frames(3, 2, "hold before the bus reset");
+        hclk_cycles(300);
+        hresetn = 1'b0;
+        hclk_cycles(8);
+        hresetn = 1'b1;
+        read_expect(REG_CTRL, 32'h0, "first access after the bus reset, HOLD");
+        start_frames(0);
+        follow_frames(1, 2, "hold kept through the bus reset");
+        kept_loads = load_count;
+        write_okay(REG_BAND, config_word[0], "BAND after the bus reset");
+        hold_changed(1'b0, $realtime);
+        wait_status(STATUS_IDLE, STATUS_IDLE, 3 * FRAME_BOUND / 4, "IDLE after the BAND write", value);
+        if (load_count == kept_loads) begin
+            fail("no coef_load for the frames completed after the BAND write ended the hold");
+        end
+        read_status_copy();
+        for (int index = 0; index < 8; index++) begin
+            if (status_copy[8 + index] !== {load_value[load_count][128 + 16*index +: 16],
+                                            load_value[load_count][16*index +: 16]}) begin
+                fail($sformatf("after the BAND write: COEF%0d reads %08h", index, status_copy[8 + index]));
+            end
+        end
+        read_expect(REG_CTRL, 32'h0, "CTRL after the BAND write");
+        configure(32'h1);
+        wait_running();
+        wait_load(load_count + 1, frames_per_map() + 3, 1);
+        end_group();
+
+        begin_group("bus reset during a hold, then CTRL with HOLD");
+        start_frames(0);
+        write_control(32'h3, "setting HOLD");
+        follow_frames(3, 2, "hold before the second bus reset");
+        hclk_cycles(300);
+        hresetn = 1'b0;
+        hclk_cycles(8);
+        hresetn = 1'b1;
+        write_okay(REG_CTRL, 32'h3, "first access after the bus reset, CTRL with HOLD");
+        wait_status(STATUS_BUSY, 32'h0, 200, "CONFIG_BUSY after the CTRL write", value);
+        read_expect(REG_CTRL, 32'h3, "CTRL with HOLD after the bus reset");
+        start_frames(0);
+        follow_frames(2, 2, "hold kept by CTRL after the bus reset");
+        configure(32'h3);
+        follow_frames(1, 2, "hold through the configuration writes");
+        write_control(32'h1, "clearing HOLD after the bus reset");
+        follow_frames(2, 2, "HOLD cleared after the bus reset");
+        end_group();
+    endtask
+
+    // CONVERTER RESET DURING A HOLD
+    // adc_rst_n clears the applied hold and the enable but not the register, which still reads HOLD.
+    task automatic check_hold_converter_reset();
+        logic [31:0] value;
+        realtime     released;
+        begin_group("converter reset during a hold");
+        restart_loads();
+        compare_loads = 0;
+        status_exact = 0;
+        start_frames(1);
+        configure(32'h1);
+        hold_changed(1'b0, $realtime);
+        wait_running();
+        follow_frames(2, frames_per_map() + 3, "loads before the hold");
+        write_control(32'h3, "setting HOLD");
+        follow_frames(3, 2, "hold before the converter reset");
+        repeat (1500) begin
+            @(posedge clk_adc);
+        end
+        adc_rst_n = 1'b0;
+        hold_changed(1'b0, $realtime);
+        wait_status(STATUS_READY, 32'h0, 16, "CORE_READY after adc_rst_n", value);
+        read_expect(REG_CTRL, 32'h3, "HOLD kept in the register through the converter reset");
+        repeat (200) begin
+            @(posedge clk_adc);
+        end
+        end_group();
+
+        begin_group("first access after the converter reset, HOLD");
+        restart_loads();
+        @(posedge clk_adc);
+        #(period_ns * 0.53);
+        adc_rst_n = 1'b1;
+        released = $realtime;
+        forever begin
+            u_master.clear();
+            u_master.add(1'b0, REG_STATUS, 32'h0);
+            u_master.execute();
+            if (u_master.response_data[0][1]) begin
+                break;
+            end
+            if ($realtime - released > 200.0) begin
+                abort("CORE_READY did not return after the converter reset");
+            end
+        end
+        read_expect(REG_CTRL, 32'h3, "first access after the converter reset, CTRL");
+        read_expect(REG_STATUS, 32'h3, "STATUS after the converter reset during a hold");
+        end_group();
+
+        begin_group("CTRL written again after the converter reset");
+        start_frames(1);
+        write_control(32'h1, "enabling without HOLD");
+        follow_frames(2, frames_per_map() + 3, "loads after the converter reset");
+        write_control(32'h3, "setting HOLD again");
+        follow_frames(2, 2, "HOLD set again");
+        write_control(32'h0, "disable");
+        wait_status(STATUS_IDLE, STATUS_IDLE, 3 * FRAME_BOUND / 4, "IDLE after disable", value);
+        end_group();
     endtask
 
     task automatic finish_run();
