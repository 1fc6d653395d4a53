CONTRAST status flag: the tile's largest and smallest pixel, the flag and its status and control bits

diff -ruN a/rtl/uakari_pre/apb_block.sv b/rtl/uakari_pre/apb_block.sv
--- a/rtl/uakari_pre/apb_block.sv	2026-12-26 07:39:52.750820001 +0000
+++ b/rtl/uakari_pre/apb_block.sv	2026-12-26 07:39:52.851337339 +0000
@@ -36,6 +36,7 @@
     input  logic        frame_err,
     input  logic        shift_sat,
     input  logic        dark,
+    input  logic        contrast,
     input  logic [2:0]  clamped_pixels,
     input  logic [7:0]  tile_exp_last,
 
@@ -137,6 +138,7 @@
         .frame_err      (frame_err),
         .shift_sat      (shift_sat),
         .dark           (dark),
+        .contrast       (contrast),
         .clamped_pixels (clamped_pixels),
         .tile_exp_last  (tile_exp_last),
         .run            (run),
diff -ruN a/rtl/uakari_pre/input_stage.sv b/rtl/uakari_pre/input_stage.sv
--- a/rtl/uakari_pre/input_stage.sv	2026-12-26 07:39:52.750862922 +0000
+++ b/rtl/uakari_pre/input_stage.sv	2026-12-26 08:46:58.800674698 +0000
@@ -4,7 +4,8 @@
 // tlast marks its beat as the tile's last; beat 4,095 without tlast is marked last, and the beats up to and
 // including the next tlast are dropped. Pass 1 takes one beat per early enabled cycle until a marked beat and zeros
 // after it, and lane i sees its pixel i enabled cycles after lane 0. A pixel above the tile's ceiling is replaced by
-// the ceiling before the statistics and the conversion see it, and counted.
+// the ceiling before the statistics and the conversion see it, and counted. The largest and smallest pixel of the
+// tile, after the ceiling, decide the contrast flag.
 module input_stage (
     input  logic        clk,
     input  logic        rst_n,
@@ -31,6 +32,7 @@
     output logic        frame_error,
     output logic [4:0]  pixel_bits,
     output logic [2:0]  clamped_pixels,
+    output logic        high_contrast,
 
     // Lane samples
     output logic [3:0]  sample_valid,
@@ -268,6 +270,101 @@
         pixel_bits <= bit_length(pixel_or);
     end
 
+    // Contrast of the tile
+    // The largest and smallest pixel are kept before the ceiling and limited by it once the tile is in. The ceiling
+    // is the same for every beat of a tile, so this gives the largest and smallest clamped pixel. Each stage makes
+    // one comparison, split into byte halves so that they run side by side, and the flag settles six cycles after
+    // the last beat, long before pass 2 loads its shift.
+    function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
+        logic high_greater;
+        logic high_equal;
+        logic low_greater;
+        high_greater = a[15:8] > b[15:8];
+        high_equal = a[15:8] == b[15:8];
+        low_greater = a[7:0] > b[7:0];
+        return high_greater || (high_equal && low_greater);
+    endfunction
+
+    function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
+        return greater(a, b) ? a : b;
+    endfunction
+
+    function automatic logic [15:0] smaller(input logic [15:0] a, input logic [15:0] b);
+        return greater(a, b) ? b : a;
+    endfunction
+
+    logic        tile_restart;
+    logic        pairs_valid;
+    logic        pairs_first;
+    logic [31:0] pairs_largest;
+    logic [31:0] pairs_smallest;
+    logic        extremes_valid;
+    logic        extremes_first;
+    logic [15:0] beat_largest;
+    logic [15:0] beat_smallest;
+    logic [15:0] tile_largest;
+    logic [15:0] tile_smallest;
+    logic [15:0] largest_clamped;
+    logic [15:0] smallest_clamped;
+    logic [20:0] contrast_limit;
+
+    // The next beat is the tile's first from the start of a tile until a beat is taken. The beat's own first flag
+    // marks the start of each lane frame, not of the tile.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            tile_restart <= 1'b1;
+        end else if (advance && tile_start) begin
+            tile_restart <= 1'b1;
+        end else if (advance_q && beat_valid) begin
+            tile_restart <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            pairs_valid <= 1'b0;
+            extremes_valid <= 1'b0;
+        end else begin
+            pairs_valid <= advance_q & beat_valid;
+            extremes_valid <= pairs_valid;
+        end
+    end
+
+    // Pixels 0 and 1, 2 and 3 of the beat, then the beat
+    always_ff @(posedge clk) begin
+        pairs_first <= tile_restart;
+        pairs_largest <= {larger(beat[63:48], beat[47:32]), larger(beat[31:16], beat[15:0])};
+        pairs_smallest <= {smaller(beat[63:48], beat[47:32]), smaller(beat[31:16], beat[15:0])};
+    end
+
+    always_ff @(posedge clk) begin
+        extremes_first <= pairs_first;
+        beat_largest <= larger(pairs_largest[31:16], pairs_largest[15:0]);
+        beat_smallest <= smaller(pairs_smallest[31:16], pairs_smallest[15:0]);
+    end
+
+    // Tile
+    always_ff @(posedge clk) begin
+        if (extremes_valid) begin
+            tile_largest <= extremes_first ? beat_largest : larger(tile_largest, beat_largest);
+            tile_smallest <= extremes_first ? beat_smallest : smaller(tile_smallest, beat_smallest);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        largest_clamped <= smaller(tile_largest, ceiling_q);
+        smallest_clamped <= smaller(tile_smallest, ceiling_q);
+    end
+
+    // P > 18 m, and a tile whose smallest pixel is 0 always has it
+    always_ff @(posedge clk) begin
+        contrast_limit <= {1'b0, smallest_clamped, 4'd0} + {4'd0, smallest_clamped, 1'b0};
+    end
+
+    always_ff @(posedge clk) begin
+        high_contrast <= contrast_limit == 21'd0 || 21'(largest_clamped) > contrast_limit;
+    end
+
     // Lane stagger
     logic         stagger_clk;
     logic [3:1]   stagger_valid;
diff -ruN a/rtl/uakari_pre/pass_sequencer.sv b/rtl/uakari_pre/pass_sequencer.sv
--- a/rtl/uakari_pre/pass_sequencer.sv	2026-12-26 07:39:52.750917574 +0000
+++ b/rtl/uakari_pre/pass_sequencer.sv	2026-12-26 07:39:52.849336596 +0000
@@ -18,6 +18,7 @@
     input  logic [4:0]  pixel_bits,
     input  logic [23:0] column_sum_max,
     input  logic        last_pushed,
+    input  logic        high_contrast,
 
     // Enable
     output logic        advance_next,
@@ -56,6 +57,7 @@
     // Status
     output logic        idle,
     output logic        dark,
+    output logic        contrast,
     output logic [7:0]  tile_exp_last
 );
 
@@ -279,6 +281,15 @@
         end
     end
 
+    // High contrast, a pulse in the same cycle as dark
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            contrast <= 1'b0;
+        end else begin
+            contrast <= advance && shift_load && forward && high_contrast;
+        end
+    end
+
     // Filter and write side settings, switched while neither pass has samples there
     logic mode_switch;
 
diff -ruN a/rtl/uakari_pre/reg_file.sv b/rtl/uakari_pre/reg_file.sv
--- a/rtl/uakari_pre/reg_file.sv	2026-12-26 07:39:52.750952099 +0000
+++ b/rtl/uakari_pre/reg_file.sv	2026-12-26 07:39:52.851086017 +0000
@@ -26,6 +26,7 @@
     input  logic        frame_err,
     input  logic        shift_sat,
     input  logic        dark,
+    input  logic        contrast,
     input  logic [2:0]  clamped_pixels,
     input  logic [7:0]  tile_exp_last,
 
@@ -54,11 +55,11 @@
     localparam logic [3:0] CLAMPED_PIXELS = 4'd10;
 
     logic        idle_q;
-    logic [5:0]  events_q;
+    logic [6:0]  events_q;
     logic [2:0]  clamped_q;
 
-    logic [3:0]  ctrl;
-    logic [5:0]  status;
+    logic [4:0]  ctrl;
+    logic [6:0]  status;
     logic [15:0] frame_errors;
     logic [31:0] tile_count;
     logic [10:0] table_addr;
@@ -74,12 +75,12 @@
     logic        accepted;
     logic        write_enable;
     logic [31:0] register_data;
-    logic [5:0]  status_clear;
+    logic [6:0]  status_clear;
 
     // Port registers
     always_ff @(posedge clk) begin
         idle_q <= idle;
-        events_q <= {dark, shift_sat, frame_err, log_err, lane_sat, tile_done};
+        events_q <= {contrast, dark, shift_sat, frame_err, log_err, lane_sat, tile_done};
         clamped_q <= clamped_pixels;
     end
 
@@ -97,8 +98,8 @@
     always_comb begin
         case (word)
             ID: register_data = ID_VALUE;
-            CTRL: register_data = {28'd0, ctrl};
-            STATUS: register_data = {23'd0, !idle_q, 2'd0, status};
+            CTRL: register_data = {27'd0, ctrl};
+            STATUS: register_data = {23'd0, !idle_q, 1'd0, status};
             FRAME_ERRORS: register_data = {16'd0, frame_errors};
             TILE_COUNT: register_data = tile_count;
             TABLE_ADDR: register_data = {21'd0, table_addr};
@@ -121,7 +122,7 @@
             pixel_ceiling <= 16'hFFFF;
         end else if (write_enable) begin
             if (word == CTRL) begin
-                ctrl <= write_data[3:0];
+                ctrl <= write_data[4:0];
             end
             if (word == TABLE_ADDR) begin
                 table_addr <= write_data[10:0];
@@ -157,7 +158,7 @@
     end
 
     // Sticky status
-    assign status_clear = (write_enable && word == STATUS) ? write_data[5:0] : 6'd0;
+    assign status_clear = (write_enable && word == STATUS) ? write_data[6:0] : 7'd0;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -209,7 +210,8 @@
         if (!rst_n) begin
             irq_core <= 1'b0;
         end else begin
-            irq_core <= (status[0] && ctrl[1]) || (|status[4:1] && ctrl[2]) || (status[5] && ctrl[3]);
+            irq_core <= (status[0] && ctrl[1]) || (|status[4:1] && ctrl[2]) || (status[5] && ctrl[3])
+                || (status[6] && ctrl[4]);
         end
     end
 
diff -ruN a/rtl/uakari_pre/uakari_pre.sv b/rtl/uakari_pre/uakari_pre.sv
--- a/rtl/uakari_pre/uakari_pre.sv	2026-12-26 07:39:52.751043300 +0000
+++ b/rtl/uakari_pre/uakari_pre.sv	2026-12-26 07:39:59.477910652 +0000
@@ -49,8 +49,8 @@
     // To the core, in clk: run (CTRL.RUN), pixel_ceiling, the table word coef_write, coef_addr and coef_wdata
     // (registered and reset by the APB reset), and core_rst_n, the synchronized core reset. The stream ports gate
     // their handshake with core_rst_n, so it must come straight from its synchronizer. From the core: idle, the
-    // one-cycle event pulses tile_done, lane_sat, log_err, frame_err, shift_sat and dark, the count of clamped
-    // pixels in each cycle, and tile_exp_last, valid when tile_done is high.
+    // one-cycle event pulses tile_done, lane_sat, log_err, frame_err, shift_sat, dark and contrast, the count of
+    // clamped pixels in each cycle, and tile_exp_last, valid when tile_done is high.
     logic        core_rst_n;
     logic        run;
     logic [15:0] pixel_ceiling;
@@ -64,6 +64,7 @@
     logic        frame_err;
     logic        shift_sat;
     logic        dark;
+    logic        contrast;
     logic [2:0]  clamped_pixels;
     logic [7:0]  tile_exp_last;
 
@@ -92,6 +93,7 @@
         .frame_err      (frame_err),
         .shift_sat      (shift_sat),
         .dark           (dark),
+        .contrast       (contrast),
         .clamped_pixels (clamped_pixels),
         .tile_exp_last  (tile_exp_last),
         .run            (run),
@@ -108,6 +110,7 @@
     logic [2:0]  buffer_count;
     logic [4:0]  magnitude_bits;
     logic [4:0]  pixel_bits;
+    logic        high_contrast;
     logic [23:0] column_sum_max;
     logic        last_pushed;
     logic        read_valid;
@@ -144,6 +147,7 @@
         .pixel_bits      (pixel_bits),
         .column_sum_max  (column_sum_max),
         .last_pushed     (last_pushed),
+        .high_contrast   (high_contrast),
         .advance_next    (advance_next),
         .read_valid      (read_valid),
         .read_row        (read_row),
@@ -170,6 +174,7 @@
         .filter_tile_exp (filter_tile_exp),
         .idle            (idle),
         .dark            (dark),
+        .contrast        (contrast),
         .tile_exp_last   (tile_exp_last)
     );
 
@@ -198,6 +203,7 @@
         .frame_error    (frame_err),
         .pixel_bits     (pixel_bits),
         .clamped_pixels (clamped_pixels),
+        .high_contrast  (high_contrast),
         .sample_valid   (sample_valid),
         .sample_first   (sample_first),
         .sample_re      (sample_re)
