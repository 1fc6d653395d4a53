--- a/rtl/uakari_pre/input_stage.sv
+++ b/rtl/uakari_pre/input_stage.sv
@@ -134,11 +134,12 @@
 
     // Ready for the next cycle, with the late handshake and tlast chosen last. A dropping state always has a beat
     // count of zero, and a beat that is not marked last leaves a count above zero. The first beat of a tile is taken
-    // only while RUN is set and the sequencer is idle, so no beat of the next tile waits in the FIFO while the
-    // passes run.
+    // only while RUN is set, the sequencer is idle and no beat is held or being pushed, so no beat of the next tile
+    // waits in the FIFO while the passes run. Idle alone would admit it: it falls two cycles after a tile's first
+    // push, and not at all while the enable is held low.
     logic start_allowed;
 
-    assign start_allowed = run && idle;
+    assign start_allowed = run && idle && fifo_count == 3'd0 && !push;
 
     always_comb begin
         if (!accept) begin
