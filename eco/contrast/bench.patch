diff -ruN a/designs/uakari_pre.json b/designs/uakari_pre.json
--- a/designs/uakari_pre.json	2026-12-26 08:39:37.269628765 +0000
+++ b/designs/uakari_pre.json	2026-12-26 08:39:37.275631032 +0000
@@ -79,10 +79,16 @@
       "+test=apb_reset",
       "+test=random_start",
       "+test=clamp_reset",
-      "+test=dark_stalls"
+      "+test=dark_stalls",
+      "+test=contrast",
+      "+test=contrast_reset",
+      "+test=contrast_stalls"
     ],
     "timescale": "1ns/1ps"
   },
+  "probe_runs": [
+    "+test=contrast_collision"
+  ],
   "spec": "doc/spec.rst",
   "model": "model/engine.py",
   "macros": [
diff -ruN a/tb/uakari_pre_probe.svh b/tb/uakari_pre_probe.svh
--- a/tb/uakari_pre_probe.svh	2026-12-26 08:39:37.269507337 +0000
+++ b/tb/uakari_pre_probe.svh	2026-12-26 08:39:37.273890819 +0000
@@ -12,9 +12,10 @@
         probe_write_word = dut.u_control.u_reg_file.word;
         probe_write_data = dut.u_control.u_reg_file.write_data;
     end
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < 7; i++) begin
         if (dut.u_control.u_reg_file.events_q[i] === 1'b1) begin
             probe_event_cycle[i] = cycle;
+            probe_event_count[i]++;
         end
     end
     if (dut.u_control.u_reg_file.clamped_q !== 3'd0) begin
diff -ruN a/tb/uakari_pre_tb.sv b/tb/uakari_pre_tb.sv
--- a/tb/uakari_pre_tb.sv	2026-12-26 08:39:37.269523517 +0000
+++ b/tb/uakari_pre_tb.sv	2026-12-26 08:39:37.273703116 +0000
@@ -27,13 +27,15 @@
     localparam logic [31:0] CTRL_IRQ_DONE = 32'h2;
     localparam logic [31:0] CTRL_IRQ_ERR = 32'h4;
     localparam logic [31:0] CTRL_IRQ_DARK = 32'h8;
+    localparam logic [31:0] CTRL_IRQ_CONTRAST = 32'h10;
     localparam int STATUS_DONE = 0;
     localparam int STATUS_LANE_SAT = 1;
     localparam int STATUS_LOG_ERR = 2;
     localparam int STATUS_FRAME_ERR = 3;
     localparam int STATUS_SHIFT_SAT = 4;
     localparam int STATUS_DARK = 5;
-    localparam logic [31:0] STATUS_STICKY = 32'h3f;
+    localparam int STATUS_CONTRAST = 6;
+    localparam logic [31:0] STATUS_STICKY = 32'h7f;
     localparam logic [15:0] CEILING_RESET = 16'hffff;
     localparam int STATUS_BUSY = 8;
 
@@ -161,12 +163,14 @@
 
     // Case files
 
-    task automatic read_meta(input string name, input string key, input bit hexadecimal, output int value);
+    task automatic find_meta(input string name, input string key, input bit hexadecimal, output int value,
+                             output bit present);
         int fd;
         int found;
         int split;
         string line;
         string rest;
+        present = 1'b0;
         fd = $fopen({"tests/cases/", name, ".meta"}, "r");
         if (fd == 0) begin
             fail({"cannot read tests/cases/", name, ".meta"});
@@ -193,7 +197,13 @@
             end
         end
         $fclose(fd);
-        if (found != 1) begin
+        present = (found == 1);
+    endtask
+
+    task automatic read_meta(input string name, input string key, input bit hexadecimal, output int value);
+        bit present;
+        find_meta(name, key, hexadecimal, value, present);
+        if (!present) begin
             fail({"no ", key, " in tests/cases/", name, ".meta"});
             value = 0;
         end
@@ -237,7 +247,7 @@
     int          case_beats [MAX_CASES];
     int          case_tlast [MAX_CASES];
     logic [7:0]  case_exponent [MAX_CASES];
-    logic [5:0]  case_status [MAX_CASES];
+    logic [6:0]  case_status [MAX_CASES];
     logic [15:0] case_ceiling [MAX_CASES];
     int          case_clamped [MAX_CASES];
     string       case_table [MAX_CASES];
@@ -247,10 +257,31 @@
     logic [63:0] table_words [TABLE_WORDS];
     logic [63:0] allpass_words [TABLE_WORDS];
 
+    // CONTRAST from a case's own pixels: P and m after the ceiling, with the zeros that follow an early tlast and
+    // without the beats dropped after a late one
+    function automatic bit contrast_of_case(input int index);
+        int high;
+        int low;
+        int pixel;
+        high = 0;
+        low = 32'hffff;
+        for (int beat = 0; beat < BEATS_IN; beat++) begin
+            for (int lane = 0; lane < 4; lane++) begin
+                pixel = (beat < case_beats[index]) ? int'(case_input[index * MAX_BEATS + beat][16 * lane +: 16]) : 0;
+                pixel = (pixel > int'(case_ceiling[index])) ? int'(case_ceiling[index]) : pixel;
+                high = (pixel > high) ? pixel : high;
+                low = (pixel < low) ? pixel : low;
+            end
+        end
+        return low == 0 || high > 18 * low;
+    endfunction
+
     task automatic load_case(input string name, output int index);
         logic [67:0] input_lines [MAX_BEATS + 1];
         logic [67:0] output_lines [BEATS_OUT + 1];
         int value;
+        bit present;
+        bit contrast;
         for (int i = 0; i < case_count; i++) begin
             if (case_name[i] == name) begin
                 index = i;
@@ -276,7 +307,7 @@
         read_meta(name, "tlast_beat", 1'b0, case_tlast[index]);
         read_meta(name, "tile_exp", 1'b1, value);
         case_exponent[index] = 8'(value);
-        case_status[index] = 6'b000001;
+        case_status[index] = 7'b0000001;
         read_meta(name, "lane_sat", 1'b0, value);
         case_status[index][STATUS_LANE_SAT] = (value != 0);
         read_meta(name, "log_err", 1'b0, value);
@@ -316,6 +347,17 @@
             fail({"case ", name, ": the output is longer than a tile"});
         end
 
+        // CONTRAST from the model's key, which must agree with the tile's pixels. A case without the key takes the
+        // value of the pixels.
+        contrast = contrast_of_case(index);
+        find_meta(name, "contrast", 1'b0, value, present);
+        if (present && (value != 0) != contrast) begin
+            fail($sformatf("case %s: contrast=%0d, its pixels give %0d", name, value, contrast));
+        end else if (!present) begin
+            $display("case %s: no contrast key, %0d from the pixels", name, contrast);
+        end
+        case_status[index][STATUS_CONTRAST] = present ? (value != 0) : contrast;
+
         // A flat tile has a known result, -ln of the pixel in Q4.11 within 1 LSB, which the bench checks on its own.
         // A lane holds a pixel p as rnd(min(rnd(p, 1), 32764), 2) internal LSB of 8 pixel LSB each. On a tile with
         // DARK set that step is far more than 1 LSB of the result, so there the result is -ln of the held value
@@ -401,7 +443,7 @@
     longint      frame_im [POINTS];
     logic [63:0] reference_output [BEATS_OUT];
     logic [7:0]  reference_exponent;
-    logic [5:0]  reference_status;
+    logic [6:0]  reference_status;
     int          reference_clamped;
     longint      reference_column_sum;
     bit          saturated_flag;
@@ -608,6 +650,7 @@
     task automatic reference_tile(input logic [15:0] ceiling);
         longint largest;
         longint pixel_peak;
+        longint pixel_floor;
         longint column_sum;
         int exponent;
         int shift;
@@ -622,6 +665,7 @@
         // Pass 1: rows from the stream, pixels above the ceiling replaced by it first, halving half to even
         largest = 0;
         pixel_peak = 0;
+        pixel_floor = 65535;
         reference_clamped = 0;
         for (int row = 0; row < POINTS; row++) begin
             for (int x = 0; x < POINTS; x++) begin
@@ -630,6 +674,8 @@
                     reference_clamped++;
                 end
                 pixel_peak = (longint'(tile_pixels[row][x]) > pixel_peak) ? longint'(tile_pixels[row][x]) : pixel_peak;
+                pixel_floor = (longint'(tile_pixels[row][x]) < pixel_floor) ? longint'(tile_pixels[row][x])
+                                                                            : pixel_floor;
                 frame_re[x] = round_shift(longint'(tile_pixels[row][x]), 1);
                 frame_re[x] = (frame_re[x] > 32767) ? 32767 : frame_re[x];
                 frame_im[x] = 0;
@@ -704,7 +750,8 @@
             end
         end
         reference_exponent = 8'(exponent);
-        reference_status = {dark, shift_saturated_flag, 1'b0, log_error, saturated_flag, 1'b1};
+        reference_status = {pixel_floor == 0 || pixel_peak > 18 * pixel_floor, dark, shift_saturated_flag, 1'b0,
+                            log_error, saturated_flag, 1'b1};
     endtask
 
     // The simulator inlines a task at each of its calls, and with reference_tile inlined at every call the bench's C++
@@ -753,11 +800,11 @@
                 mismatches++;
             end
         end
-        if (reference_exponent !== case_exponent[index] || reference_status !== (case_status[index] & 6'b110111)
+        if (reference_exponent !== case_exponent[index] || reference_status !== (case_status[index] & 7'b1110111)
             || reference_clamped != case_clamped[index]) begin
             fail($sformatf("reference of %s: TILE_EXP %h status %b clamped %0d, the case says %h %b %0d", name,
                            reference_exponent, reference_status, reference_clamped, case_exponent[index],
-                           case_status[index] & 6'b110111, case_clamped[index]));
+                           case_status[index] & 7'b1110111, case_clamped[index]));
         end
         if (mismatches == 0) begin
             $display("bench reference agrees with case %s", name);
@@ -790,6 +837,10 @@
         end
         case_exponent[index] = reference_exponent;
         case_status[index] = reference_status;
+        if (reference_status[STATUS_CONTRAST] !== contrast_of_case(index)) begin
+            fail($sformatf("bench: %s gives CONTRAST %b in the reference and %b from its pixels", name,
+                           reference_status[STATUS_CONTRAST], contrast_of_case(index)));
+        end
         $display("case %s made by the bench: S_2 %0d, TILE_EXP %h, status %b, %0d pixels clamped", name,
                  reference_column_sum, reference_exponent, reference_status, reference_clamped);
     endtask
@@ -1274,7 +1325,7 @@
     endtask
 
     // Waits until STATUS shows DONE and BUSY low, then checks the sticky bits and TILE_EXP
-    task automatic check_tile_registers(input logic [5:0] status, input logic [7:0] exponent, input int count,
+    task automatic check_tile_registers(input logic [6:0] status, input logic [7:0] exponent, input int count,
                                         input string what);
         logic [31:0] data;
         int tries;
@@ -1283,7 +1334,7 @@
             apb_read(REG_STATUS, data);
             tries++;
         end while ((data[STATUS_DONE] !== 1'b1 || data[STATUS_BUSY] !== 1'b0) && tries < 50);
-        if (data !== {26'h0, status}) begin
+        if (data !== {25'h0, status}) begin
             fail($sformatf("%s: STATUS %h, expected bits %b and BUSY 0", what, data, status));
         end
         apb_expect(REG_TILE_EXP, 32'hffff_ffff, {24'h0, exponent}, what);
@@ -1291,13 +1342,13 @@
         apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, clamped_expected, {what, ", CLAMPED_PIXELS"});
     endtask
 
-    function automatic logic [5:0] status_of(input string name);
+    function automatic logic [6:0] status_of(input string name);
         for (int i = 0; i < case_count; i++) begin
             if (case_name[i] == name) begin
                 return case_status[i];
             end
         end
-        return 6'b111111;
+        return 7'b1111111;
     endfunction
 
     function automatic logic [7:0] exponent_of(input string name);
@@ -1309,7 +1360,7 @@
         return 8'hxx;
     endfunction
 
-    task automatic expect_tile(input string name, input logic [5:0] earlier, input int count, input string what);
+    task automatic expect_tile(input string name, input logic [6:0] earlier, input int count, input string what);
         check_tile_registers(status_of(name) | earlier, exponent_of(name), count, what);
     endtask
 
@@ -1359,7 +1410,7 @@
     // A case's own field, as the bench expects it for the test that uses the case
     task automatic expect_case_bit(input string name, input int bit_index, input bit value, input string what);
         int index;
-        logic [5:0] status;
+        logic [6:0] status;
         load_case(name, index);
         status = case_status[index];
         if (status[bit_index] !== value) begin
@@ -1474,7 +1525,8 @@
     longint      probe_write_cycle = -1;
     logic [3:0]  probe_write_word;
     logic [31:0] probe_write_data;
-    longint      probe_event_cycle [6];
+    longint      probe_event_cycle [7];
+    int          probe_event_count [7];
     longint      probe_clamp_cycle = -1;
     int          probe_clamp_count = 0;
     longint      probe_clamp_before_cycle = -1;
@@ -1533,8 +1585,9 @@
     longint aim_write_delay;
 
     task automatic clear_probe();
-        for (int i = 0; i < 6; i++) begin
+        for (int i = 0; i < 7; i++) begin
             probe_event_cycle[i] = -1;
+            probe_event_count[i] = 0;
         end
         probe_clamp_cycle = -1;
         probe_clamp_before_cycle = -1;
@@ -1834,7 +1887,7 @@
         wait_tiles(3, 3 * 40000);
         apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd1, "after an early tlast");
         expect_tile("disk", status_of("early_tlast") | status_of("textured"), 3, "after an early tlast");
-        data[5:0] = status_of("early_tlast");
+        data[6:0] = status_of("early_tlast");
         if (!data[STATUS_FRAME_ERR]) begin
             fail("early_tlast.meta does not give frame_err");
         end
@@ -1869,7 +1922,7 @@
 
         // Plain registers; reserved bits read 0
         apb_write(REG_CTRL, 32'hffff_ffff);
-        apb_expect(REG_CTRL, 32'hffff_ffff, 32'hf, "CTRL");
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h1f, "CTRL");
         apb_write(REG_CTRL, 32'h7);
         apb_expect(REG_CTRL, 32'hffff_ffff, 32'h7, "CTRL");
         apb_write(REG_CTRL, 32'h8);
@@ -1945,7 +1998,7 @@
         apb_write(REG_STATUS, 32'h1e);
         check_irq(1'b1, "DONE kept by a write of its zero");
         apb_write(REG_STATUS, 32'h01);
-        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "DONE cleared");
+        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("textured") & 7'b1111110}, "DONE cleared");
         check_irq(1'b0, "DONE cleared");
 
         // The refused words did not land
@@ -1972,13 +2025,13 @@
         send_tile("near_black", SOURCE_FULL, 0, SINK_READY, 0);
         wait_tiles(4, 40000);
         expect_tile("near_black", 6'b000000, 4, "near-black tile");
-        data[5:0] = status_of("near_black");
+        data[6:0] = status_of("near_black");
         if (!data[STATUS_LOG_ERR]) begin
             fail("near_black.meta does not give log_err");
         end
         check_irq(1'b1, "LOG_ERR with IRQ_ERR_EN");
         apb_write(REG_STATUS, 32'h04);
-        apb_expect(REG_STATUS, STATUS_STICKY, {26'h0, status_of("near_black") & 6'b111011}, "LOG_ERR cleared");
+        apb_expect(REG_STATUS, STATUS_STICKY, {25'h0, status_of("near_black") & 7'b1111011}, "LOG_ERR cleared");
         apb_write(REG_STATUS, STATUS_STICKY);
         apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS cleared");
         check_irq(1'b0, "errors cleared");
@@ -2272,7 +2325,11 @@
         wait_into_tile(2, 14000);
         apb_reset(6);
         wait_tiles(3, 40000);
-        expect_tile("half_dark", 6'b000000, 1, "tile across an APB reset in pass 4");
+
+        // half_dark set CONTRAST when pass 2 loaded its shift, before the reset, and the reset cleared it
+        expect_case_bit("half_dark", STATUS_CONTRAST, 1'b1, "CONTRAST");
+        check_tile_registers(status_of("half_dark") & ~7'(1 << STATUS_CONTRAST), exponent_of("half_dark"), 1,
+                             "tile across an APB reset in pass 4");
 
         // irq raised by DONE, then presetn falling 0.3 ns ahead of a pclk edge: irq must be low by the third edge,
         // before the synchronizer behind it could have brought the register file's reset across
@@ -2586,6 +2643,566 @@
         end
     endtask
 
+    // Bench tiles for CONTRAST: a flat tile of 'level' with one pixel of 'value' at 'row' and 'column'
+    task automatic spot_tile(input int level, input int value, input int row, input int column);
+        for (int r = 0; r < POINTS; r++) begin
+            for (int x = 0; x < POINTS; x++) begin
+                tile_pixels[r][x] = 16'(level);
+            end
+        end
+        tile_pixels[row][column] = 16'(value);
+    endtask
+
+    // The same made into a case whose CONTRAST must be the one the test means
+    task automatic make_spot_case(input string name, input int level, input int value, input int row, input int column,
+                                  input bit contrast);
+        int index;
+        spot_tile(level, value, row, column);
+        make_case(name, index);
+        if (case_status[index][STATUS_CONTRAST] !== contrast) begin
+            fail($sformatf("bench: %s gives CONTRAST %b, a test of %b was meant", name,
+                           case_status[index][STATUS_CONTRAST], contrast));
+        end
+    endtask
+
+    // A flat tile whose first eight rows (beats 0 to 255), or whose column 0 (beat 128q of every row quad), hold
+    // 'value' instead. The column tiles break the condition in every row quad and every lane, and serve the tests of
+    // resets, irq and stalls, so that those do not hang on where in the tile the extreme pixels lie.
+    task automatic make_band_case(input string name, input int level, input int value, input bit column,
+                                  input bit contrast);
+        int index;
+        spot_tile(level, level, 0, 0);
+        for (int row = 0; row < POINTS; row++) begin
+            for (int x = 0; x < POINTS; x++) begin
+                if (column ? (x == 0) : (row < 8)) begin
+                    tile_pixels[row][x] = 16'(value);
+                end
+            end
+        end
+        make_case(name, index);
+        if (case_status[index][STATUS_CONTRAST] !== contrast) begin
+            fail($sformatf("bench: %s gives CONTRAST %b, a test of %b was meant", name,
+                           case_status[index][STATUS_CONTRAST], contrast));
+        end
+    endtask
+
+    // One tile with both streams free, checked word for word with its STATUS, then STATUS cleared
+    task automatic send_checked(input string name, inout int count, input string what);
+        send_tile(name, SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile(name, 7'b0, count, what);
+        clear_status();
+    endtask
+
+    // irq high at a pclk edge while irq_watch is set
+    bit irq_watch = 1'b0;
+    int irq_high_edges = 0;
+
+    always @(posedge pclk) begin
+        if (irq_watch && irq === 1'b1) begin
+            irq_high_edges++;
+        end
+    end
+
+    // CONTRAST on each side of P = 18m, with m of 0, the darkest and the brightest pixel in the cropped margin,
+    // early and late tlast, and PIXEL_CEILING below P and below m; then irq through IRQ_CONTRAST_EN
+    task automatic test_contrast();
+        string names [13];
+        int levels [13];
+        int values [13];
+        int rows [13];
+        int columns [13];
+        bit contrasts [13];
+        int count;
+        int index;
+        longint spacing [3];
+
+        names = '{"m1000_p18001", "m1000_p18000", "m3640_p65521", "m3640_p65520", "m100_p1801", "m100_p1800",
+                  "m1_p19", "m1_p18", "m0_centre", "m0_margin", "margin_m999", "margin_m1000", "margin_p18001"};
+        levels = '{1000, 1000, 3640, 3640, 100, 100, 1, 1, 1000, 1000, 18000, 18000, 1000};
+        values = '{18001, 18000, 65521, 65520, 1801, 1800, 19, 18, 0, 0, 999, 1000, 18001};
+        rows = '{64, 64, 40, 40, 64, 64, 64, 64, 64, 3, 120, 120, 2};
+        columns = '{64, 64, 90, 90, 64, 64, 64, 64, 64, 120, 5, 5, 2};
+        contrasts = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
+        load_table(1'b0, 0, 64'h0);
+
+        // CTRL is RW on [4:0]
+        apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CONTRAST, "CTRL with IRQ_CONTRAST_EN alone");
+        apb_write(REG_CTRL, 32'hffff_ffe0);
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL above bit 4");
+        apb_write(REG_CTRL, CTRL_RUN);
+        for (int i = 0; i < 13; i++) begin
+            make_spot_case(names[i], levels[i], values[i], rows[i], columns[i], contrasts[i]);
+        end
+        make_band_case("zero_rows", 1000, 0, 1'b0, 1'b1);
+        make_band_case("zero_column", 1000, 0, 1'b1, 1'b1);
+
+        // Three tiles back to back: the rate stays at 16,050 cycles a tile
+        send_tile("m1000_p18000", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("m1000_p18001", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("m0_margin", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_tiles(3, 3 * 40000);
+        for (int i = 1; i < 3; i++) begin
+            spacing[i] = last_output_cycle[i] - last_output_cycle[i - 1];
+            if (spacing[i] != 16050) begin
+                fail($sformatf("CONTRAST tiles %0d cycles apart, 16050 expected", spacing[i]));
+            end
+        end
+        expect_tile("m0_margin", status_of("m1000_p18000") | status_of("m1000_p18001"), 3, "three tiles back to back");
+        clear_status();
+        count = 3;
+
+        // Each tile alone
+        for (int i = 0; i < 13; i++) begin
+            send_checked(names[i], count, names[i]);
+        end
+
+        // Zeros after an early tlast are pixels of the tile, beats dropped after a late tlast are not. Both tiles
+        // are flat at 1000 with one pixel of 18000, so only the zeros can set CONTRAST.
+        spot_tile(1000, 18000, 64, 64);
+        for (int beat = 4001; beat < BEATS_IN; beat++) begin
+            for (int lane = 0; lane < 4; lane++) begin
+                tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS] = 16'h0;
+            end
+        end
+        make_case("early_m1000_cut", index);
+        case_beats[index] = 4001;
+        case_tlast[index] = 4000;
+        case_status[index][STATUS_FRAME_ERR] = 1'b1;
+        if (case_status[index][STATUS_CONTRAST] !== 1'b1) begin
+            fail("bench: the early tlast tile gives no CONTRAST");
+        end
+        send_checked("early_m1000_cut", count, "early tlast after beat 4000 of a tile at 1000");
+        make_spot_case("late_m1000", 1000, 18000, 64, 64, 1'b0);
+        load_case("late_m1000", index);
+        case_beats[index] = BEATS_IN + 10;
+        case_tlast[index] = BEATS_IN + 9;
+        for (int beat = BEATS_IN; beat < BEATS_IN + 10; beat++) begin
+            case_input[index * MAX_BEATS + beat] = 64'h0;
+        end
+        case_status[index][STATUS_FRAME_ERR] = 1'b1;
+        if (contrast_of_case(index)) begin
+            fail("bench: the dropped beats count as pixels of late_m1000");
+        end
+        send_checked("late_m1000", count, "ten zero beats dropped after a late tlast");
+        send_checked("m1000_p18000", count, "tile after the late tlast");
+        send_checked("zero_rows", count, "eight rows of 0 in a tile at 1000");
+        send_checked("zero_column", count, "column 0 at 0 in a tile at 1000");
+
+        // The ceiling lowers P (18001 to 18000), lowers m as well when it lies below m (1000 and 60000 to 500),
+        // and at 0 makes every tile break the condition
+        write_ceiling(16'd18000);
+        make_spot_case("ceiling_18000", 1000, 18001, 64, 64, 1'b0);
+        send_checked("ceiling_18000", count, "P lowered by the ceiling");
+        write_ceiling(16'd500);
+        make_spot_case("ceiling_500", 1000, 60000, 64, 64, 1'b0);
+        send_checked("ceiling_500", count, "P and m lowered by the ceiling");
+        write_ceiling(16'd0);
+        make_spot_case("ceiling_0", 16384, 16384, 0, 0, 1'b1);
+        send_checked("ceiling_0", count, "every pixel 0 under the ceiling");
+        clear_clamped();
+        write_ceiling(CEILING_RESET);
+
+        // irq through IRQ_CONTRAST_EN only: CONTRAST is neither an error nor DARK
+        if ((status_of("zero_column") & 7'b0111110) != 0) begin
+            fail("bench: zero_column is meant to set no bit but DONE and CONTRAST");
+        end
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_ERR | CTRL_IRQ_DARK);
+        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("zero_column", 7'b0, count, "CONTRAST tile for irq");
+        check_irq(1'b0, "CONTRAST with IRQ_ERR_EN and IRQ_DARK_EN");
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN");
+        apb_write(REG_STATUS, STATUS_STICKY & ~(32'h1 << STATUS_CONTRAST));
+        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h1 << STATUS_CONTRAST, "CONTRAST kept by a write of its zero");
+        check_irq(1'b1, "CONTRAST kept");
+        apb_write(REG_CTRL, CTRL_RUN);
+        check_irq(1'b0, "CONTRAST with IRQ_CONTRAST_EN cleared");
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN set again");
+        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
+        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "CONTRAST cleared");
+        check_irq(1'b0, "CONTRAST cleared");
+        send_tile("m1000_p18000", SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("m1000_p18000", 7'b0, count, "tile at P = 18m with IRQ_CONTRAST_EN");
+        check_irq(1'b0, "no CONTRAST with IRQ_CONTRAST_EN");
+        clear_status();
+        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("zero_column", 7'b0, count, "CONTRAST set with IRQ_CONTRAST_EN");
+        check_irq(1'b1, "CONTRAST set with IRQ_CONTRAST_EN");
+        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
+        check_irq(1'b0, "CONTRAST cleared after a tile");
+        clear_status();
+
+        // A tile that sets DARK and CONTRAST together: each W1C and each enable acts on its own bit
+        expect_case_bit("near_black", STATUS_DARK, 1'b1, "DARK");
+        expect_case_bit("near_black", STATUS_CONTRAST, 1'b1, "CONTRAST");
+        send_tile("near_black", SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("near_black", 7'b0, count, "DARK and CONTRAST");
+        apb_write(REG_STATUS, STATUS_STICKY & ~((32'h1 << STATUS_DARK) | (32'h1 << STATUS_CONTRAST)));
+        check_irq(1'b1, "DARK and CONTRAST with IRQ_CONTRAST_EN");
+        apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
+        apb_expect(REG_STATUS, STATUS_STICKY, 32'h1 << STATUS_DARK, "DARK left by a W1C of CONTRAST");
+        check_irq(1'b0, "DARK without IRQ_DARK_EN");
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_DARK);
+        check_irq(1'b1, "DARK with IRQ_DARK_EN");
+        apb_write(REG_STATUS, 32'h1 << STATUS_DARK);
+        check_irq(1'b0, "DARK cleared");
+        clear_status();
+        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, count, "TILE_COUNT at the end");
+    endtask
+
+    // Core reset in mid-tile (before and after pass 2 loads its shift) and while idle, accesses around the end of a
+    // core reset, APB reset in mid-tile and accesses in the first pclk cycles after it
+    task automatic test_contrast_reset();
+        int cuts [5];
+        string cut_names [5];
+        string next_names [5];
+        bit kept [5];
+        int count;
+        int sent;
+        bit contrast;
+        logic [31:0] ctrl_value;
+        logic [31:0] value;
+        logic [31:0] data;
+        bit error;
+        bit completed;
+        int offsets [8];
+
+        load_table(1'b0, 0, 64'h0);
+        make_spot_case("m1000_p18000", 1000, 18000, 64, 64, 1'b0);
+        make_spot_case("m3640_flat", 3640, 3640, 0, 0, 1'b0);
+        make_band_case("zero_column", 1000, 0, 1'b1, 1'b1);
+        make_band_case("bright_column", 3640, 65535, 1'b1, 1'b1);
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+
+        // Kept through a core reset while idle
+        count = 0;
+        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+        count++;
+        wait_tiles(1, 40000);
+        expect_tile("zero_column", 7'b0, count, "CONTRAST tile before a core reset");
+        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN");
+        core_reset(16);
+        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("zero_column")},
+                   "STATUS after a core reset while idle");
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_CONTRAST, "CTRL after a core reset while idle");
+        check_irq(1'b1, "CONTRAST and IRQ_CONTRAST_EN after a core reset");
+
+        // A tile cut in pass 1 after pixels of 0 or of 0xFFFF, after its last beat, after pass 2 loaded its shift,
+        // and in pass 4. The last beat comes 4,095 cycles after the first and the shift needs the lanes' last
+        // output, at least 156 cycles later, so 4,150 lies between the two. Each next tile is judged on its own
+        // pixels, which give no CONTRAST.
+        cuts = '{1500, 1500, 4150, 4400, 13600};
+        cut_names = '{"zero_column", "bright_column", "zero_column", "zero_column", "bright_column"};
+        next_names = '{"m1000_p18000", "m3640_flat", "m1000_p18000", "m3640_flat", "m1000_p18000"};
+        kept = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
+        for (int i = 0; i < 5; i++) begin
+            clear_status();
+            sent = tiles_sent;
+            send_tile(cut_names[i], SOURCE_FULL, 0, SINK_READY, 0);
+            wait_into_tile(sent, cuts[i]);
+            if (cuts[i] > BEATS_IN && tiles_sent != sent + 1) begin
+                fail($sformatf("bench: %0d cycles into %s, the last beat is not in", cuts[i], cut_names[i]));
+            end
+            core_reset(i < 2 ? 16 : 40);
+            apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, kept[i], 6'h0},
+                       $sformatf("STATUS after a core reset %0d cycles into %s", cuts[i], cut_names[i]));
+            check_irq(kept[i], $sformatf("irq after a core reset %0d cycles into %s", cuts[i], cut_names[i]));
+            clear_status();
+            send_tile(next_names[i], SOURCE_FULL, 0, SINK_READY, 0);
+            count++;
+            wait_tiles(1, 40000);
+            expect_tile(next_names[i], 7'b0, count, $sformatf("%s after the cut %0d cycles into %s", next_names[i],
+                                                               cuts[i], cut_names[i]));
+            check_irq(1'b0, {next_names[i], " after a cut tile"});
+        end
+
+        // Accesses whose psel rises from 2 cycles before to 4 after rst_n rises, and 12 after: a W1C of CONTRAST,
+        // a CTRL write of IRQ_CONTRAST_EN and a read of STATUS are each OKAY with effect or PSLVERR without it.
+        // At 12 cycles every access must be OKAY.
+        offsets = '{-2, -1, 0, 1, 2, 3, 4, 12};
+        ctrl_value = CTRL_RUN | CTRL_IRQ_CONTRAST;
+        for (int i = 0; i < 8; i++) begin
+            apb_read(REG_STATUS, data);
+            if (data[STATUS_CONTRAST] !== 1'b1) begin
+                send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+                count++;
+                wait_tiles(tiles_received + 1, 40000);
+                expect_tile("zero_column", 7'b0, count, "CONTRAST set again");
+                apb_write(REG_STATUS, 32'h1);
+            end
+            access_at_core_release(1'b1, REG_STATUS, 32'h1 << STATUS_CONTRAST, offsets[i], data, error, completed);
+            contrast = !(completed && !error);
+            if (offsets[i] == 12 && error) begin
+                fail("W1C of CONTRAST 12 cycles after rst_n rose: PSLVERR");
+            end
+            apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, contrast, 6'h0},
+                       $sformatf("STATUS after a W1C of CONTRAST %0d cycles after rst_n rose (%s)", offsets[i],
+                                 error ? "PSLVERR" : "OKAY"));
+            value = ctrl_value ^ CTRL_IRQ_CONTRAST;
+            access_at_core_release(1'b1, REG_CTRL, value, offsets[i], data, error, completed);
+            if (completed && !error) begin
+                ctrl_value = value;
+            end
+            if (offsets[i] == 12 && error) begin
+                fail("CTRL write 12 cycles after rst_n rose: PSLVERR");
+            end
+            apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_value,
+                       $sformatf("CTRL after a write %0d cycles after rst_n rose (%s)", offsets[i],
+                                 error ? "PSLVERR" : "OKAY"));
+            access_at_core_release(1'b0, REG_STATUS, 32'h0, offsets[i], data, error, completed);
+            if (completed && !error && data !== {25'h0, contrast, 6'h0}) begin
+                fail($sformatf("STATUS read %0d cycles after rst_n rose: OKAY with %h, CONTRAST is %b", offsets[i],
+                               data, contrast));
+            end
+            if (offsets[i] == 12 && error) begin
+                fail("STATUS read 12 cycles after rst_n rose: PSLVERR");
+            end
+            check_irq(contrast && ctrl_value[4], $sformatf("irq after accesses %0d cycles after rst_n rose",
+                                                            offsets[i]));
+        end
+
+        // APB reset after pass 2 loaded the shift: CONTRAST and IRQ_CONTRAST_EN cleared, the tile completes
+        // without CONTRAST
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_into_tile(tiles_sent, 6000);
+        apb_reset(4);
+        wait_pclk(2);
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after an APB reset in mid-tile");
+        apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS after an APB reset in mid-tile");
+        check_irq(1'b0, "irq after an APB reset in mid-tile");
+        wait_tiles(tiles_received + 1, 40000);
+        check_tile_registers(status_of("zero_column") & ~7'(1 << STATUS_CONTRAST), exponent_of("zero_column"), 1,
+                             "tile across an APB reset after its shift load");
+        check_irq(1'b0, "irq after a tile across an APB reset");
+
+        // APB reset in pass 1: the tile sets CONTRAST after it, and irq waits for IRQ_CONTRAST_EN
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+        send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_into_tile(tiles_sent, 1500);
+        apb_reset(4);
+        wait_pclk(2);
+        apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS after an APB reset in pass 1");
+        wait_tiles(tiles_received + 1, 40000);
+        check_tile_registers(status_of("zero_column"), exponent_of("zero_column"), 1,
+                             "tile across an APB reset in pass 1");
+        check_irq(1'b0, "CONTRAST after the APB reset cleared IRQ_CONTRAST_EN");
+        apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
+        check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN after an APB reset");
+
+        // The first access in each of the first four pclk cycles after presetn rises, with CONTRAST and
+        // IRQ_CONTRAST_EN set before the reset: a read of STATUS or a CTRL write
+        for (int delay = 0; delay < 4; delay++) begin
+            apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+            send_tile("zero_column", SOURCE_FULL, 0, SINK_READY, 0);
+            wait_tiles(tiles_received + 1, 40000);
+            check_tile_registers(status_of("zero_column"), exponent_of("zero_column"), (delay == 0) ? 2 : 1,
+                                 $sformatf("CONTRAST before an APB reset (%0d)", delay));
+            check_irq(1'b1, "CONTRAST before an APB reset");
+            @(negedge pclk);
+            apb_reset(4);
+            repeat (delay) @(posedge pclk);
+            if (delay % 2 == 0) begin
+                apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, completed);
+                if (!completed || error || data !== 32'h0) begin
+                    fail($sformatf("STATUS read %0d pclk cycles after presetn: completed %b, PSLVERR %b, %h", delay,
+                                   completed, error, data));
+                end
+                apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
+            end else begin
+                apb_transfer(1'b1, REG_CTRL, CTRL_IRQ_CONTRAST, data, error, completed);
+                if (!completed || error) begin
+                    fail($sformatf("CTRL write %0d pclk cycles after presetn: completed %b, PSLVERR %b", delay,
+                                   completed, error));
+                end
+                apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, $sformatf("STATUS %0d pclk cycles after presetn", delay));
+            end
+            apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CONTRAST,
+                       $sformatf("CTRL written %0d pclk cycles after presetn", delay));
+            check_irq(1'b0, $sformatf("IRQ_CONTRAST_EN without CONTRAST, %0d pclk cycles after presetn", delay));
+        end
+    endtask
+
+    // CONTRAST tiles and tiles just clear of it under input gaps and output backpressure: every beat against the
+    // reference, STATUS, and irq with IRQ_CONTRAST_EN. The source drives random data between its beats.
+    task automatic test_contrast_stalls();
+        string names [10];
+        int source_modes [10];
+        int sink_modes [10];
+        bit contrasts [10];
+        load_table(1'b0, 0, 64'h0);
+        make_spot_case("m1000_p18001", 1000, 18001, 64, 64, 1'b1);
+        make_spot_case("m1000_p18000", 1000, 18000, 64, 64, 1'b0);
+        make_spot_case("margin_m999", 18000, 999, 120, 5, 1'b1);
+        make_spot_case("margin_m1000", 18000, 1000, 120, 5, 1'b0);
+        make_spot_case("m0_margin", 1000, 0, 3, 120, 1'b1);
+        make_band_case("zero_column", 1000, 0, 1'b1, 1'b1);
+        make_band_case("bright_column", 3640, 65535, 1'b1, 1'b1);
+        names = '{"m1000_p18001", "m1000_p18000", "margin_m999", "margin_m1000", "m0_margin", "disk", "textured",
+                  "near_black", "zero_column", "bright_column"};
+        source_modes = '{SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS, SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS,
+                         SOURCE_BURSTS, SOURCE_RANDOM, SOURCE_GAPS, SOURCE_BURSTS};
+        sink_modes = '{SINK_BURSTS, SINK_TOGGLE, SINK_DRAIN_HOLD, SINK_RANDOM, SINK_GAPS, SINK_BURSTS, SINK_TOGGLE,
+                       SINK_RANDOM, SINK_TOGGLE, SINK_DRAIN_HOLD};
+        contrasts = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CONTRAST);
+        for (int i = 0; i < 10; i++) begin
+            expect_case_bit(names[i], STATUS_CONTRAST, contrasts[i], "CONTRAST");
+            send_tile(names[i], source_modes[i], 30, sink_modes[i], 40);
+            wait_tiles(i + 1, 60000);
+            expect_tile(names[i], 7'b0, i + 1, {names[i], " under stalls"});
+            check_irq(contrasts[i], {names[i], " under stalls, IRQ_CONTRAST_EN"});
+            apb_write(REG_STATUS, 32'h1 << STATUS_CONTRAST);
+            apb_expect(REG_STATUS, 32'h1 << STATUS_CONTRAST, 32'h0, {names[i], ": CONTRAST cleared"});
+            check_irq(1'b0, {names[i], ": CONTRAST cleared"});
+            clear_status();
+        end
+        if (beats_accepted != 10 * BEATS_IN || beats_checked != 10 * BEATS_OUT || tlast_count != 10) begin
+            fail($sformatf("%0d beats in, %0d beats and %0d tlast out for 10 tiles", beats_accepted, beats_checked,
+                           tlast_count));
+        end
+    endtask
+
+    // W1C of STATUS[6] and CTRL writes of IRQ_CONTRAST_EN one edge before, on and one edge after the edge at
+    // which a tile sets CONTRAST. That edge must be DARK's on a dark tile and come at the same point of a tile
+    // that is not dark, once a tile (the streams are free, so pass 2 loads its shift at the same point).
+    task automatic test_contrast_collision();
+        int tiles;
+        int tiles_before;
+        bit hit;
+        bit expected;
+        longint write_edge;
+        longint event_edge;
+        longint dark_delay;
+        logic [31:0] data;
+        logic [31:0] ctrl_before;
+        logic [31:0] ctrl_after;
+        string names [2];
+        if (!PROBE) begin
+            fail("contrast_collision needs the timing probe (UAKARI_PRE_PROBE)");
+            return;
+        end
+        names = '{"disk", "half_dark"};
+        load_table(1'b0, 0, 64'h0);
+        apb_write(REG_CTRL, CTRL_RUN);
+        calibrate_write();
+        expect_case_bit("near_black", STATUS_DARK, 1'b1, "DARK");
+        expect_case_bit("near_black", STATUS_CONTRAST, 1'b1, "CONTRAST");
+        expect_case_bit("disk", STATUS_DARK, 1'b0, "DARK");
+        expect_case_bit("disk", STATUS_CONTRAST, 1'b1, "CONTRAST");
+        expect_case_bit("half_dark", STATUS_DARK, 1'b0, "DARK");
+        expect_case_bit("half_dark", STATUS_CONTRAST, 1'b1, "CONTRAST");
+        expect_case_bit("textured", STATUS_CONTRAST, 1'b0, "CONTRAST");
+
+        // Dark tile: CONTRAST in DARK's edge, and a W1C of CONTRAST leaves DARK
+        tiles = 1;
+        calibrate_aim("near_black", EVENT_STATUS, STATUS_CONTRAST, tiles);
+        dark_delay = aim_event_delay;
+        if (probe_event_cycle[STATUS_CONTRAST] != probe_event_cycle[STATUS_DARK]
+            || probe_event_count[STATUS_CONTRAST] != 1) begin
+            fail($sformatf("near_black: CONTRAST set %0d times, last at edge %0d, DARK at edge %0d",
+                           probe_event_count[STATUS_CONTRAST], probe_event_cycle[STATUS_CONTRAST],
+                           probe_event_cycle[STATUS_DARK]));
+        end
+        for (int offset = -1; offset <= 1; offset++) begin
+            clear_status();
+            aimed_write("near_black", EVENT_STATUS, STATUS_CONTRAST, offset, REG_STATUS, 32'h1 << STATUS_CONTRAST,
+                        tiles, hit, write_edge, event_edge);
+            apb_read(REG_STATUS, data);
+            expected = (offset <= 0);
+            if (data[STATUS_CONTRAST] !== expected || data[STATUS_DARK] !== 1'b1) begin
+                fail($sformatf("W1C of STATUS[6] (near_black) at edge %0d, set at edge %0d: STATUS reads %h, CONTRAST %b and DARK 1 expected",
+                               write_edge, event_edge, data, expected));
+            end else begin
+                $display("W1C of STATUS[6] (near_black) %0d edges from the set: CONTRAST reads %b, DARK 1",
+                         write_edge - event_edge, expected);
+            end
+        end
+
+        // No event on a tile that keeps the condition, one on each of two that break it, at the dark tile's point
+        tiles++;
+        calibrate_aim("textured", EVENT_STATUS, STATUS_DONE, tiles);
+        if (probe_event_count[STATUS_CONTRAST] != 0) begin
+            fail($sformatf("textured: CONTRAST set %0d times", probe_event_count[STATUS_CONTRAST]));
+        end
+        for (int i = 0; i < 2; i++) begin
+            tiles++;
+            calibrate_aim(names[i], EVENT_STATUS, STATUS_CONTRAST, tiles);
+            if (aim_event_delay != dark_delay || probe_event_count[STATUS_CONTRAST] != 1) begin
+                fail($sformatf("%s: CONTRAST set %0d times, last %0d cycles after the first beat, DARK of near_black %0d",
+                               names[i], probe_event_count[STATUS_CONTRAST], aim_event_delay, dark_delay));
+            end
+        end
+
+        // W1C of STATUS[6] on a tile that is not dark. The aims need the calibration above to have seen the event.
+        if (probe_event_count[STATUS_CONTRAST] != 1) begin
+            fail("half_dark: no aim without its CONTRAST event");
+            return;
+        end
+        for (int offset = -1; offset <= 1; offset++) begin
+            clear_status();
+            aimed_write("half_dark", EVENT_STATUS, STATUS_CONTRAST, offset, REG_STATUS, 32'h1 << STATUS_CONTRAST,
+                        tiles, hit, write_edge, event_edge);
+            apb_read(REG_STATUS, data);
+            expected = (offset <= 0);
+            if (data[STATUS_CONTRAST] !== expected) begin
+                fail($sformatf("W1C of STATUS[6] (half_dark) at edge %0d, set at edge %0d: STATUS reads %h, bit 6 expected %b",
+                               write_edge, event_edge, data, expected));
+            end else begin
+                $display("W1C of STATUS[6] (half_dark) %0d edges from the set: bit reads %b", write_edge - event_edge,
+                         expected);
+            end
+        end
+
+        // CTRL writes that set and then clear IRQ_CONTRAST_EN: both the write and CONTRAST take effect. Only the
+        // first tile of an aim starts from the intended CTRL value, so an aim that needs a second tile fails.
+        // irq must stay low throughout where the enable is cleared no later than CONTRAST is set; one edge later
+        // a pulse of one clk cycle may reach irq through the synchronizer.
+        for (int direction = 0; direction < 2; direction++) begin
+            ctrl_before = (direction == 0) ? CTRL_RUN : CTRL_RUN | CTRL_IRQ_CONTRAST;
+            ctrl_after = (direction == 0) ? CTRL_RUN | CTRL_IRQ_CONTRAST : CTRL_RUN;
+            for (int offset = -1; offset <= 1; offset++) begin
+                apb_write(REG_CTRL, ctrl_before);
+                clear_status();
+                check_irq(1'b0, "irq before a CTRL collision");
+                tiles_before = tiles;
+                irq_high_edges = 0;
+                irq_watch = 1'b1;
+                aimed_write("half_dark", EVENT_STATUS, STATUS_CONTRAST, offset, REG_CTRL, ctrl_after, tiles, hit,
+                            write_edge, event_edge);
+                irq_watch = 1'b0;
+                if (tiles != tiles_before + 1) begin
+                    fail($sformatf("bench: the CTRL aim at offset %0d took %0d tiles", offset, tiles - tiles_before));
+                end
+                apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_after,
+                           $sformatf("CTRL written at edge %0d, CONTRAST set at edge %0d", write_edge, event_edge));
+                apb_expect(REG_STATUS, 32'h1 << STATUS_CONTRAST, 32'h1 << STATUS_CONTRAST,
+                           $sformatf("CONTRAST set at edge %0d, CTRL written at edge %0d", event_edge, write_edge));
+                check_irq(direction == 0, $sformatf("irq after CTRL %h written %0d edges from the set", ctrl_after,
+                                                    write_edge - event_edge));
+                if (direction == 1 && offset <= 0 && irq_high_edges != 0) begin
+                    fail($sformatf("irq high at %0d pclk edges with IRQ_CONTRAST_EN cleared %0d edges from the set",
+                                   irq_high_edges, write_edge - event_edge));
+                end
+                $display("CTRL %h written %0d edges from the set of CONTRAST: CTRL, STATUS and irq as expected",
+                         ctrl_after, write_edge - event_edge);
+            end
+        end
+        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
+    endtask
+
     // Watchdog
 
     initial begin
@@ -2697,6 +3314,38 @@
     end
 
     initial begin
+        wait (test_running);
+        if (test_name == "contrast") begin
+            test_contrast();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
+        wait (test_running);
+        if (test_name == "contrast_reset") begin
+            test_contrast_reset();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
+        wait (test_running);
+        if (test_name == "contrast_stalls") begin
+            test_contrast_stalls();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
+        wait (test_running);
+        if (test_name == "contrast_collision") begin
+            test_contrast_collision();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
         int unsigned seed;
         void'($value$plusargs("test=%s", test_name));
         seed = 1;
@@ -2728,7 +3377,8 @@
 
         case (test_name)
             "workload", "stalls", "numbers", "framing", "apb", "core_reset", "apb_reset", "random_start",
-            "status_collision", "clamp_collision", "clamp_reset", "dark_stalls": begin
+            "status_collision", "clamp_collision", "clamp_reset", "dark_stalls", "contrast", "contrast_reset",
+            "contrast_stalls", "contrast_collision": begin
                 test_running = 1'b1;
                 wait (!test_running);
             end
