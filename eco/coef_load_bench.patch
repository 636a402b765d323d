--- a/tb/hopak_mmt_tb.sv
+++ b/tb/hopak_mmt_tb.sv
@@ -310,11 +310,12 @@
     endfunction
 
     // COEFFICIENT MONITOR
-    // Samples the pins late in every clk_adc cycle. Counts loads, compares them with the case and
-    // checks that the pins move only with coef_load and are cleared by the converter-side reset.
+    // Samples the pins late in every clk_adc cycle. Counts updates, compares them with the case and
+    // checks that the pins move only when coef_load rises and are cleared by the converter-side reset.
     longint       adc_cycle = 0;
     int           adc_reset_edges = 0;
     longint       adc_release_edges = 0;    // clk_adc edges since adc_rst_n rose, the first counted as 1
+    longint       edges_before_reset = 0;   // adc_release_edges at the last edge before the latest reset
     int           load_count = 0;
     bit           compare_loads = 0;
     longint       load_cycle [MOST_LOADS];
@@ -323,6 +324,13 @@
     logic [255:0] pins_last = '0;
     logic         load_last = 1'b0;
 
+    // STROBES AND BACK-END SAMPLERS
+    int           strobe_cycles = 0;        // cycles of the strobe in progress, 0 between strobes
+    bit           strobe_update = 0;        // the strobe in progress rose out of reset
+    int           update_count = 0;         // updates in the whole run
+    int           short_strobes = 0;        // strobes cut to one cycle by a reset in their copy cycle
+    int           sampler_count [2] = '{0, 0};
+
     function automatic string coefficient_text(logic [255:0] value);
         string text;
         text = "gain";
@@ -342,11 +350,99 @@
         load_cycle[0] = adc_cycle;
     endfunction
 
+    function automatic void count_load(logic [255:0] pins);
+        if (load_count + 1 < MOST_LOADS) begin
+            load_count++;
+            load_cycle[load_count] = adc_cycle;
+            load_time[load_count] = $realtime;
+            load_value[load_count] = pins;
+            if (compare_loads && load_count <= loads_expected && pins !== expect_word[load_count]) begin
+                fail($sformatf("load %0d of case %s:\n    expected %s\n    got      %s", load_count, case_name,
+                               coefficient_text(expect_word[load_count]), coefficient_text(pins)));
+            end
+        end
+    endfunction
+
+    // The back end takes coef_load on a half-rate clock whose phase is set by its own reset, so one
+    // sampler stands for each phase. Each must take every update exactly once.
+    function automatic void check_samplers(string when);
+        string edges;
+        for (int parity = 0; parity < 2; parity++) begin
+            if (parity == 0) begin
+                edges = "even";
+            end else begin
+                edges = "odd";
+            end
+            if (sampler_count[parity] != update_count) begin
+                fail($sformatf("%s: back-end sampler on %s clk_adc edges took %0d strobes for %0d updates", when, edges,
+                               sampler_count[parity], update_count));
+            end
+        end
+    endfunction
+
+    // An update holds coef_load for exactly two cycles, the first on an edge 4k+3 with the new
+    // coefficients. A strobe that rises on the first edge of a converter reset was copied in that
+    // cycle, and the synchronized reset clears it after one.
+    function automatic void follow_strobe(logic [255:0] pins);
+        int expected_width;
+        expected_width = strobe_update ? 2 : 1;
+        if (coef_load === 1'b1 && load_last !== 1'b1) begin
+            strobe_cycles = 1;
+            strobe_update = adc_reset_edges == 0;
+            if (strobe_update) begin
+                // The phase counter starts from 0 when the reset synchronizer releases on the second edge,
+                // so phase 0 ends on edges 4k+3 and coef_load rises only there.
+                if (adc_release_edges % 4 != 3) begin
+                    fail($sformatf("coef_load rose on clk_adc edge %0d after adc_rst_n rose, not on an edge 4k+3",
+                                   adc_release_edges));
+                end
+                update_count++;
+                count_load(pins);
+            end else if (edges_before_reset == 0) begin
+                // Not judged before the first reset has acted.
+                strobe_cycles = 0;
+            end else if (adc_reset_edges != 1 || edges_before_reset % 4 != 2) begin
+                fail($sformatf("coef_load rose on converter reset edge %0d, %0d edges after the release before it",
+                               adc_reset_edges, edges_before_reset));
+            end
+        end else if (coef_load === 1'b1 && strobe_cycles > 0) begin
+            strobe_cycles++;
+            if (pins !== pins_last) begin
+                fail($sformatf("coefficients changed in cycle %0d of coef_load: %s", strobe_cycles,
+                               coefficient_text(pins)));
+            end
+            if (strobe_cycles == expected_width + 1 && strobe_update) begin
+                fail($sformatf("update %0d: coef_load still high in strobe cycle %0d", update_count, strobe_cycles));
+            end else if (strobe_cycles == expected_width + 1) begin
+                fail("coef_load still high in the cycle after a copy at the converter reset");
+            end
+        end else if (coef_load !== 1'b1 && strobe_cycles > 0) begin
+            if (strobe_update && strobe_cycles < expected_width) begin
+                fail($sformatf("update %0d: strobe width %0d, expected %0d clk_adc cycles", update_count, strobe_cycles,
+                               expected_width));
+            end
+            if (strobe_update) begin
+                check_samplers($sformatf("update %0d", update_count));
+            end else begin
+                short_strobes++;
+            end
+            strobe_cycles = 0;
+        end
+
+        // A back-end flop takes this cycle's value on the next edge.
+        if (coef_load === 1'b1 && strobe_update && strobe_cycles > 0) begin
+            sampler_count[(adc_cycle + 1) % 2]++;
+        end
+    endfunction
+
     always begin
         logic [255:0] pins;
         @(posedge clk_adc);
         adc_cycle++;
         if (!adc_rst_n) begin
+            if (adc_reset_edges == 0) begin
+                edges_before_reset = adc_release_edges;
+            end
             adc_reset_edges++;
             adc_release_edges = 0;
         end else begin
@@ -357,33 +453,17 @@
         pins = {coef_skew, coef_gain};
         if (scan_mode) begin
             // The converter side runs on scan_clk; the scan-mode group checks the pins itself.
-        end else if (!adc_rst_n) begin
-            if (adc_reset_edges >= 3 && (pins != '0 || coef_load !== 1'b0)) begin
-                fail($sformatf("converter reset edge %0d: coef_load %0b, %s", adc_reset_edges, coef_load,
-                               coefficient_text(pins)));
-            end
-        end else if (coef_load) begin
-            if (load_last) begin
-                fail("coef_load high for a second cycle");
-            end
-            // The phase counter starts from 0 when the reset synchronizer releases on the second edge,
-            // so phase 0 ends on edges 4k+3 and coef_load rises only there.
-            if (!load_last && adc_release_edges % 4 != 3) begin
-                fail($sformatf("coef_load rose on clk_adc edge %0d after adc_rst_n rose, not on an edge 4k+3",
-                               adc_release_edges));
-            end
-            if (load_count + 1 < MOST_LOADS) begin
-                load_count++;
-                load_cycle[load_count] = adc_cycle;
-                load_time[load_count] = $realtime;
-                load_value[load_count] = pins;
-                if (compare_loads && load_count <= loads_expected && pins !== expect_word[load_count]) begin
-                    fail($sformatf("load %0d of case %s:\n    expected %s\n    got      %s", load_count, case_name,
-                                   coefficient_text(expect_word[load_count]), coefficient_text(pins)));
+            strobe_cycles = 0;
+        end else begin
+            follow_strobe(pins);
+            if (!adc_rst_n) begin
+                if (adc_reset_edges >= 3 && (pins != '0 || coef_load !== 1'b0)) begin
+                    fail($sformatf("converter reset edge %0d: coef_load %0b, %s", adc_reset_edges, coef_load,
+                                   coefficient_text(pins)));
                 end
+            end else if (coef_load !== 1'b1 && pins !== pins_last) begin
+                fail($sformatf("coefficients changed without coef_load: %s", coefficient_text(pins)));
             end
-        end else if (pins !== pins_last) begin
-            fail($sformatf("coefficients changed without coef_load: %s", coefficient_text(pins)));
         end
         pins_last = pins;
         load_last = coef_load;
@@ -1166,6 +1246,9 @@
         realtime     released;
         realtime     ready_edge;
         int          kept_loads;
+        int          kept_short;
+        longint      interval;
+        longint      copy_edge;
         start_case(case_name == "" ? "converge" : case_name, 0);
         begin_group("loads before the converter reset");
         follow_loads(1, 2, 0, 1);
@@ -1319,6 +1402,66 @@
             fail("coef_load after the converter reset with the tracker disabled");
         end
         end_group();
+
+        // adc_rst_n falls between edges 4k+2 and 4k+3 before the case's last load. The copy is still made
+        // on 4k+3, and the synchronized reset clears the strobe and the pins on 4k+4.
+        begin_group("converter reset in a copy cycle");
+        configure(1'b1);
+        wait_running();
+        if (loads_expected < 4) begin
+            abort($sformatf("case %s has %0d loads, and a steady interval needs 4", case_name, loads_expected));
+        end
+        follow_loads(1, loads_expected - 1, 0, 1);
+
+        // The bench sees only the ports, so the copy edge is predicted from the steady interval. Copies
+        // are made only on every fourth edge, and in this case the interval alternates between two
+        // values 4 cycles apart, so the interval two loads back is taken. A wrong guess fails below.
+        interval = load_cycle[loads_expected - 2] - load_cycle[loads_expected - 3];
+        copy_edge = load_cycle[loads_expected - 1] + interval;
+
+        // Drop adc_rst_n in the copy cycle
+        while (adc_cycle < copy_edge - 1) begin
+            @(posedge clk_adc);
+            #(period_ns * 0.4);
+        end
+        if (adc_cycle != copy_edge - 1 || load_count != loads_expected - 1 || adc_release_edges % 4 != 2) begin
+            abort($sformatf("missed the copy cycle: clk_adc edge %0d (%0d after the release), %0d loads, copy expected on %0d",
+                            adc_cycle, adc_release_edges, load_count, copy_edge));
+        end
+        kept_short = short_strobes;
+        adc_rst_n = 1'b0;
+
+        // Copy edge, then the edge that clears
+        @(posedge clk_adc);
+        #(adc_sample_ns);
+        if (coef_load !== 1'b1 || {coef_skew, coef_gain} !== expect_word[loads_expected]) begin
+            fail($sformatf("copy edge with adc_rst_n low: coef_load %0b, %s\n    expected load %0d, %s", coef_load,
+                           coefficient_text({coef_skew, coef_gain}), loads_expected,
+                           coefficient_text(expect_word[loads_expected])));
+        end
+        @(posedge clk_adc);
+        #(adc_sample_ns);
+        if (coef_load !== 1'b0 || {coef_skew, coef_gain} !== '0) begin
+            fail($sformatf("edge after the copy with adc_rst_n low: coef_load %0b, %s", coef_load,
+                           coefficient_text({coef_skew, coef_gain})));
+        end
+        repeat (2) begin
+            @(posedge clk_adc);
+        end
+        if (short_strobes != kept_short + 1 || load_count != loads_expected - 1) begin
+            fail($sformatf("copy-cycle reset: %0d one-cycle strobes and %0d loads counted, expected 1 and %0d",
+                           short_strobes - kept_short, load_count, loads_expected - 1));
+        end
+
+        // Release
+        repeat (40) begin
+            @(posedge clk_adc);
+        end
+        restart_loads();
+        #(period_ns * 0.53);
+        adc_rst_n = 1'b1;
+        wait_status(32'h7, 32'h3, 40, "STATUS 0x3 after the converter reset in a copy cycle", value);
+        end_group();
     endtask
 
     // The bus reset alone: during a status update, then during a configuration transfer.
@@ -1632,9 +1775,13 @@
 
     task automatic finish_run();
         int found;
+        wait (strobe_cycles == 0);
+        check_samplers("end of run");
         found = total_errors();
         $display("status copies checked: %0d, register reads checked against the last write: %0d", status_checked,
                  u_monitor.reads_checked);
+        $display("updates: %0d, taken on even edges: %0d, on odd edges: %0d, cut by a reset: %0d", update_count,
+                 sampler_count[0], sampler_count[1], short_strobes);
         if (found == 0) begin
             $display("BENCH PASS");
         end else begin
