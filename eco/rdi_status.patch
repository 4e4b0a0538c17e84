diff -ru a/rtl/m13_alarm.sv b/rtl/m13_alarm.sv
--- a/rtl/m13_alarm.sv	2026-12-21 22:58:38.944328598 +0000
+++ b/rtl/m13_alarm.sv	2026-12-21 23:03:37.918888385 +0000
@@ -17,6 +17,7 @@
 
   // DS3 engine
   input  logic [11:0] line_oof,
+  input  logic [11:0] line_rdi,
   input  logic [11:0] line_frame_start,
   input  logic        ev3_valid,
   input  logic [3:0]  ev3_line,
@@ -353,7 +354,7 @@
     assign ds2_mask          = line_e3[line] ? 7'h0F : 7'h7F;
     assign ds2_oof_bits      = (ds2_oof[7*line +: 7] | {7{line_oof[line] | line_frame_start[line]}}) & ds2_mask;
     assign ds2_ais_bits      = ds2_ais[7*line +: 7] & ~{7{line_frame_start[line]}} & ds2_mask;
-    assign line_status[line] = {14'h0, ds2_ais_bits, ds2_oof_bits, 1'b0, ais[line], lof[line], line_oof[line]};
+    assign line_status[line] = {14'h0, ds2_ais_bits, ds2_oof_bits, line_rdi[line] & ~line_oof[line], ais[line], lof[line], line_oof[line]};
   end
 
   // Read port
diff -ru a/rtl/m13_ds3_engine.sv b/rtl/m13_ds3_engine.sv
--- a/rtl/m13_ds3_engine.sv	2026-12-21 22:58:38.944831698 +0000
+++ b/rtl/m13_ds3_engine.sv	2026-12-21 23:03:37.937494856 +0000
@@ -19,6 +19,7 @@
 
   output logic [11:0] line_frame_start,
   output logic [11:0] line_oof,
+  output logic [11:0] line_rdi,
 
   output logic        ev3_valid,
   output logic [3:0]  ev3_line,
@@ -354,6 +355,13 @@
   logic        ev_cp;
   logic        ev_febe;
 
+  logic        rdi_x;
+  logic        rdi_e3;
+  logic        rdi_alarm;
+  logic        rdi_judge;
+  logic        rdi_value;
+  logic        rdi_touch;
+
   logic        ov_state_en;
   logic [2:0]  ov_state;
   logic        ov_pass_en;
@@ -623,6 +631,23 @@
       enter   = 1'b0;
     end
 
+    // Judge the remote defect indication
+    // X1 waits in check bit 15 for X2. That bit holds P1 only from subframe 3 to the end of the
+    // M-frame, and X1 and X2 lie in subframes 1 and 2.
+    rdi_x = is_xpm && !e3 && s2_state == ST_INFRAME && s2_ovh_sub[2:1] == 2'd0;
+    if (rdi_x && !s2_ovh_sub[0]) begin
+      check_out[15] = ovh_value;
+    end
+
+    // The E3 alarm bit follows the alignment signal, so byte 1 of set I has seen it in every phase
+    rdi_alarm = window[5'd5 + 5'(s2_phase)];
+    rdi_e3    = e3 && s2_blk[1:0] == 2'd0 && s2_pos[5:0] == 6'd1 && (s2_state == ST_INFRAME || enter);
+    rdi_judge = (rdi_x && s2_ovh_sub[0] && ovh_value == check_in[15]) || rdi_e3;
+    rdi_value = e3 ? rdi_alarm : !ovh_value;
+
+    // Every byte of a line out of frame clears it, so that the line enters frame with RDI at 0
+    rdi_touch = s2_valid && (rdi_judge || s2_state != ST_INFRAME);
+
     // Set up the hunt RAM operation
     op_excl = '0;
     if (s2_cand_excl && s2_slot == s2_cand_slot) begin
@@ -863,6 +888,24 @@
   );
 
 
+  // Keep each line's RDI
+  logic [LINES-1:0] rdi;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rdi <= '0;
+    end else begin
+      for (int n = 0; n < LINES; n++) begin
+        if (rdi_touch && s2_sel[n]) begin
+          rdi[n] <= rdi_judge && rdi_value;
+        end
+      end
+    end
+  end
+
+  assign line_rdi = rdi;
+
+
   // Register events and frame starts
   always_ff @(posedge eclk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/m13_rx.sv b/rtl/m13_rx.sv
--- a/rtl/m13_rx.sv	2026-12-21 22:58:38.945103503 +0000
+++ b/rtl/m13_rx.sv	2026-12-21 23:03:37.919497146 +0000
@@ -100,6 +100,7 @@
   logic [7:0]  item_data;
   logic [11:0] line_frame_start;
   logic [11:0] line_oof;
+  logic [11:0] line_rdi;
 
   logic        ev3_valid;
   logic [3:0]  ev3_line;
@@ -168,6 +169,7 @@
     .item_data        (item_data),
     .line_frame_start (line_frame_start),
     .line_oof         (line_oof),
+    .line_rdi         (line_rdi),
     .ev3_valid        (ev3_valid),
     .ev3_line         (ev3_line),
     .ev3_f_errors     (ev3_f_errors),
@@ -243,6 +245,7 @@
     .lb_data      (lb_data),
     .ev_dropped   (ev_dropped),
     .line_oof     (line_oof),
+    .line_rdi     (line_rdi),
     .line_frame_start (line_frame_start),
     .ev3_valid    (ev3_valid),
     .ev3_line     (ev3_line),
