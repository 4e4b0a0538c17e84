diff -ru a/rtl/m13_alarm.sv b/rtl/m13_alarm.sv
--- a/rtl/m13_alarm.sv	2026-12-21 22:58:38.944328598 +0000
+++ b/rtl/m13_alarm.sv	2026-12-22 00:47:09.397400632 +0000
@@ -24,6 +24,8 @@
   input  logic        ev3_p_error,
   input  logic        ev3_cp_error,
   input  logic        ev3_febe,
+  input  logic        ev3_rdi,
+  input  logic        ev3_rdi_value,
 
   // DS2 engine
   input  logic [83:0] ds2_oof,
@@ -58,11 +60,14 @@
   // The clock also runs during reset, so that a simulation that starts with the reset already
   // low, and so sees no reset edge, still clears the gated flops.
   logic gclk;
+  logic ds3_event;
   logic events_in;
   logic events_held;
   logic clock_enable;
 
-  assign events_in    = lb_valid | ev3_valid | ev2_valid | ev_dropped | ev_overflow;
+  // An RDI event of the DS3 engine counts as an event of its line
+  assign ds3_event    = ev3_valid | ev3_rdi;
+  assign events_in    = lb_valid | ds3_event | ev2_valid | ev_dropped | ev_overflow;
   assign clock_enable = events_in | events_held | alarm_rd_en | (|cfg_restart) | ~rst_n;
 
   m13_clock_gate u_clock_gate (
@@ -98,7 +103,7 @@
       events_held <= events_in;
       byte_valid  <= lb_valid;
       for (int line = 0; line < LINES; line++) begin
-        ds3_hit[line] <= ev3_valid && ev3_line == 4'(line);
+        ds3_hit[line] <= ds3_event && ev3_line == 4'(line);
         ds2_hit[line] <= ev2_valid && ev2_line == 4'(line);
       end
       dropped  <= ev_dropped;
@@ -339,6 +344,28 @@
     end
   end
 
+  // Keep each line's RDI, which the DS3 engine's events set and clear
+  // It reads 0 while the line is out of frame, whose bytes clear it two cycles later.
+  logic             rdi_hit;
+  logic             rdi_new;
+  logic [LINES-1:0] rdi;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rdi_hit <= 1'b0;
+      rdi_new <= 1'b0;
+      rdi     <= '0;
+    end else begin
+      rdi_hit <= ev3_rdi;
+      rdi_new <= ev3_rdi_value;
+      for (int line = 0; line < LINES; line++) begin
+        if (rdi_hit && ds3_hit[line]) begin
+          rdi[line] <= rdi_new;
+        end
+      end
+    end
+  end
+
   // Build each line's status word, with DS2 4 to 6 of an E3 line reading 0
   // The DS2 engine restarts a line's DS2 flags one cycle after the line enters frame, and until
   // then they hold what they had before the line lost frame. The status word shows the DS2s out
@@ -353,7 +380,7 @@
     assign ds2_mask          = line_e3[line] ? 7'h0F : 7'h7F;
     assign ds2_oof_bits      = (ds2_oof[7*line +: 7] | {7{line_oof[line] | line_frame_start[line]}}) & ds2_mask;
     assign ds2_ais_bits      = ds2_ais[7*line +: 7] & ~{7{line_frame_start[line]}} & ds2_mask;
-    assign line_status[line] = {14'h0, ds2_ais_bits, ds2_oof_bits, 1'b0, ais[line], lof[line], line_oof[line]};
+    assign line_status[line] = {14'h0, ds2_ais_bits, ds2_oof_bits, rdi[line] & ~line_oof[line], ais[line], lof[line], line_oof[line]};
   end
 
   // Read port
diff -ru a/rtl/m13_ds3_engine.sv b/rtl/m13_ds3_engine.sv
--- a/rtl/m13_ds3_engine.sv	2026-12-21 22:58:38.944831698 +0000
+++ b/rtl/m13_ds3_engine.sv	2026-12-22 00:47:09.396585281 +0000
@@ -25,7 +25,9 @@
   output logic [3:0]  ev3_f_errors,
   output logic        ev3_p_error,
   output logic        ev3_cp_error,
-  output logic        ev3_febe
+  output logic        ev3_febe,
+  output logic        ev3_rdi,
+  output logic        ev3_rdi_value
 );
 
   localparam int LINES = 12;
@@ -354,6 +356,13 @@
   logic        ev_cp;
   logic        ev_febe;
 
+  logic        rdi_x;
+  logic        rdi_e3;
+  logic        rdi_alarm;
+  logic        rdi_judge;
+  logic        rdi_value;
+  logic        rdi_event;
+
   logic        ov_state_en;
   logic [2:0]  ov_state;
   logic        ov_pass_en;
@@ -623,6 +632,27 @@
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
+    // The E3 alarm bit is bit 11 of set I, in byte 0 of the set from phase 3 on and in byte 1
+    // before. For an E3 line the overhead decode of byte 0 of set I is is_xpm. The byte that
+    // completes an entry still has the hunt's phase, so only bytes checked in frame are judged.
+    rdi_alarm = s2_data[3'(s2_phase + 3'd5)];
+    rdi_e3    = e3 && s2_state == ST_INFRAME
+             && ((s2_phase >= 3'd3) ? is_xpm : (s2_blk[1:0] == 2'd0 && s2_pos[5:0] == 6'd1));
+    rdi_judge = (rdi_x && s2_ovh_sub[0] && ovh_value == check_in[15]) || rdi_e3;
+    rdi_value = e3 ? rdi_alarm : !ovh_value;
+
+    // Every byte of a line out of frame clears it, the one that brings the line into frame
+    // included unless it judges it, so that the line enters frame with RDI at 0
+    rdi_event = active && (rdi_judge || s2_state != ST_INFRAME);
+
     // Set up the hunt RAM operation
     op_excl = '0;
     if (s2_cand_excl && s2_slot == s2_cand_slot) begin
@@ -874,6 +904,18 @@
     end
   end
 
+  // The RDI event travels beside the line's other events to the alarm stage, which takes either
+  // as an event of the line
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ev3_rdi       <= 1'b0;
+      ev3_rdi_value <= 1'b0;
+    end else begin
+      ev3_rdi       <= rdi_event;
+      ev3_rdi_value <= rdi_judge && rdi_value;
+    end
+  end
+
   always_ff @(posedge eclk) begin
     ev3_line     <= s2_line;
     ev3_f_errors <= ev_f;
@@ -883,6 +925,6 @@
   end
 
   // Run the gated clocks during reset, so that the flops behind them are reset even without a falling edge of rst_n
-  assign engine_en = lin_valid || s2_valid || hunt_busy || accum_busy || ev3_valid || |line_frame_start || !rst_n;
+  assign engine_en = lin_valid || s2_valid || hunt_busy || accum_busy || ev3_valid || ev3_rdi || |line_frame_start || !rst_n;
 
 endmodule
diff -ru a/rtl/m13_rx.sv b/rtl/m13_rx.sv
--- a/rtl/m13_rx.sv	2026-12-21 22:58:38.945103503 +0000
+++ b/rtl/m13_rx.sv	2026-12-21 23:48:38.627611051 +0000
@@ -107,6 +107,8 @@
   logic        ev3_p_error;
   logic        ev3_cp_error;
   logic        ev3_febe;
+  logic        ev3_rdi;
+  logic        ev3_rdi_value;
 
   // DS2 engine outputs
   logic [83:0] ds2_oof;
@@ -173,7 +175,9 @@
     .ev3_f_errors     (ev3_f_errors),
     .ev3_p_error      (ev3_p_error),
     .ev3_cp_error     (ev3_cp_error),
-    .ev3_febe         (ev3_febe)
+    .ev3_febe         (ev3_febe),
+    .ev3_rdi          (ev3_rdi),
+    .ev3_rdi_value    (ev3_rdi_value)
   );
 
   m13_ds2_engine u_ds2_engine (
@@ -250,6 +254,8 @@
     .ev3_p_error  (ev3_p_error),
     .ev3_cp_error (ev3_cp_error),
     .ev3_febe     (ev3_febe),
+    .ev3_rdi      (ev3_rdi),
+    .ev3_rdi_value (ev3_rdi_value),
     .ds2_oof      (ds2_oof),
     .ds2_ais      (ds2_ais),
     .ev2_valid    (ev2_valid),
