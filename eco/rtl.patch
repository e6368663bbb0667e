diff --git a/rtl/canceller/canceller.sv b/rtl/canceller/canceller.sv
index 305fc7f..2d7c304 100644
--- a/rtl/canceller/canceller.sv
+++ b/rtl/canceller/canceller.sv
@@ -55,6 +55,7 @@ module canceller #(
     logic [4:0]  mu_shift_reg;
     logic [4:0]  notch_shift_reg;
     logic        freeze_reg;
+    logic        notch_hold_reg;
     logic        clearing;
     logic [8:0]  clear_addr;
     logic [15:0] frames;
@@ -67,6 +68,7 @@ module canceller #(
     logic [4:0]  mu_shift;
     logic [4:0]  notch_shift;
     logic        freeze;
+    logic        notch_hold;
 
     logic        notch_read;
     logic        notch_write;
@@ -171,6 +173,7 @@ module canceller #(
         .mu_shift_reg   (mu_shift_reg),
         .notch_shift_reg(notch_shift_reg),
         .freeze_reg     (freeze_reg),
+        .notch_hold_reg (notch_hold_reg),
         .clearing       (clearing),
         .clear_addr     (clear_addr),
         .frames         (frames),
@@ -182,6 +185,7 @@ module canceller #(
         .mu_shift       (mu_shift),
         .notch_shift    (notch_shift),
         .freeze         (freeze),
+        .notch_hold     (notch_hold),
         .notch_read     (notch_read),
         .notch_write    (notch_write),
         .notch_word     (notch_word),
@@ -251,6 +255,7 @@ module canceller #(
         .channel       (channel),
         .notch_shift   (notch_shift),
         .freeze        (freeze),
+        .notch_hold    (notch_hold),
         .window_own    (window_own),
         .notch_read    (notch_read),
         .notch_write   (notch_write),
@@ -347,6 +352,7 @@ module canceller #(
         .mu_shift     (mu_shift_reg),
         .notch_shift  (notch_shift_reg),
         .freeze       (freeze_reg),
+        .notch_hold   (notch_hold_reg),
         .clearing     (clearing),
         .frames       (frames),
         .sram_req     (cr_sram_req),
diff --git a/rtl/canceller/cr_slave.sv b/rtl/canceller/cr_slave.sv
index 5a5fa16..eef0344 100644
--- a/rtl/canceller/cr_slave.sv
+++ b/rtl/canceller/cr_slave.sv
@@ -18,6 +18,7 @@ module cr_slave (
     output logic [4:0]  mu_shift,
     output logic [4:0]  notch_shift,
     output logic        freeze,
+    output logic        notch_hold,
     input  logic        clearing,
     input  logic [15:0] frames,
 
@@ -80,7 +81,7 @@ module cr_slave (
 
     always_comb begin
         case (addr_pin)
-            12'h000: register_value = {15'd0, freeze, 3'd0, notch_shift, 3'd0, mu_shift};
+            12'h000: register_value = {14'd0, notch_hold, freeze, 3'd0, notch_shift, 3'd0, mu_shift};
             12'h001: register_value = {frames, 15'd0, !clearing};
             default: register_value = '0;
         endcase
@@ -123,6 +124,7 @@ module cr_slave (
             mu_shift <= 5'd5;
             notch_shift <= 5'd16;
             freeze <= 1'b0;
+            notch_hold <= 1'b0;
         end else begin
             cr_ack <= 1'b0;
             case (state)
@@ -135,6 +137,7 @@ module cr_slave (
                                 mu_shift <= wdata_pin[4:0];
                                 notch_shift <= wdata_pin[12:8];
                                 freeze <= wdata_pin[16];
+                                notch_hold <= wdata_pin[17];
                             end
                             cr_ack <= 1'b1;
                             state <= RELEASE;
diff --git a/rtl/canceller/notch.sv b/rtl/canceller/notch.sv
index 03205ce..20ed78c 100644
--- a/rtl/canceller/notch.sv
+++ b/rtl/canceller/notch.sv
@@ -13,6 +13,7 @@ module notch (
     input  logic [5:0]         channel,
     input  logic [4:0]         notch_shift,
     input  logic               freeze,
+    input  logic               notch_hold,
     input  logic [31:0]        window_own,
 
     // schedule
@@ -158,7 +159,7 @@ module notch (
         end
     end
 
-    assign keep_a = bypass || freeze;
+    assign keep_a = bypass || freeze || notch_hold;
 
     // SRAM port: clear, register slot or schedule
     always_comb begin
diff --git a/rtl/canceller/sequencer.sv b/rtl/canceller/sequencer.sv
index a08ad0a..3cd3dc5 100644
--- a/rtl/canceller/sequencer.sv
+++ b/rtl/canceller/sequencer.sv
@@ -30,6 +30,7 @@ module sequencer #(
     input  logic [4:0]               mu_shift_reg,
     input  logic [4:0]               notch_shift_reg,
     input  logic                     freeze_reg,
+    input  logic                     notch_hold_reg,
     output logic                     clearing,
     output logic [8:0]               clear_addr,
     output logic [15:0]              frames,
@@ -43,6 +44,7 @@ module sequencer #(
     output logic [4:0]               mu_shift,
     output logic [4:0]               notch_shift,
     output logic                     freeze,
+    output logic                     notch_hold,
 
     // notch unit
     output logic                     notch_read,
@@ -247,6 +249,7 @@ module sequencer #(
             mu_shift <= '0;
             notch_shift <= '0;
             freeze <= 1'b0;
+            notch_hold <= 1'b0;
             frames <= '0;
         end else if (accepted) begin
             position <= pos_pin;
@@ -255,6 +258,7 @@ module sequencer #(
             mu_shift <= mu_shift_reg;
             notch_shift <= notch_shift_reg;
             freeze <= freeze_reg;
+            notch_hold <= notch_hold_reg;
             if (pos_pin == 7'd0) begin
                 frames <= frames + 16'd1;
             end
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 2d9b539..2cafd6a 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -31,7 +31,7 @@ module reg_file (
   input  logic [3:0][31:0] part_rsp_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4348_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h4348_4E02;
   localparam int COEF_COUNT = 768;
 
   // address decode
