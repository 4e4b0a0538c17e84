--- a/rtl/m13_ds2_engine.sv
+++ b/rtl/m13_ds2_engine.sv
@@ -448,6 +448,7 @@
   logic [31:0] hunt_alive;
   logic [14:0] hunt_alive_rel;
   logic [14:0] hunt_pass;
+  logic [14:0] hunt_held;
   logic [31:0] hunt_fail_word;
   logic        hunt_any;
   logic        hunt_two;
@@ -498,6 +499,7 @@
     fail_ext       = {24'd0, hunt_fail} << hunt_o;
     hunt_fail_word = fail_ext[38:7];
     hunt_pass      = hunt_alive_rel & hunt_check & ~hunt_fail;
+    hunt_held      = hunt_alive_rel & hunt_check;
 
     // Count survivors and encode where the next overhead bit falls
     hunt_any = 1'b0;
@@ -507,7 +509,7 @@
     for (int r = 0; r < 15; r++) begin
       hunt_two = hunt_two || (hunt_pass[r] && seen);
       seen = seen || hunt_pass[r];
-      if (hunt_pass[r]) begin
+      if (hunt_held[r]) begin
         hunt_lock_gap = hunt_lock_gap | 6'(34 + r);
       end
     end
@@ -768,7 +770,9 @@
           end
         end
         default: begin
-          if (hunt_any) begin
+          // Start the M-bit search at the byte that holds the sole survivor, whatever its bit.
+          // Restarting here would resume an even number of windows on, in the same wrong order.
+          if (hunt_held != 15'd0) begin
             s4_ctx        = '0;
             s4_ctx[31:29] = DS2_MSEARCH;
             s4_ctx[26:24] = hunt_e ? 3'd0 : 3'd3;
