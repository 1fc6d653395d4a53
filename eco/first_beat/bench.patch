--- a/designs/uakari_pre.json	2026-12-27 15:37:19.730159550 +0000
+++ b/designs/uakari_pre.json	2026-12-27 15:37:19.941681429 +0000
@@ -87,6 +87,7 @@
   },
   "probe_runs": [
     "+test=contrast_collision",
+    "+test=first_beat",
     "+test=clamped_collision"
   ],
   "spec": "doc/spec.rst",
--- a/tb/uakari_pre_tb.sv	2026-12-27 15:37:19.730794266 +0000
+++ b/tb/uakari_pre_tb.sv	2026-12-27 15:37:19.745503652 +0000
@@ -52,6 +52,7 @@
     localparam int SINK_GAPS = 3;
     localparam int SINK_DRAIN_HOLD = 4;
     localparam int SINK_BURSTS = 5;
+    localparam int SINK_HOLD_TAIL = 6;
 
     // Clocks: clk from +period_ns, pclk at 10 ns, with offsets so that their edges never meet at time 0
 
@@ -980,6 +981,8 @@
     int  sink_gap_done = -1;
     int  sink_hold = 0;
     bit  sink_flush = 1'b0;
+    int  sink_tail_beats = 0;
+    bit  sink_release = 1'b0;
     int  tiles_received = 0;
     int  beats_checked = 0;
     int  tlast_count = 0;
@@ -1120,6 +1123,8 @@
                         sink_gap_done = sink_beat;
                     end
                 end
+                // The last sink_tail_beats beats wait in the engine until the test releases them
+                SINK_HOLD_TAIL: ready = sink_beat < BEATS_OUT - sink_tail_beats || sink_release;
                 default: ready = 1'b1;
             endcase
         end else if (sink_random_idle) begin
@@ -1174,6 +1179,54 @@
         end
     end
 
+    // Input admission: from the cycle after a tile's last beat, s_axis_tready stays low until the engine is idle
+    // again, and no first beat is taken with RUN cleared. Pass 4's drain delivers the tile's last output beat, so
+    // with a sink that takes every beat the engine cannot be idle before that beat has left. A tile whose output
+    // the sink holds is not watched here; the test reads BUSY instead. Sampled at the falling edge, so a beat seen
+    // here is taken at the next rising edge.
+    bit     admission_watch = 1'b0;
+    bit     run_cleared = 1'b0;
+    int     run_cleared_beats = 0;
+    int     port_tile = 0;
+    int     port_beat = 0;
+    int     admission_tile = -1;
+    longint admission_cycle = 0;
+    longint admitted_cycle [QUEUE];
+
+    always @(negedge clk) begin
+        if (admission_watch && rst_n === 1'b1) begin
+            if (admission_tile >= 0 && sink_head > admission_tile) begin
+                admission_tile = -1;
+            end
+            if (admission_tile >= 0 && s_axis_tready === 1'b1) begin
+                fail($sformatf("s_axis_tready high %0d cycles after the last beat of tile %0d (%s), with %0d of its output beats out",
+                               cycle - admission_cycle, admission_tile, case_name[sink_case[admission_tile % QUEUE]],
+                               sink_head == admission_tile ? sink_beat : 0));
+                admission_tile = -1;
+            end
+            if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
+                if (run_cleared) begin
+                    run_cleared_beats++;
+                    if (port_beat == 0) begin
+                        fail($sformatf("first beat of tile %0d taken with RUN cleared", port_tile));
+                    end
+                end
+                if (port_beat == 0) begin
+                    admitted_cycle[port_tile % QUEUE] = cycle;
+                end
+                port_beat++;
+                if (s_axis_tlast === 1'b1) begin
+                    if (sink_mode[port_tile % QUEUE] == SINK_READY) begin
+                        admission_tile = port_tile;
+                        admission_cycle = cycle;
+                    end
+                    port_tile++;
+                    port_beat = 0;
+                end
+            end
+        end
+    end
+
     // APB master
 
     bit apb_abort = 1'b0;
@@ -3662,6 +3715,121 @@
         apb_expect(REG_TILE_COUNT, 32'hffff_ffff, tiles, "TILE_COUNT after the collisions");
     endtask
 
+    // Bench tiles of the first 'beats' beats of textured, ended there by tlast
+    task automatic make_short_case(input string name, input int beats);
+        int index;
+        load_case("textured", index);
+        pixels_of_case(index);
+        for (int beat = beats; beat < BEATS_IN; beat++) begin
+            for (int lane = 0; lane < 4; lane++) begin
+                tile_pixels[4 * (beat / POINTS) + lane][beat % POINTS] = 16'h0;
+            end
+        end
+        make_case(name, index);
+        case_beats[index] = beats;
+        case_tlast[index] = beats - 1;
+        case_status[index][STATUS_FRAME_ERR] = 1'b1;
+    endtask
+
+    // Tiles of one, two and three beats, each with the next tile offered from the cycle after its last beat. The
+    // admission monitor checks s_axis_tready until the engine is idle again and RUN at every first beat, and the sink
+    // checks every output beat.
+    task automatic test_first_beat();
+        int held;
+        int waiting [4];
+        logic [31:0] data;
+
+        waiting = '{0, 1, 2, 7};
+        load_table(1'b0, 0, 64'h0);
+        make_short_case("textured_1", 1);
+        make_short_case("textured_2", 2);
+        make_short_case("textured_3", 3);
+        apb_write(REG_CTRL, CTRL_RUN);
+        admission_watch = 1'b1;
+
+        // Chain of short tiles, then a whole tile
+        send_tile("textured_1", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("textured_1", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("textured_2", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("disk", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_tiles(4, 4 * 40000);
+        expect_tile("disk", status_of("textured_1") | status_of("textured_2"), 4, "disk after a chain of short tiles");
+        clear_status();
+
+        // RUN cleared in pass 1 of a two-beat tile: the engine is idle once the tile's output has left, a
+        // PIXEL_CEILING write is taken, and the next tile waits for RUN
+        send_tile("textured_2", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("half_dark", SOURCE_FULL, 0, SINK_READY, 0);
+        while (tiles_sent < 5) begin
+            wait_clk(1);
+        end
+        apb_write(REG_CTRL, 32'h0);
+        run_cleared = 1'b1;
+        if (cycle - admitted_cycle[4] >= BEATS_IN) begin
+            fail("bench: RUN was cleared after pass 1 of the two-beat tile");
+        end
+        wait_tiles(5, 40000);
+        apb_expect(REG_STATUS, 32'hffff_ffff, {24'h0, status_of("textured_2")},
+                   "STATUS once the two-beat tile's output has left with RUN cleared");
+        apb_expect(REG_TILE_COUNT, 32'hffff_ffff, 5, "TILE_COUNT with RUN cleared");
+        write_ceiling(16'h7fff);
+        apb_expect(REG_PIXEL_CEILING, 32'hffff_ffff, 32'h7fff, "PIXEL_CEILING written while idle with RUN cleared");
+        write_ceiling(CEILING_RESET);
+        wait_clk(2000);
+        if (run_cleared_beats != 0 || tiles_sent != 5) begin
+            fail($sformatf("%0d beats taken with RUN cleared after the two-beat tile", run_cleared_beats));
+        end
+        if (s_axis_tvalid !== 1'b1) begin
+            fail("bench: the tile after the two-beat tile is not offered");
+        end
+        run_cleared = 1'b0;
+        apb_write(REG_CTRL, CTRL_RUN);
+        wait_tiles(6, 40000);
+        expect_tile("half_dark", status_of("textured_2"), 6, "half_dark after RUN was set again");
+        clear_status();
+
+        // The sink holds the tail of a whole tile and gives back one beat at a time until the engine reads idle. A
+        // three-beat tile then comes in while the rest of the tail waits.
+        sink_release = 1'b0;
+        send_tile("textured", SOURCE_FULL, 0, SINK_HOLD_TAIL, 0);
+        for (held = 8; held > 0; held--) begin
+            sink_tail_beats = held;
+            while (sink_head == 6 && sink_beat < BEATS_OUT - held) begin
+                wait_clk(1);
+            end
+            wait_clk(200);
+            apb_read(REG_STATUS, data);
+            if (data[STATUS_BUSY] === 1'b0) begin
+                break;
+            end
+        end
+        if (held == 0 || m_axis_tvalid !== 1'b1) begin
+            fail("bench: the engine never read idle with output beats held");
+        end
+        $display("idle with the last %0d output beats of textured held", held);
+        send_tile("textured_3", SOURCE_FULL, 0, SINK_READY, 0);
+        send_tile("textured", SOURCE_FULL, 0, SINK_READY, 0);
+        wait_clk(500);
+        if (tiles_sent != 8) begin
+            fail("bench: the three-beat tile was not taken while the engine was idle with output beats held");
+        end
+        sink_release = 1'b1;
+        wait_tiles(9, 3 * 40000);
+        sink_release = 1'b0;
+        expect_tile("textured", status_of("textured_3"), 9, "textured after a three-beat tile with a held tail");
+
+        apb_expect(REG_FRAME_ERRORS, 32'hffff_ffff, 32'd5, "FRAME_ERRORS after five short tiles");
+        if (beats_accepted != 4 * BEATS_IN + 1 + 1 + 2 + 2 + 3 || beats_checked != 9 * BEATS_OUT
+            || tlast_count != 9) begin
+            fail($sformatf("%0d beats in, %0d beats and %0d tlast out for 9 tiles", beats_accepted, beats_checked,
+                           tlast_count));
+        end
+        foreach (waiting[i]) begin
+            $display("tile %0d (%s): the next tile's first beat %0d cycles after its last output beat", waiting[i],
+                     case_name[sink_case[waiting[i]]], admitted_cycle[waiting[i] + 1] - last_output_cycle[waiting[i]]);
+        end
+    endtask
+
     // Watchdog
 
     initial begin
@@ -3805,6 +3973,14 @@
     end
 
     initial begin
+        wait (test_running);
+        if (test_name == "first_beat") begin
+            test_first_beat();
+            test_running = 1'b0;
+        end
+    end
+
+    initial begin
         int unsigned seed;
         void'($value$plusargs("test=%s", test_name));
         seed = 1;
@@ -3837,7 +4013,7 @@
         case (test_name)
             "workload", "stalls", "numbers", "framing", "apb", "core_reset", "apb_reset", "random_start",
             "status_collision", "clamp_collision", "clamp_reset", "dark_stalls", "contrast", "contrast_reset",
-            "contrast_collision", "clamped_collision": begin
+            "contrast_collision", "clamped_collision", "first_beat": begin
                 test_running = 1'b1;
                 wait (!test_running);
             end
