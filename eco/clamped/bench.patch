diff -ruN a/designs/uakari_pre.json b/designs/uakari_pre.json
--- a/designs/uakari_pre.json	2026-12-27 01:02:40.657146228 +0000
+++ b/designs/uakari_pre.json	2026-12-27 01:02:40.659876469 +0000
@@ -86,7 +86,8 @@
     "timescale": "1ns/1ps"
   },
   "probe_runs": [
-    "+test=contrast_collision"
+    "+test=contrast_collision",
+    "+test=clamped_collision"
   ],
   "spec": "doc/spec.rst",
   "model": "model/engine.py",
diff -ruN a/tb/uakari_pre_tb.sv b/tb/uakari_pre_tb.sv
--- a/tb/uakari_pre_tb.sv	2026-12-27 01:02:40.655997093 +0000
+++ b/tb/uakari_pre_tb.sv	2026-12-27 01:02:40.658746860 +0000
@@ -28,6 +28,7 @@
     localparam logic [31:0] CTRL_IRQ_ERR = 32'h4;
     localparam logic [31:0] CTRL_IRQ_DARK = 32'h8;
     localparam logic [31:0] CTRL_IRQ_CONTRAST = 32'h10;
+    localparam logic [31:0] CTRL_IRQ_CLAMPED = 32'h20;
     localparam int STATUS_DONE = 0;
     localparam int STATUS_LANE_SAT = 1;
     localparam int STATUS_LOG_ERR = 2;
@@ -35,7 +36,8 @@
     localparam int STATUS_SHIFT_SAT = 4;
     localparam int STATUS_DARK = 5;
     localparam int STATUS_CONTRAST = 6;
-    localparam logic [31:0] STATUS_STICKY = 32'h7f;
+    localparam int STATUS_CLAMPED = 7;
+    localparam logic [31:0] STATUS_STICKY = 32'hff;
     localparam logic [15:0] CEILING_RESET = 16'hffff;
     localparam int STATUS_BUSY = 8;
 
@@ -247,7 +249,7 @@
     int          case_beats [MAX_CASES];
     int          case_tlast [MAX_CASES];
     logic [7:0]  case_exponent [MAX_CASES];
-    logic [6:0]  case_status [MAX_CASES];
+    logic [7:0]  case_status [MAX_CASES];
     logic [15:0] case_ceiling [MAX_CASES];
     int          case_clamped [MAX_CASES];
     string       case_table [MAX_CASES];
@@ -307,7 +309,7 @@
         read_meta(name, "tlast_beat", 1'b0, case_tlast[index]);
         read_meta(name, "tile_exp", 1'b1, value);
         case_exponent[index] = 8'(value);
-        case_status[index] = 7'b0000001;
+        case_status[index] = 8'b00000001;
         read_meta(name, "lane_sat", 1'b0, value);
         case_status[index][STATUS_LANE_SAT] = (value != 0);
         read_meta(name, "log_err", 1'b0, value);
@@ -321,6 +323,7 @@
         read_meta(name, "ceiling", 1'b1, value);
         case_ceiling[index] = 16'(value);
         read_meta(name, "clamped", 1'b0, case_clamped[index]);
+        case_status[index][STATUS_CLAMPED] = (case_clamped[index] != 0);
         read_meta_text(name, "table", case_table[index]);
         if (case_beats[index] <= 0 || case_beats[index] > MAX_BEATS || case_tlast[index] != case_beats[index] - 1) begin
             fail($sformatf("case %s: %0d beats with tlast on %0d", name, case_beats[index], case_tlast[index]));
@@ -443,7 +446,7 @@
     longint      frame_im [POINTS];
     logic [63:0] reference_output [BEATS_OUT];
     logic [7:0]  reference_exponent;
-    logic [6:0]  reference_status;
+    logic [7:0]  reference_status;
     int          reference_clamped;
     longint      reference_column_sum;
     bit          saturated_flag;
@@ -750,8 +753,8 @@
             end
         end
         reference_exponent = 8'(exponent);
-        reference_status = {pixel_floor == 0 || pixel_peak > 18 * pixel_floor, dark, shift_saturated_flag, 1'b0,
-                            log_error, saturated_flag, 1'b1};
+        reference_status = {reference_clamped != 0, pixel_floor == 0 || pixel_peak > 18 * pixel_floor, dark,
+                            shift_saturated_flag, 1'b0, log_error, saturated_flag, 1'b1};
     endtask
 
     // The simulator inlines a task at each of its calls, and with reference_tile inlined at every call the bench's C++
@@ -800,11 +803,11 @@
                 mismatches++;
             end
         end
-        if (reference_exponent !== case_exponent[index] || reference_status !== (case_status[index] & 7'b1110111)
+        if (reference_exponent !== case_exponent[index] || reference_status !== (case_status[index] & 8'b11110111)
             || reference_clamped != case_clamped[index]) begin
             fail($sformatf("reference of %s: TILE_EXP %h status %b clamped %0d, the case says %h %b %0d", name,
                            reference_exponent, reference_status, reference_clamped, case_exponent[index],
-                           case_status[index] & 7'b1110111, case_clamped[index]));
+                           case_status[index] & 8'b11110111, case_clamped[index]));
         end
         if (mismatches == 0) begin
             $display("bench reference agrees with case %s", name);
@@ -1325,7 +1328,7 @@
     endtask
 
     // Waits until STATUS shows DONE and BUSY low, then checks the sticky bits and TILE_EXP
-    task automatic check_tile_registers(input logic [6:0] status, input logic [7:0] exponent, input int count,
+    task automatic check_tile_registers(input logic [7:0] status, input logic [7:0] exponent, input int count,
                                         input string what);
         logic [31:0] data;
         int tries;
@@ -1334,7 +1337,7 @@
             apb_read(REG_STATUS, data);
             tries++;
         end while ((data[STATUS_DONE] !== 1'b1 || data[STATUS_BUSY] !== 1'b0) && tries < 50);
-        if (data !== {25'h0, status}) begin
+        if (data !== {24'h0, status}) begin
             fail($sformatf("%s: STATUS %h, expected bits %b and BUSY 0", what, data, status));
         end
         apb_expect(REG_TILE_EXP, 32'hffff_ffff, {24'h0, exponent}, what);
@@ -1342,13 +1345,13 @@
         apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, clamped_expected, {what, ", CLAMPED_PIXELS"});
     endtask
 
-    function automatic logic [6:0] status_of(input string name);
+    function automatic logic [7:0] status_of(input string name);
         for (int i = 0; i < case_count; i++) begin
             if (case_name[i] == name) begin
                 return case_status[i];
             end
         end
-        return 7'b1111111;
+        return 8'b11111111;
     endfunction
 
     function automatic logic [7:0] exponent_of(input string name);
@@ -1360,7 +1363,7 @@
         return 8'hxx;
     endfunction
 
-    task automatic expect_tile(input string name, input logic [6:0] earlier, input int count, input string what);
+    task automatic expect_tile(input string name, input logic [7:0] earlier, input int count, input string what);
         check_tile_registers(status_of(name) | earlier, exponent_of(name), count, what);
     endtask
 
@@ -1410,7 +1413,7 @@
     // A case's own field, as the bench expects it for the test that uses the case
     task automatic expect_case_bit(input string name, input int bit_index, input bit value, input string what);
         int index;
-        logic [6:0] status;
+        logic [7:0] status;
         load_case(name, index);
         status = case_status[index];
         if (status[bit_index] !== value) begin
@@ -1887,7 +1890,7 @@
         wait_tiles(3, 3 * 40000);
         apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd1, "after an early tlast");
         expect_tile("disk", status_of("early_tlast") | status_of("textured"), 3, "after an early tlast");
-        data[6:0] = status_of("early_tlast");
+        data[7:0] = status_of("early_tlast");
         if (!data[STATUS_FRAME_ERR]) begin
             fail("early_tlast.meta does not give frame_err");
         end
@@ -1922,7 +1925,7 @@
 
         // Plain registers; reserved bits read 0
         apb_write(REG_CTRL, 32'hffff_ffff);
-        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h1f, "CTRL");
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h3f, "CTRL");
         apb_write(REG_CTRL, 32'h7);
         apb_expect(REG_CTRL, 32'hffff_ffff, 32'h7, "CTRL");
         apb_write(REG_CTRL, 32'h8);
@@ -1998,7 +2001,7 @@
         apb_write(REG_STATUS, 32'h1e);
         check_irq(1'b1, "DONE kept by a write of its zero");
         apb_write(REG_STATUS, 32'h01);
-        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("textured") & 7'b1111110}, "DONE cleared");
+        apb_expect(REG_STATUS, 32'hffff_ffff, {24'h0, status_of("textured") & 8'b11111110}, "DONE cleared");
         check_irq(1'b0, "DONE cleared");
 
         // The refused words did not land
@@ -2025,13 +2028,13 @@
         send_tile("near_black", SOURCE_FULL, 0, SINK_READY, 0);
         wait_tiles(4, 40000);
         expect_tile("near_black", 6'b000000, 4, "near-black tile");
-        data[6:0] = status_of("near_black");
+        data[7:0] = status_of("near_black");
         if (!data[STATUS_LOG_ERR]) begin
             fail("near_black.meta does not give log_err");
         end
         check_irq(1'b1, "LOG_ERR with IRQ_ERR_EN");
         apb_write(REG_STATUS, 32'h04);
-        apb_expect(REG_STATUS, STATUS_STICKY, {25'h0, status_of("near_black") & 7'b1111011}, "LOG_ERR cleared");
+        apb_expect(REG_STATUS, STATUS_STICKY, {24'h0, status_of("near_black") & 8'b11111011}, "LOG_ERR cleared");
         apb_write(REG_STATUS, STATUS_STICKY);
         apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS cleared");
         check_irq(1'b0, "errors cleared");
@@ -2132,8 +2135,9 @@
                 break;
             end
         end
-        if (case_status[index] !== case_status[zero_index] || case_exponent[index] !== case_exponent[zero_index]
-            || case_clamped[index] != POINTS * POINTS) begin
+        // It differs from the zero tile in CLAMPED alone
+        if (case_status[index] !== (case_status[zero_index] | 8'(1 << STATUS_CLAMPED))
+            || case_exponent[index] !== case_exponent[zero_index] || case_clamped[index] != POINTS * POINTS) begin
             fail("bench: flat 0.5 under a ceiling of 0 is not the zero tile");
         end
         for (int i = 0; i < 3; i++) begin
@@ -2146,9 +2150,11 @@
         wait_tiles(16, 40000);
         expect_tile("flat_0p5_ceiling_0", 6'b000000, 16, "a fourth tile under a ceiling of 0");
         apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'hffff, "CLAMPED_PIXELS saturated");
+        test_clamped_saturated(17);
         clear_clamped();
         apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS cleared after saturating");
         write_ceiling(CEILING_RESET);
+        test_clamped(18);
     endtask
 
     // Core reset: mid-tile in each pass, accesses around it, reads and writes cut by it, and a table word
@@ -2328,7 +2334,7 @@
 
         // half_dark set CONTRAST when pass 2 loaded its shift, before the reset, and the reset cleared it
         expect_case_bit("half_dark", STATUS_CONTRAST, 1'b1, "CONTRAST");
-        check_tile_registers(status_of("half_dark") & ~7'(1 << STATUS_CONTRAST), exponent_of("half_dark"), 1,
+        check_tile_registers(status_of("half_dark") & ~8'(1 << STATUS_CONTRAST), exponent_of("half_dark"), 1,
                              "tile across an APB reset in pass 4");
 
         // irq raised by DONE, then presetn falling 0.3 ns ahead of a pclk edge: irq must be low by the third edge,
@@ -2607,6 +2613,7 @@
         wait_pclk(2);
         apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after an APB reset alone");
         apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, {16'h0, CEILING_RESET}, "PIXEL_CEILING after an APB reset alone");
+        test_clamped_reset();
     endtask
 
     // DARK tiles, and one just above the dark range, under input gaps and output backpressure: every beat against the
@@ -2743,11 +2750,11 @@
         contrasts = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
         load_table(1'b0, 0, 64'h0);
 
-        // CTRL is RW on [4:0]
+        // CTRL is RW on [5:0]
         apb_write(REG_CTRL, CTRL_IRQ_CONTRAST);
         apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CONTRAST, "CTRL with IRQ_CONTRAST_EN alone");
         apb_write(REG_CTRL, 32'hffff_ffe0);
-        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL above bit 4");
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CLAMPED, "CTRL above bit 4, IRQ_CLAMPED_EN alone");
         apb_write(REG_CTRL, CTRL_RUN);
         for (int i = 0; i < 13; i++) begin
             make_spot_case(names[i], levels[i], values[i], rows[i], columns[i], contrasts[i]);
@@ -2920,7 +2927,7 @@
         expect_tile("zero_column", 7'b0, count, "CONTRAST tile before a core reset");
         check_irq(1'b1, "CONTRAST with IRQ_CONTRAST_EN");
         core_reset(16);
-        apb_expect(REG_STATUS, 32'hffff_ffff, {25'h0, status_of("zero_column")},
+        apb_expect(REG_STATUS, 32'hffff_ffff, {24'h0, status_of("zero_column")},
                    "STATUS after a core reset while idle");
         apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_CONTRAST, "CTRL after a core reset while idle");
         check_irq(1'b1, "CONTRAST and IRQ_CONTRAST_EN after a core reset");
@@ -3010,7 +3017,7 @@
         apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "STATUS after an APB reset in mid-tile");
         check_irq(1'b0, "irq after an APB reset in mid-tile");
         wait_tiles(tiles_received + 1, 40000);
-        check_tile_registers(status_of("zero_column") & ~7'(1 << STATUS_CONTRAST), exponent_of("zero_column"), 1,
+        check_tile_registers(status_of("zero_column") & ~8'(1 << STATUS_CONTRAST), exponent_of("zero_column"), 1,
                              "tile across an APB reset after its shift load");
         check_irq(1'b0, "irq after a tile across an APB reset");
 
@@ -3233,6 +3240,428 @@
         apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
     endtask
 
+    // Bench tiles for CLAMPED: flat at 0x2000 under a PIXEL_CEILING of 0x3FFF, which sets no bit but DONE and
+    // CLAMPED. Beat 300 holds four pixels equal to the ceiling, which are not clamped. clamp_early clamps one pixel of
+    // beat 512, and clamp_spots also two of beat 2560 and all four of beat 3584, so the count takes 1, 2 and 4 in
+    // turn. The beats lie far enough apart for a dozen accesses between them.
+    localparam logic [15:0] SPOT_CEILING = 16'h3fff;
+    localparam int SPOT_LEVEL = 16'h2000;
+    int spot_beats [3] = '{512, 2560, 3584};
+
+    task automatic clamp_beat(input int beat, input logic [3:0] lanes, input logic [15:0] value);
+        for (int lane = 0; lane < 4; lane++) begin
+            if (lanes[lane]) begin
+                tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS] = value;
+            end
+        end
+    endtask
+
+    task automatic make_clamp_case(input string name, input int clamped);
+        int index;
+        if (ceiling_image !== SPOT_CEILING) begin
+            fail($sformatf("bench: %s is meant for a ceiling of %h, the register holds %h", name, SPOT_CEILING,
+                           ceiling_image));
+        end
+        make_case(name, index);
+        if (case_status[index] !== 8'b10000001 || case_clamped[index] != clamped) begin
+            fail($sformatf("bench: %s gives status %b with %0d pixels clamped, DONE and CLAMPED with %0d were meant",
+                           name, case_status[index], case_clamped[index], clamped));
+        end
+    endtask
+
+    task automatic make_clamp_cases();
+        spot_tile(SPOT_LEVEL, SPOT_LEVEL, 0, 0);
+        clamp_beat(300, 4'b1111, SPOT_CEILING);
+        clamp_beat(spot_beats[0], 4'b0001, 16'h4000);
+        make_clamp_case("clamp_early", 1);
+        spot_tile(SPOT_LEVEL, SPOT_LEVEL, 0, 0);
+        clamp_beat(300, 4'b1111, SPOT_CEILING);
+        clamp_beat(spot_beats[0], 4'b0001, 16'h4000);
+        clamp_beat(spot_beats[1], 4'b0010, 16'hffff);
+        clamp_beat(spot_beats[1], 4'b1000, 16'h8001);
+        clamp_beat(spot_beats[2], 4'b1111, 16'h5555);
+        make_clamp_case("clamp_spots", 7);
+    endtask
+
+    // Reads STATUS and CLAMPED_PIXELS in turn around beat 'beat' of the tile under way, whose pixels take the count
+    // from 'old_count' to 'new_count' (0xFFFF to 0xFFFF while it is saturated). CLAMPED reads 0 before the beat is
+    // taken and never comes ahead of the count: a read of CLAMPED = 1 is followed by the new count, and a read of the
+    // new count by CLAMPED = 1. Nothing is assumed about the latency from the port to the count.
+    task automatic watch_spot(input int beat, input int old_count, input int new_count, input string what);
+        logic [31:0] status;
+        logic [31:0] counted;
+        bit count_seen;
+        bit done;
+        bit failed;
+        int waited;
+        waited = 0;
+        while (source_beat < beat - 250 && waited < 10000) begin
+            wait_clk(1);
+            waited++;
+        end
+        apb_read(REG_STATUS, status);
+        if (source_beat > beat || waited >= 10000) begin
+            fail($sformatf("bench: %s: the read ahead of beat %0d ended at beat %0d", what, beat, source_beat));
+        end
+        if (status[STATUS_CLAMPED] !== 1'b0 || status[STATUS_BUSY] !== 1'b1) begin
+            fail($sformatf("%s: STATUS %h before beat %0d, CLAMPED 0 and BUSY 1 expected", what, status, beat));
+        end
+        count_seen = 1'b0;
+        done = 1'b0;
+        failed = 1'b0;
+        for (int i = 0; i < 30 && !done && !failed; i++) begin
+            apb_read(REG_STATUS, status);
+            if (count_seen && status[STATUS_CLAMPED] !== 1'b1) begin
+                fail($sformatf("%s: CLAMPED_PIXELS read %0d, and a later STATUS read %h", what, new_count, status));
+                failed = 1'b1;
+            end
+            apb_read(REG_CLAMPED_PIXELS, counted);
+            if (status[STATUS_CLAMPED] === 1'b1 && counted !== new_count) begin
+                fail($sformatf("%s: CLAMPED read 1, and a later CLAMPED_PIXELS read %0d, expected %0d", what,
+                               counted, new_count));
+                failed = 1'b1;
+            end else if (counted !== old_count && counted !== new_count) begin
+                fail($sformatf("%s: CLAMPED_PIXELS reads %0d, expected %0d or %0d", what, counted, old_count,
+                               new_count));
+                failed = 1'b1;
+            end
+            count_seen = (old_count != new_count) && (counted === new_count);
+            done = (status[STATUS_CLAMPED] === 1'b1) && (counted === new_count);
+        end
+        if (failed) begin
+            return;
+        end else if (!done) begin
+            fail($sformatf("%s: CLAMPED never read 1 after beat %0d", what, beat));
+        end else if (status[STATUS_BUSY] !== 1'b1) begin
+            fail($sformatf("bench: %s: the tile ended before CLAMPED was seen", what));
+        end else begin
+            $display("%s: CLAMPED read 1 with the count at %0d, %0d beats into the tile", what, counted, source_beat);
+        end
+    endtask
+
+    // With CLAMPED_PIXELS saturated at 0xFFFF, a beat with clamped pixels still sets CLAMPED, also after a W1C
+    task automatic test_clamped_saturated(input int count);
+        clear_status();
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'hffff, "CLAMPED_PIXELS after a W1C of STATUS");
+        write_ceiling(SPOT_CEILING);
+        make_clamp_cases();
+        send_tile("clamp_spots", SOURCE_FULL, 0, SINK_READY, 0);
+        for (int spot = 0; spot < 2; spot++) begin
+            watch_spot(spot_beats[spot], 32'hffff, 32'hffff, $sformatf("beat %0d with the count saturated",
+                                                                     spot_beats[spot]));
+            apb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
+            apb_expect(REG_STATUS, 32'h1 << STATUS_CLAMPED, 32'h0, "CLAMPED cleared with the count saturated");
+        end
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("clamp_spots", 8'b0, count, "clamp_spots with the count saturated");
+    endtask
+
+    // CLAMPED set in mid-tile by beats of one, two and four clamped pixels, W1C on [7:0], CLAMPED_PIXELS writes that
+    // leave it as it is, irq through IRQ_CLAMPED_EN and CTRL[5] read back
+    task automatic test_clamped(input int count);
+        int counted;
+        apb_write(REG_CTRL, CTRL_IRQ_CLAMPED);
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_IRQ_CLAMPED, "CTRL with IRQ_CLAMPED_EN alone");
+        apb_write(REG_CTRL, ~CTRL_IRQ_CLAMPED);
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h1f, "CTRL with every bit but IRQ_CLAMPED_EN");
+        write_ceiling(SPOT_CEILING);
+        clear_status();
+        clear_clamped();
+        send_tile("clamp_spots", SOURCE_FULL, 0, SINK_READY, 0);
+        counted = 0;
+        for (int spot = 0; spot < 3; spot++) begin
+            watch_spot(spot_beats[spot], counted, counted + (1 << spot), $sformatf("beat %0d", spot_beats[spot]));
+            counted += 1 << spot;
+            if (spot == 0) begin
+                // Every other source enabled, none of them set
+                check_irq(1'b0, "CLAMPED with every enable but IRQ_CLAMPED_EN");
+                apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLAMPED);
+                check_irq(1'b1, "CLAMPED with IRQ_CLAMPED_EN");
+                apb_write(REG_STATUS, ~(32'h1 << STATUS_CLAMPED));
+                apb_expect(REG_STATUS, 32'hffff_ffff, (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_CLAMPED),
+                           "CLAMPED kept by a STATUS write of its zero");
+                clear_clamped();
+                counted = 0;
+                apb_expect(REG_STATUS, STATUS_STICKY, 32'h1 << STATUS_CLAMPED, "CLAMPED kept by a CLAMPED_PIXELS write");
+                apb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
+                apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "CLAMPED cleared in mid-tile");
+                check_irq(1'b0, "CLAMPED cleared with IRQ_CLAMPED_EN");
+                clear_clamped();
+                apb_expect(REG_STATUS, STATUS_STICKY, 32'h0, "CLAMPED left clear by a CLAMPED_PIXELS write");
+            end else begin
+                check_irq(1'b1, $sformatf("CLAMPED set at beat %0d with IRQ_CLAMPED_EN", spot_beats[spot]));
+            end
+            if (spot == 1) begin
+                apb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
+                check_irq(1'b0, "CLAMPED cleared again");
+            end
+        end
+        wait_tiles(tiles_received + 1, 40000);
+        clamped_expected = counted;
+        expect_tile("clamp_spots", 8'b0, count, "clamp_spots with writes in mid-tile");
+        check_irq(1'b1, "CLAMPED after the tile");
+
+        // DONE stays when CLAMPED is cleared, and irq drops with IRQ_DONE_EN low
+        apb_write(REG_STATUS, 32'h1 << STATUS_CLAMPED);
+        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h1 << STATUS_DONE, "DONE left by a W1C of CLAMPED");
+        check_irq(1'b0, "DONE without IRQ_DONE_EN, CLAMPED cleared");
+        clear_status();
+        clear_clamped();
+        write_ceiling(CEILING_RESET);
+        apb_write(REG_CTRL, CTRL_RUN);
+    endtask
+
+    // CLAMPED and IRQ_CLAMPED_EN across resets at their minimum lengths, each with the first access after it: the APB
+    // reset alone in mid-tile clears both, the core reset alone keeps both, and both resets together clear both
+    task automatic test_clamped_reset();
+        logic [31:0] data;
+        logic [31:0] ctrl_value;
+        logic [31:0] value;
+        bit error;
+        bit completed;
+        bit clamped;
+        int offsets [3];
+
+        // APB reset after the clamped beat of clamp_early, and a read in the first pclk cycle after it
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLAMPED);
+        write_ceiling(SPOT_CEILING);
+        make_clamp_cases();
+        clear_status();
+        send_tile("clamp_early", SOURCE_FULL, 0, SINK_READY, 0);
+        watch_spot(spot_beats[0], 0, 1, "clamp_early before an APB reset");
+        check_irq(1'b1, "CLAMPED with IRQ_CLAMPED_EN before an APB reset");
+        @(negedge pclk);
+        apb_reset(4);
+        apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, completed);
+        if (!completed || error || data !== (32'h1 << STATUS_BUSY)) begin
+            fail($sformatf("STATUS read in the first pclk cycle after an APB reset in mid-tile: completed %b, PSLVERR %b, %h, BUSY alone expected",
+                           completed, error, data));
+        end
+        apb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after an APB reset in mid-tile");
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after an APB reset in mid-tile");
+        check_irq(1'b0, "irq after an APB reset in mid-tile");
+        wait_tiles(tiles_received + 1, 40000);
+        clamped_expected = 0;
+        check_tile_registers(8'b00000001, exponent_of("clamp_early"), 1,
+                             "clamp_early across an APB reset after its clamped beat");
+
+        // Core reset after beat 512 of clamp_spots: both fields, the count and irq stay
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLAMPED);
+        write_ceiling(SPOT_CEILING);
+        clear_status();
+        send_tile("clamp_spots", SOURCE_FULL, 0, SINK_READY, 0);
+        watch_spot(spot_beats[0], 0, 1, "clamp_spots before a core reset");
+        check_irq(1'b1, "CLAMPED with IRQ_CLAMPED_EN before a core reset");
+        core_reset(16);
+        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h1 << STATUS_CLAMPED, "STATUS after a core reset in mid-tile");
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_CLAMPED, "CTRL after a core reset in mid-tile");
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h1, "CLAMPED_PIXELS after a core reset in mid-tile");
+        check_irq(1'b1, "CLAMPED and IRQ_CLAMPED_EN after a core reset");
+
+        // Accesses whose psel rises 12, 1 and 0 clk cycles after rst_n rises: a read of STATUS and a CTRL write of
+        // IRQ_CLAMPED_EN are OKAY with effect or PSLVERR without it, and OKAY at 12; then a W1C of CLAMPED the same way
+        offsets = '{12, 1, 0};
+        clamped = 1'b1;
+        ctrl_value = CTRL_RUN | CTRL_IRQ_CLAMPED;
+        for (int i = 0; i < 3; i++) begin
+            access_at_core_release(1'b0, REG_STATUS, 32'h0, offsets[i], data, error, completed);
+            if ((completed && !error && data !== {24'h0, clamped, 7'h0}) || (offsets[i] == 12 && error)) begin
+                fail($sformatf("STATUS read %0d cycles after rst_n rose: PSLVERR %b, %h, CLAMPED is 1", offsets[i],
+                               error, data));
+            end
+            value = ctrl_value ^ CTRL_IRQ_CLAMPED;
+            access_at_core_release(1'b1, REG_CTRL, value, offsets[i], data, error, completed);
+            if (completed && !error) begin
+                ctrl_value = value;
+            end else if (offsets[i] == 12) begin
+                fail("CTRL write 12 cycles after rst_n rose: PSLVERR");
+            end
+            apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_value,
+                       $sformatf("CTRL after a write %0d cycles after rst_n rose (%s)", offsets[i],
+                                 error ? "PSLVERR" : "OKAY"));
+            check_irq(ctrl_value[5], $sformatf("irq after a CTRL write %0d cycles after rst_n rose", offsets[i]));
+        end
+        apb_write(REG_CTRL, CTRL_RUN | CTRL_IRQ_CLAMPED);
+        for (int i = 2; i >= 0; i--) begin
+            access_at_core_release(1'b1, REG_STATUS, 32'h1 << STATUS_CLAMPED, offsets[i], data, error, completed);
+            if (completed && !error) begin
+                clamped = 1'b0;
+            end else if (offsets[i] == 12) begin
+                fail("W1C of CLAMPED 12 cycles after rst_n rose: PSLVERR");
+            end
+            apb_expect(REG_STATUS, 32'hffff_ffff, {24'h0, clamped, 7'h0},
+                       $sformatf("STATUS after a W1C of CLAMPED %0d cycles after rst_n rose (%s)", offsets[i],
+                                 error ? "PSLVERR" : "OKAY"));
+            check_irq(clamped, $sformatf("irq after a W1C of CLAMPED %0d cycles after rst_n rose", offsets[i]));
+        end
+
+        // Both resets together in mid-tile, with CLAMPED and IRQ_CLAMPED_EN set: both cleared, and a CTRL write in
+        // the first pclk cycle after presetn rises takes effect. The next tile sets CLAMPED again.
+        clear_clamped();
+        send_tile("clamp_spots", SOURCE_FULL, 0, SINK_READY, 0);
+        watch_spot(spot_beats[0], 0, 1, "clamp_spots before both resets");
+        check_irq(1'b1, "CLAMPED with IRQ_CLAMPED_EN before both resets");
+        fork
+            core_reset(16);
+            apb_reset(4);
+        join
+        apb_transfer(1'b1, REG_CTRL, CTRL_RUN | CTRL_IRQ_CLAMPED, data, error, completed);
+        if (!completed || error) begin
+            fail($sformatf("CTRL write in the first pclk cycle after both resets: completed %b, PSLVERR %b", completed,
+                           error));
+        end
+        apb_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after both resets");
+        apb_expect(REG_CTRL, 32'hffff_ffff, CTRL_RUN | CTRL_IRQ_CLAMPED, "CTRL written right after both resets");
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h0, "CLAMPED_PIXELS after both resets");
+        check_irq(1'b0, "IRQ_CLAMPED_EN without CLAMPED after both resets");
+        write_ceiling(SPOT_CEILING);
+        send_tile("clamp_spots", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_tiles(tiles_received + 1, 40000);
+        expect_tile("clamp_spots", 8'b0, 1, "clamp_spots after both resets");
+        check_irq(1'b1, "CLAMPED with IRQ_CLAMPED_EN after both resets");
+    endtask
+
+    // W1C of STATUS[7], CLAMPED_PIXELS writes and CTRL writes of IRQ_CLAMPED_EN one edge before, in and one edge
+    // after the edge at which CLAMPED_PIXELS takes the two clamped pixels of clamp_single, its only clamped beat;
+    // then the W1C and a CLAMPED_PIXELS write again with the count saturated
+    task automatic test_clamped_collision();
+        int tiles;
+        int tiles_before;
+        int index;
+        bit hit;
+        bit expected;
+        int counted;
+        longint write_edge;
+        longint event_edge;
+        logic [31:0] data;
+        logic [31:0] ctrl_before;
+        logic [31:0] ctrl_after;
+        if (!PROBE) begin
+            fail("clamped_collision needs the timing probe (UAKARI_PRE_PROBE)");
+            return;
+        end
+        load_table(1'b0, 0, 64'h0);
+        apb_write(REG_CTRL, CTRL_RUN);
+        calibrate_write();
+        write_ceiling(SPOT_CEILING);
+        spot_tile(SPOT_LEVEL, SPOT_LEVEL, 0, 0);
+        clamp_beat(spot_beats[1], 4'b1010, 16'hffff);
+        make_clamp_case("clamp_single", 2);
+        tiles = 1;
+        calibrate_aim("clamp_single", EVENT_CLAMP, 0, tiles);
+        if (probe_clamp_count != 2 || probe_clamp_before_cycle >= 0) begin
+            fail($sformatf("clamp_single: the probe saw a count of %0d, and an earlier one at edge %0d",
+                           probe_clamp_count, probe_clamp_before_cycle));
+        end
+        expect_tile("clamp_single", 8'b0, tiles, "clamp_single");
+
+        // W1C of STATUS[7]: in the count's edge setting wins
+        for (int offset = -1; offset <= 1; offset++) begin
+            clear_status();
+            aimed_write("clamp_single", EVENT_CLAMP, 0, offset, REG_STATUS, 32'h1 << STATUS_CLAMPED, tiles, hit,
+                        write_edge, event_edge);
+            apb_read(REG_STATUS, data);
+            expected = (offset <= 0);
+            if (data[STATUS_CLAMPED] !== expected || data[STATUS_DONE] !== 1'b1) begin
+                fail($sformatf("W1C of STATUS[7] at edge %0d, count taken at edge %0d: STATUS reads %h, CLAMPED %b expected",
+                               write_edge, event_edge, data, expected));
+            end else begin
+                $display("W1C of STATUS[7] %0d edges from the count: CLAMPED reads %b", write_edge - event_edge,
+                         expected);
+            end
+        end
+
+        // CLAMPED_PIXELS written with CLAMPED clear: in the count's edge the count becomes 2 and CLAMPED is set,
+        // and in the other edges CLAMPED is set by the beat and left by the write
+        for (int offset = -1; offset <= 1; offset++) begin
+            clear_status();
+            aimed_write("clamp_single", EVENT_CLAMP, 0, offset, REG_CLAMPED_PIXELS, random32(), tiles, hit,
+                        write_edge, event_edge);
+            counted = (offset <= 0) ? 2 : 0;
+            apb_read(REG_STATUS, data);
+            if (data[STATUS_CLAMPED] !== 1'b1) begin
+                fail($sformatf("CLAMPED_PIXELS written at edge %0d, 2 counted at edge %0d: STATUS reads %h, CLAMPED 1 expected",
+                               write_edge, event_edge, data));
+            end
+            apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, counted,
+                       $sformatf("CLAMPED_PIXELS written at edge %0d, 2 counted at edge %0d", write_edge, event_edge));
+            $display("CLAMPED_PIXELS written %0d edges from the count: CLAMPED %b, count %0d", write_edge - event_edge,
+                     data[STATUS_CLAMPED], counted);
+            clamped_expected = counted;
+        end
+
+        // CTRL writes that set and then clear IRQ_CLAMPED_EN: both the write and CLAMPED take effect. irq must stay
+        // low throughout where the enable is cleared no later than CLAMPED is set; one edge later a pulse of one clk
+        // cycle may reach irq through the synchronizer.
+        for (int direction = 0; direction < 2; direction++) begin
+            ctrl_before = (direction == 0) ? CTRL_RUN : CTRL_RUN | CTRL_IRQ_CLAMPED;
+            ctrl_after = (direction == 0) ? CTRL_RUN | CTRL_IRQ_CLAMPED : CTRL_RUN;
+            for (int offset = -1; offset <= 1; offset++) begin
+                apb_write(REG_CTRL, ctrl_before);
+                clear_status();
+                check_irq(1'b0, "irq before a CTRL collision");
+                tiles_before = tiles;
+                irq_high_edges = 0;
+                irq_watch = 1'b1;
+                aimed_write("clamp_single", EVENT_CLAMP, 0, offset, REG_CTRL, ctrl_after, tiles, hit, write_edge,
+                            event_edge);
+                irq_watch = 1'b0;
+                if (tiles != tiles_before + 1) begin
+                    fail($sformatf("bench: the CTRL aim at offset %0d took %0d tiles", offset, tiles - tiles_before));
+                end
+                apb_expect(REG_CTRL, 32'hffff_ffff, ctrl_after,
+                           $sformatf("CTRL written at edge %0d, CLAMPED set at edge %0d", write_edge, event_edge));
+                apb_expect(REG_STATUS, 32'h1 << STATUS_CLAMPED, 32'h1 << STATUS_CLAMPED,
+                           $sformatf("CLAMPED set at edge %0d, CTRL written at edge %0d", event_edge, write_edge));
+                check_irq(direction == 0, $sformatf("irq after CTRL %h written %0d edges from the set", ctrl_after,
+                                                    write_edge - event_edge));
+                if (direction == 1 && offset <= 0 && irq_high_edges != 0) begin
+                    fail($sformatf("irq high at %0d pclk edges with IRQ_CLAMPED_EN cleared %0d edges from the set",
+                                   irq_high_edges, write_edge - event_edge));
+                end
+                $display("CTRL %h written %0d edges from the set of CLAMPED: CTRL, STATUS and irq as expected",
+                         ctrl_after, write_edge - event_edge);
+            end
+        end
+        apb_write(REG_CTRL, CTRL_RUN);
+
+        // The count saturated by four tiles under a ceiling of 0, then the same W1C and a CLAMPED_PIXELS write in
+        // the edge at which the saturated count would take the beat
+        write_ceiling(16'h0000);
+        spot_tile(SPOT_LEVEL, SPOT_LEVEL, 0, 0);
+        make_case("flat_ceiling_0", index);
+        for (int i = 0; i < 4; i++) begin
+            send_tile("flat_ceiling_0", SOURCE_FULL, 0, SINK_READY, 0);
+        end
+        tiles += 4;
+        wait_tiles(tiles, 4 * 40000);
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'hffff, "CLAMPED_PIXELS after four tiles under a ceiling of 0");
+        write_ceiling(SPOT_CEILING);
+        for (int offset = -1; offset <= 1; offset++) begin
+            clear_status();
+            aimed_write("clamp_single", EVENT_CLAMP, 0, offset, REG_STATUS, 32'h1 << STATUS_CLAMPED, tiles, hit,
+                        write_edge, event_edge);
+            apb_read(REG_STATUS, data);
+            expected = (offset <= 0);
+            if (data[STATUS_CLAMPED] !== expected) begin
+                fail($sformatf("W1C of STATUS[7] at edge %0d, saturated count at edge %0d: STATUS reads %h, CLAMPED %b expected",
+                               write_edge, event_edge, data, expected));
+            end else begin
+                $display("W1C of STATUS[7] %0d edges from the saturated count: CLAMPED reads %b",
+                         write_edge - event_edge, expected);
+            end
+            apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'hffff, "CLAMPED_PIXELS stays saturated");
+        end
+        clear_status();
+        aimed_write("clamp_single", EVENT_CLAMP, 0, 0, REG_CLAMPED_PIXELS, random32(), tiles, hit, write_edge,
+                    event_edge);
+        apb_expect(REG_STATUS, 32'h1 << STATUS_CLAMPED, 32'h1 << STATUS_CLAMPED,
+                   "CLAMPED after a CLAMPED_PIXELS write in the edge of a saturated count");
+        apb_expect(REG_CLAMPED_PIXELS, 32'hffff_ffff, 32'h2,
+                   "CLAMPED_PIXELS written in the edge of a saturated count of 2");
+        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
+    endtask
+
     // Watchdog
 
     initial begin
@@ -3368,6 +3797,14 @@
     end
 
     initial begin
+        wait (test_running);
+        if (test_name == "clamped_collision") begin
+            test_clamped_collision();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
         int unsigned seed;
         void'($value$plusargs("test=%s", test_name));
         seed = 1;
@@ -3400,7 +3837,7 @@
         case (test_name)
             "workload", "stalls", "numbers", "framing", "apb", "core_reset", "apb_reset", "random_start",
             "status_collision", "clamp_collision", "clamp_reset", "dark_stalls", "contrast", "contrast_reset",
-            "contrast_collision": begin
+            "contrast_collision", "clamped_collision": begin
                 test_running = 1'b1;
                 wait (!test_running);
             end
