--- a/rtl/m13_buffer_stage.sv
+++ b/rtl/m13_buffer_stage.sv
@@ -162,6 +162,12 @@
         logic [6:0] bits;
         logic [6:0] after;
         bits = pending_nz[7 * line +: 7];
+        if (grp_line_flush[line]) begin
+          bits = 7'd0;
+        end
+        if ((grp_flush || grp_start) && grp_key >= 7'(7 * line) && grp_key < 7'(7 * line + 7)) begin
+          bits[3'(grp_key - 7'(7 * line))] = 1'b0;
+        end
         if (p_valid && p_line == 4'(line)) begin
           bits[p_ds2] = 1'b0;
         end
@@ -204,6 +210,10 @@
   assign q_cancel = line_flush[q_line] || ((grp_flush || grp_start) && grp_key == q_key);
   assign r_cancel = line_flush[r_line] || ((grp_flush || grp_start) && grp_key == r_key);
 
+  // Drop a pick whose candidate was registered before a flush of its ring
+  logic pick_cancel;
+  assign pick_cancel = line_flush[pick_line] || ((grp_flush || grp_start) && grp_key == 7'(7 * pick_line) + {4'd0, pick_ds2});
+
   assign grp_rd_req = r_valid && !r_cancel;
   assign grant      = grp_rd_req && grp_rd_grant;
 
@@ -220,7 +230,7 @@
         line_last[line] <= 3'd6;
       end
     end else begin
-      p_valid  <= pick;
+      p_valid  <= pick && !pick_cancel;
       q_valid  <= p_valid && !p_cancel;
       r_valid  <= (q_valid && !q_cancel) || (r_valid && !r_cancel && !grant);
       g1_valid <= grant;
