--- a/tb/bsu_tb_pkg.sv
+++ b/tb/bsu_tb_pkg.sv
@@ -41,7 +41,7 @@
   localparam logic [15:0] ADDR_MP_HELD = 16'h014C;
   localparam logic [15:0] ADDR_ABORT_COUNT = 16'h0150;
 
-  localparam int REGEN_LIMIT = 2666;
+  localparam int REGEN_LIMIT = 2999;
 
   // status bits
   localparam int STATUS_FRAME_EN = 0;
--- a/tb/bsu_tb_runs.svh
+++ b/tb/bsu_tb_runs.svh
@@ -849,6 +849,25 @@
         fail($sformatf("frames %0d cycles apart with REGEN 300, expected one after the other every %0d",
                        frame_first_cycle - previous_start, FRAME_WORDS));
     end
+
+    // the timer alone at the ceiling, with REGEN written one above it
+    disable_frames();
+    write_ok(ADDR_REGEN, 32'd3000);
+    started = frames_started;
+    write_ok(ADDR_CTRL, {28'h0, ctrl_value[3:1], 1'b1});
+    enabled_cycle = clk_cycle;
+    wait_frames_started(started + 1);
+    $display("REGEN 3000: first frame %0d cycles after FRAME_EN was set", frame_first_cycle - enabled_cycle);
+    if (frame_first_cycle > enabled_cycle + REGEN_LIMIT + FRAME_START_BUDGET + START_DELAY_MARGIN)
+      fail($sformatf("first frame %0d cycles after FRAME_EN was set, REGEN 3000", frame_first_cycle - enabled_cycle));
+    for (int frame = 0; frame < 3; frame++) begin
+      previous_start = frame_first_cycle;
+      wait_frames_started(frames_started + 1);
+      $display("REGEN 3000: regeneration frames %0d cycles apart", frame_first_cycle - previous_start);
+      if (frame_first_cycle - previous_start != REGEN_LIMIT)
+        fail($sformatf("regeneration frames %0d cycles apart, REGEN 3000 stored as %0d",
+                       frame_first_cycle - previous_start, REGEN_LIMIT));
+    end
     write_ok(ADDR_REGEN, 32'd700);
 
     // band settings changed inside frames, each used from the next frame on
@@ -1270,11 +1289,21 @@
       read_expect(address, core_register_readback(address, value));
     end
     write_ok(ADDR_REGEN, 32'd2667);
-    read_expect(ADDR_REGEN, 32'd2666);
+    read_expect(ADDR_REGEN, 32'd2667);
     write_ok(ADDR_REGEN, 32'd4095);
-    read_expect(ADDR_REGEN, 32'd2666);
+    read_expect(ADDR_REGEN, 32'd2999);
+    write_ok(ADDR_REGEN, 32'd2800);
+    read_expect(ADDR_REGEN, 32'd2800);
+    write_ok(ADDR_REGEN, 32'd2999);
+    read_expect(ADDR_REGEN, 32'd2999);
     write_ok(ADDR_REGEN, 32'd2666);
     read_expect(ADDR_REGEN, 32'd2666);
+    write_ok(ADDR_REGEN, 32'd3000);
+    read_expect(ADDR_REGEN, 32'd2999);
+    write_ok(ADDR_REGEN, 32'd2998);
+    read_expect(ADDR_REGEN, 32'd2998);
+    write_ok(ADDR_REGEN, 32'd3008);
+    read_expect(ADDR_REGEN, 32'd2999);
     write_ok(ADDR_REGEN, 32'd0);
     read_expect(ADDR_FRAME_REQ, 32'h0);
     read_expect(ADDR_LOS_COMMIT, 32'h0);
