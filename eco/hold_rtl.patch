--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -28,7 +28,7 @@
 
     // Configuration crossing
     output logic         config_request,
-    output logic [62:0]  config_bus,
+    output logic [63:0]  config_bus,
     input  logic         config_acknowledge,
 
     // Twiddle crossing
@@ -44,7 +44,7 @@
     output logic         status_acknowledge
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'h484D_0001;
+    localparam logic [31:0] IDENTIFIER = 32'h484D_0002;
 
     // Register word numbers
     localparam logic [9:0] WORD_ID         = 10'd0;
@@ -96,6 +96,7 @@
 
     // Registers
     logic         enable;
+    logic         hold;
     logic [8:0]   band_low;
     logic [8:0]   band_high;
     logic [15:0]  ratio;
@@ -103,7 +104,7 @@
     logic [3:0]   forget;
     logic [3:0]   shift;
     logic [15:0]  fraction;
-    logic [62:0]  config_next;
+    logic [63:0]  config_next;
     logic         irq_enable;
     logic         irq_status;
     logic [355:0] status_copy;
@@ -259,10 +260,11 @@
 
     // CONFIGURATION REGISTERS
     always_comb begin
-        config_next = {fraction, shift, forget, average, ratio, band_high, band_low, enable};
+        config_next = {hold, fraction, shift, forget, average, ratio, band_high, band_low, enable};
         case (transfer_word)
             WORD_CTRL: begin
-                config_next[0] = hwdata[0];
+                config_next[0]  = hwdata[0];
+                config_next[63] = hwdata[1];
             end
             WORD_BAND: begin
                 config_next[9:1]   = hwdata[8:0];
@@ -287,6 +289,7 @@
     always_ff @(posedge hclk) begin
         if (reset) begin
             enable    <= 1'b0;
+            hold      <= 1'b0;
             band_low  <= 9'd0;
             band_high <= 9'h1FF;
             ratio     <= 16'h1000;
@@ -295,7 +298,7 @@
             shift     <= 4'd6;
             fraction  <= 16'h0100;
         end else if (config_write) begin
-            {fraction, shift, forget, average, ratio, band_high, band_low, enable} <= config_next;
+            {hold, fraction, shift, forget, average, ratio, band_high, band_low, enable} <= config_next;
         end
     end
 
@@ -336,7 +339,7 @@
         read_word = 32'd0;
         case (transfer_word)
             WORD_ID:         read_word = IDENTIFIER;
-            WORD_CTRL:       read_word[0] = enable;
+            WORD_CTRL:       read_word[1:0] = {hold, enable};
             WORD_BAND:       read_word = {7'd0, band_high, 7'd0, band_low};
             WORD_RATIO:      read_word[15:0] = ratio;
             WORD_AVERAGE:    read_word = {12'd0, shift, 4'd0, forget, 4'd0, average};
--- a/rtl/frame_seq.sv
+++ b/rtl/frame_seq.sv
@@ -5,7 +5,7 @@
 
     // Configuration crossing
     input  logic         config_request,
-    input  logic [62:0]  config_bus,
+    input  logic [63:0]  config_bus,
     output logic         config_acknowledge,
 
     // Twiddle crossing
@@ -52,6 +52,7 @@
     // Solver
     output logic [3:0]   forget,
     output logic [15:0]  fraction,
+    output logic         hold,
     input  logic         frame_toggle,
     input  logic [6:0]   frozen,
     input  logic [6:0]   empty,
@@ -62,7 +63,7 @@
 
     // Configuration
     logic         config_take;
-    logic [62:0]  staged;
+    logic [63:0]  staged;
     logic         config_pending;
     logic         config_apply;
     logic         enable;
@@ -140,6 +141,7 @@
         if (reset) begin
             config_pending <= 1'b0;
             enable         <= 1'b0;
+            hold           <= 1'b0;
         end else begin
             if (config_take) begin
                 config_pending <= 1'b1;
@@ -148,6 +150,7 @@
             end
             if (config_apply) begin
                 enable <= staged[0];
+                hold   <= staged[63];
             end
         end
     end
@@ -414,4 +417,7 @@
     assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) search_done |-> search_active);
     assert property (@(posedge clk_d2) disable iff ($sampled(reset) !== 1'b0) swap_pending |-> transformed_valid);
 
+    // The reset cycle is the antecedent here, so this check has no disable.
+    hold_cleared: assert property (@(posedge clk_d2) reset |=> !hold);
+
 endmodule
--- a/rtl/hopak_mmt.sv
+++ b/rtl/hopak_mmt.sv
@@ -119,6 +119,7 @@
     // Solver
     logic [3:0]   forget;
     logic [15:0]  fraction;
+    logic         hold;
     logic [127:0] gain;
     logic [127:0] skew;
     logic         update;
@@ -130,7 +131,7 @@
     // Register crossings
     logic         core_idle;
     logic         config_request;
-    logic [62:0]  config_bus;
+    logic [63:0]  config_bus;
     logic         config_acknowledge;
     logic         twiddle_request;
     logic [7:0]   twiddle_bus_address;
@@ -228,6 +229,7 @@
         .search_done         (search_done),
         .forget              (forget),
         .fraction            (fraction),
+        .hold                (hold),
         .frame_toggle        (frame_toggle),
         .frozen              (frozen),
         .empty               (empty),
@@ -346,6 +348,7 @@
         .sums_b1_im   (sums_b1_im),
         .forget       (forget),
         .fraction     (fraction),
+        .hold         (hold),
         .gain         (gain),
         .skew         (skew),
         .update       (update),
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -14,6 +14,7 @@
     input  logic [34:0]  sums_b1_im,
     input  logic [3:0]   forget,
     input  logic [15:0]  fraction,
+    input  logic         hold,
     output logic [127:0] gain,
     output logic [127:0] skew,
     output logic         update,
@@ -576,10 +577,12 @@
             empty <= 7'h00;
             counts <= 70'd0;
         end else begin
-            update <= state == LOAD;
-            if (state == LOAD) begin
+            update <= state == LOAD && !hold;
+            if (state == LOAD && !hold) begin
                 gain <= gain_stage;
                 skew <= {accumulator_saturated, skew_stage};
+            end
+            if (state == LOAD) begin
                 frame_toggle <= !frame_toggle;
                 frozen <= frozen_stage;
                 empty <= empty_stage;
