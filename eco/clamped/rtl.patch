diff -ru a/rtl/uakari_pre/reg_file.sv b/rtl/uakari_pre/reg_file.sv
--- a/rtl/uakari_pre/reg_file.sv
+++ b/rtl/uakari_pre/reg_file.sv
@@ -58,8 +58,8 @@
     logic [6:0]  events_q;
     logic [2:0]  clamped_q;
 
-    logic [4:0]  ctrl;
-    logic [6:0]  status;
+    logic [5:0]  ctrl;
+    logic [7:0]  status;
     logic [15:0] frame_errors;
     logic [31:0] tile_count;
     logic [10:0] table_addr;
@@ -75,7 +75,8 @@
     logic        accepted;
     logic        write_enable;
     logic [31:0] register_data;
-    logic [6:0]  status_clear;
+    logic [7:0]  status_clear;
+    logic        clamped;
 
     // Port registers
     always_ff @(posedge clk) begin
@@ -98,8 +99,8 @@
     always_comb begin
         case (word)
             ID: register_data = ID_VALUE;
-            CTRL: register_data = {27'd0, ctrl};
-            STATUS: register_data = {23'd0, !idle_q, 1'd0, status};
+            CTRL: register_data = {26'd0, ctrl};
+            STATUS: register_data = {23'd0, !idle_q, status};
             FRAME_ERRORS: register_data = {16'd0, frame_errors};
             TILE_COUNT: register_data = tile_count;
             TABLE_ADDR: register_data = {21'd0, table_addr};
@@ -122,7 +123,7 @@
             pixel_ceiling <= 16'hFFFF;
         end else if (write_enable) begin
             if (word == CTRL) begin
-                ctrl <= write_data[4:0];
+                ctrl <= write_data[5:0];
             end
             if (word == TABLE_ADDR) begin
                 table_addr <= write_data[10:0];
@@ -157,14 +158,15 @@
         end
     end
 
-    // Sticky status
-    assign status_clear = (write_enable && word == STATUS) ? write_data[6:0] : 7'd0;
+    // Sticky status. CLAMPED is set whenever the count takes clamped pixels, saturated or not.
+    assign status_clear = (write_enable && word == STATUS) ? write_data[7:0] : 8'd0;
+    assign clamped = clamped_q != 3'd0;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             status <= '0;
         end else begin
-            status <= (status & ~status_clear) | events_q;
+            status <= (status & ~status_clear) | {clamped, events_q};
         end
     end
 
@@ -211,7 +213,7 @@
             irq_core <= 1'b0;
         end else begin
             irq_core <= (status[0] && ctrl[1]) || (|status[4:1] && ctrl[2]) || (status[5] && ctrl[3])
-                || (status[6] && ctrl[4]);
+                || (status[6] && ctrl[4]) || (status[7] && ctrl[5]);
         end
     end
 
