--- a/tb/bsu_tb_runs.svh
+++ b/tb/bsu_tb_runs.svh
@@ -880,6 +880,11 @@
   localparam int ABORT_LAST_ELEMENT = 60;
   localparam int ABORT_TRIALS = 12;
   localparam int FOLLOW_TRIALS = 2;
+  localparam int FOLLOW_REQUEST_LEAD = 640;
+  localparam int FOLLOW_STALL_WORD = 16;
+  localparam int FOLLOW_END_LEAD = 2;
+  localparam int FOLLOW_END_LEAD_MIN = 1;
+  localparam int FOLLOW_END_LEAD_MAX = 6;
   localparam int MIDFRAME_CHANGES = 8;
   localparam int SWEEP_TRIALS = 21;
   localparam int SWEEP_STALL_TRIALS = 3;
@@ -971,6 +976,10 @@
     longint target;
     longint done_cycle;
     int lead;
+    int end_lead;
+    int seen_lead;
+    int stall_cycles;
+    int words_left;
     int frame;
     int aborted;
     int completed;
@@ -1047,18 +1056,51 @@
                item < 2 ? 32'(PROBE_SCALE) : {28'h0, 2'b10, ctrl_value[1:0]});
     for (int trial = ABORT_TRIALS; trial < ABORT_TRIALS + FOLLOW_TRIALS && trial < commits.size(); trial++) begin
       commit = commits[trial];
-      wait_cycle(commit - 524 - 2 * (trial - ABORT_TRIALS));
+      end_lead = FOLLOW_END_LEAD + 2 * (trial - ABORT_TRIALS);
+
+      // A's request goes out well ahead, and wt_ready is then held low early in A for as many cycles as put
+      // A's end on its planned cycle. No fixed lead of the request can place it, because the write reaches
+      // the core clock domain after a delay that depends on the ratio and phase of clk and hclk.
+      wait_cycle(commit - FOLLOW_REQUEST_LEAD);
+      frame = frames_started + 1;
       write_ok(ADDR_FRAME_REQ, 32'h1);
+      wait_frames_started(frame);
+      completed = frames_completed;
+      aborted = frames_aborted;
+      stall_cycles = int'(commit - end_lead - (frame_first_cycle + FRAME_WORDS - FIRST_WORD_CYCLES));
+      if (stall_cycles < 0)
+        fail($sformatf("frame %0d started at cycle %0d, too late to end %0d cycles before the commit at cycle %0d",
+                       frame, frame_first_cycle, end_lead, commit));
+      else if (stall_cycles > 0)
+        stall_from(frame_first_cycle + FOLLOW_STALL_WORD, stall_cycles);
+
+      // pending request and band write inside A
       wait_cycle(commit - 300);
       write_ok(ADDR_FRAME_REQ, 32'h1);
       wait_cycle(commit - 200);
-      frame = frames_started;
-      aborted = frames_aborted;
       write_band_change(trial + 2, 1'b1, version, name);
+
+      // A's end, where B can start, lies FIRST_WORD_CYCLES - 1 cycles before A's last word with wt_ready
+      // high, so the words that A still has to send after the commit give its cycle. They are counted on
+      // the falling edge, after the monitor has taken the word of the commit cycle. A cycle of margin is
+      // required, because an end one cycle after the commit cycle gives the request and the solution a
+      // single frame.
       wait_cycle(commit - 1);
       set_ready(READY_TOGGLE);
+      @(negedge clk);
+      words_left = frames_started == frame && frame_active ? FRAME_WORDS - word_index : 0;
+      seen_lead = FIRST_WORD_CYCLES - 1 - words_left;
+      if (seen_lead < FOLLOW_END_LEAD_MIN || seen_lead > FOLLOW_END_LEAD_MAX)
+        fail($sformatf("frame %0d had %0d words left after the commit at cycle %0d, so it ended %0d cycles before the commit, outside %0d to %0d",
+                       frame, words_left, commit, seen_lead, FOLLOW_END_LEAD_MIN, FOLLOW_END_LEAD_MAX));
       wait_cycle(commit + 30);
       set_ready(READY_HIGH);
+
+      // A complete, B aborted, C complete
+      wait_frame_end(frame);
+      if (frames_completed != completed + 1)
+        fail($sformatf("frame %0d, which was to end before the commit at cycle %0d, ended without wt_last", frame,
+                       commit));
       wait_frame_end(frame + 2);
       if (frames_aborted != aborted + 1)
         fail($sformatf("the measurement solution committed at cycle %0d ended %0d frames without wt_last", commit,
@@ -1066,8 +1108,9 @@
       if (version >= 0 && frame_used_low.size() > frame + 1 && frame_used_low[frame + 1] < version)
         fail($sformatf("%s written inside frame %0d was not used by frame %0d, which the solution started", name,
                        frame, frame + 2));
-      $display("follow trial %0d: %s written inside frame %0d, which used the %s settings, frame %0d the %s ones",
-               trial, name, frame, used_text(frame, version), frame + 2, used_text(frame + 2, version));
+      $display("follow trial %0d: frame %0d ended %0d cycles before the commit after %0d stalled cycles, %s written inside it, which used the %s settings, frame %0d the %s ones",
+               trial, frame, seen_lead, stall_cycles, name, used_text(frame, version), frame + 2,
+               used_text(frame + 2, version));
     end
     wait_epoch_end();
     check_watches();
