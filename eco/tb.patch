diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 12:41:48.500857332 +0000
+++ b/design.json	2026-12-23 13:23:00.010259026 +0000
@@ -72,6 +72,7 @@
       "+test=reset_sweep +seed=1",
       "+test=mbist +seed=1",
       "+test=cases +seed=1",
+      "+test=band_change +seed=1",
       "+test=ahb +seed=1"
     ]
   },
diff -ruN a/tb/bsu_tb.sv b/tb/bsu_tb.sv
--- a/tb/bsu_tb.sv	2026-12-23 12:41:48.499347681 +0000
+++ b/tb/bsu_tb.sv	2026-12-23 13:23:00.010164699 +0000
@@ -537,21 +537,25 @@
   longint words_checked = 0;
   longint frame_cycles_unstalled = 0;
 
-  // band settings written while frames run
+  // band settings, one version for each change the host wrote, with the cycles in which the write was issued
+  // and answered (-1 until then)
   typedef struct {
     logic [1:0] band;
     logic signed [15:0] scale_tx;
     logic signed [15:0] scale_rx;
   } band_settings_t;
 
-  bit settings_pending = 1'b0;
-  band_settings_t settings_old;
-  band_settings_t settings_new;
-  longint settings_issue_cycle = 0;
-  longint settings_deadline = 0;
-  bit frame_may_switch = 1'b0;
-  int settings_watch_frame = -1;
-  int settings_switch_word = -1;
+  band_settings_t version_settings[$];
+  longint version_issued[$];
+  longint version_answered[$];
+  int version_floor = 0;
+
+  // versions that the frame in flight may use, and those that each ended frame used, by frame number
+  int frame_versions[$];
+  int frame_version_low = 0;
+  int frame_version_high = 0;
+  int frame_used_low[$];
+  int frame_used_high[$];
 
   // corrected frames awaited after monopulse samples
   longint watch_sample_cycle[$];
@@ -728,15 +732,19 @@
 
   task automatic serve_write(host_request_t request, output host_reply_t reply);
     ahb_result_t result;
+    int version;
     if (request.address == ADDR_CTRL && request.data[0]) begin
       frames_allowed = 1'b1;
       quiet_after_reset = 1'b0;
       quiet_after_mbist = 1'b0;
     end
+    version = band_write_issued(request.address, request.data);
     ahb_access(ahb_transfer(1'b1, request.address, request.data), result);
     reply.response = result.response;
     reply.data = '0;
     record_write(request.address, request.data, result.response);
+    if (version >= 0)
+      band_write_answered(version, result.response);
     if (request.address == ADDR_CTRL && !request.data[0] && result.response == RESPONSE_OKAY) begin
       frames_allowed = 1'b0;
       frame_grace_until = clk_cycle + 64;
@@ -999,7 +1007,7 @@
     return expected_generation[index] >= generation_seen;
   endfunction
 
-  function automatic void resolve_frame(logic [95:0] word1, bit report = 1'b1);
+  function automatic void resolve_frame(logic [95:0] word1);
     string detail0;
     string detail1;
     pointing_t decoded;
@@ -1009,23 +1017,29 @@
     if (decode_mode) begin
       frame_candidates.push_back(decoded);
       frame_candidate_index.push_back(-1);
-    end else begin
-      for (int index = pointing_floor; index < expected_pointing.size(); index++)
-        if (solution_possible(index, frame_first_cycle) &&
-            word_matches(0, first_word, expected_pointing[index], detail0) &&
+      return;
+    end
+    for (int index = pointing_floor; index < expected_pointing.size(); index++) begin
+      if (!solution_possible(index, frame_first_cycle))
+        continue;
+      for (int item = 0; item < frame_versions.size(); item++) begin
+        use_settings(version_settings[frame_versions[item]]);
+        if (word_matches(0, first_word, expected_pointing[index], detail0) &&
             word_matches(1, word1, expected_pointing[index], detail1)) begin
           frame_candidates.push_back(expected_pointing[index]);
           frame_candidate_index.push_back(index);
+          break;
         end
-      if (frame_candidates.size() == 0 && report) begin
-        for (int index = pointing_floor; index < expected_pointing.size() && index < pointing_floor + 4; index++)
-          $display("  expected %0d (commit at cycle %0d): %s", index, expected_cycle[index],
-                   pointing_text(expected_pointing[index]));
-        fail($sformatf("frame %0d at cycle %0d matches no expected pointing solution from index %0d of %0d; probes decode as %s",
-                       frames_started, frame_first_cycle, pointing_floor, expected_pointing.size(),
-                       pointing_text(decoded)));
       end
     end
+    if (frame_candidates.size() == 0) begin
+      for (int index = pointing_floor; index < expected_pointing.size() && index < pointing_floor + 4; index++)
+        $display("  expected %0d (commit at cycle %0d): %s", index, expected_cycle[index],
+                 pointing_text(expected_pointing[index]));
+      fail($sformatf("frame %0d at cycle %0d matches no expected pointing solution from index %0d of %0d; probes decode as %s",
+                     frames_started, frame_first_cycle, pointing_floor, expected_pointing.size(),
+                     pointing_text(decoded)));
+    end
   endfunction
 
   function automatic band_settings_t host_settings();
@@ -1042,6 +1056,74 @@
     frame_scale[1] = settings.scale_rx;
   endfunction
 
+  function automatic bit same_settings(band_settings_t first, band_settings_t second);
+    return first.band == second.band && first.scale_tx == second.scale_tx && first.scale_rx == second.scale_rx;
+  endfunction
+
+  function automatic string settings_text(band_settings_t settings);
+    return $sformatf("BEAM_BAND %b SCALE_TX %0d SCALE_RX %0d", settings.band, settings.scale_tx, settings.scale_rx);
+  endfunction
+
+  // versions of the band settings
+
+  function automatic int add_version(band_settings_t settings, longint issued, longint answered);
+    if (version_settings.size() > 0 && same_settings(settings, version_settings[version_settings.size() - 1]))
+      return -1;
+    version_settings.push_back(settings);
+    version_issued.push_back(issued);
+    version_answered.push_back(answered);
+    return version_settings.size() - 1;
+  endfunction
+
+  function automatic int band_write_issued(logic [15:0] address, logic [31:0] data);
+    band_settings_t settings;
+    settings = host_settings();
+    case (address)
+      ADDR_CTRL: settings.band = data[3:2];
+      ADDR_SCALE_TX: settings.scale_tx = data[15:0];
+      ADDR_SCALE_RX: settings.scale_rx = data[15:0];
+      default: return -1;
+    endcase
+    return add_version(settings, clk_cycle, -1);
+  endfunction
+
+  // An ERROR leaves the settings as they were. A write lost in a fabric reset may still land, so it stays a
+  // version that frames may use and are never required to.
+  function automatic void band_write_answered(int version, response_t response);
+    if (response == RESPONSE_OKAY)
+      version_answered[version] = clk_cycle;
+    if (response == RESPONSE_ERROR && version > 0)
+      version_settings[version] = version_settings[version - 1];
+  endfunction
+
+  // the frames after a core reset use the reset values
+  function automatic void reset_version();
+    void'(add_version(host_settings(), clk_cycle, clk_cycle));
+    version_floor = version_settings.size() - 1;
+  endfunction
+
+  // A frame uses a write that lands in its start cycle or earlier. The start lies FIRST_WORD_CYCLES or more
+  // before the first word, and exactly that far when wt_ready has stayed high since STALL_REGISTERS cycles
+  // before it. So a write issued from the latest possible start on cannot be used, and a write answered by the
+  // exact start must be. Frames never go back to older settings than the frame before.
+  function automatic void choose_versions();
+    longint start;
+    bit start_known;
+    start = clk_cycle - FIRST_WORD_CYCLES;
+    start_known = last_stall_cycle < start - STALL_REGISTERS;
+    frame_version_low = version_floor;
+    frame_version_high = version_floor;
+    for (int version = version_floor + 1; version < version_settings.size(); version++) begin
+      if (version_issued[version] < start)
+        frame_version_high = version;
+      if (start_known && version_answered[version] >= 0 && version_answered[version] <= start)
+        frame_version_low = version;
+    end
+    frame_versions.delete();
+    for (int version = frame_version_low; version <= frame_version_high; version++)
+      frame_versions.push_back(version);
+  endfunction
+
   function automatic void keep_matching(int index, logic [95:0] data, ref pointing_t kept[$], ref int kept_index[$],
                                         ref string first_detail);
     string detail;
@@ -1058,6 +1140,50 @@
     end
   endfunction
 
+  function automatic bit listed(int versions[$], int version);
+    foreach (versions[item])
+      if (versions[item] == version)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // keeps the versions under which some candidate explains the word, and marks those candidates
+  function automatic void match_versions(int index, logic [95:0] data, int versions[$], ref int matched[$],
+                                         ref bit kept[$], ref string first_detail);
+    string detail;
+    bit version_matches;
+    matched.delete();
+    kept.delete();
+    for (int candidate = 0; candidate < frame_candidates.size(); candidate++)
+      kept.push_back(1'b0);
+    for (int item = 0; item < versions.size(); item++) begin
+      use_settings(version_settings[versions[item]]);
+      version_matches = 1'b0;
+      for (int candidate = 0; candidate < frame_candidates.size(); candidate++) begin
+        if (word_matches(index, data, frame_candidates[candidate], detail)) begin
+          kept[candidate] = 1'b1;
+          version_matches = 1'b1;
+        end else if (first_detail == "") begin
+          first_detail = detail;
+        end
+      end
+      if (version_matches)
+        matched.push_back(versions[item]);
+    end
+  endfunction
+
+  function automatic void keep_candidates(bit kept[$]);
+    pointing_t candidates[$];
+    int indices[$];
+    for (int candidate = 0; candidate < frame_candidates.size(); candidate++)
+      if (kept[candidate]) begin
+        candidates.push_back(frame_candidates[candidate]);
+        indices.push_back(frame_candidate_index[candidate]);
+      end
+    frame_candidates = candidates;
+    frame_candidate_index = indices;
+  endfunction
+
   // one weight with the trim half of one set of band settings and the scale of another
   function automatic logic [23:0] mixed_weight(int element, int beam, pointing_t pointing, band_settings_t trim_from,
                                                band_settings_t scale_from);
@@ -1070,77 +1196,102 @@
                        scale_band == 0 ? scale_from.scale_tx : scale_from.scale_rx);
   endfunction
 
-  // names a mix of old and new settings that explains every weight of a word
-  function automatic string mixed_text(int index, logic [95:0] data, pointing_t pointing);
-    bit old_trim;
-    bit new_trim;
+  // names a mix of a version and the next one that explains every weight of a word
+  function automatic string mixed_text(int index, logic [95:0] data, pointing_t pointing, int version);
+    band_settings_t first;
+    band_settings_t second;
+    bit first_trim;
+    bit second_trim;
     int element;
-    old_trim = 1'b1;
-    new_trim = 1'b1;
+    if (version + 1 >= version_settings.size())
+      return "";
+    first = version_settings[version];
+    second = version_settings[version + 1];
+    first_trim = 1'b1;
+    second_trim = 1'b1;
     for (int lane = 0; lane < 4; lane++) begin
       element = lane * LANE_ELEMENTS + index / 2;
-      if (mixed_weight(element, index % 2, pointing, settings_old, settings_new) != data[24 * lane +: 24])
-        old_trim = 1'b0;
-      if (mixed_weight(element, index % 2, pointing, settings_new, settings_old) != data[24 * lane +: 24])
-        new_trim = 1'b0;
-    end
-    if (old_trim)
-      return " (it has the trim half of the old band and the scale of the new one)";
-    if (new_trim)
-      return " (it has the trim half of the new band and the scale of the old one)";
+      if (mixed_weight(element, index % 2, pointing, first, second) != data[24 * lane +: 24])
+        first_trim = 1'b0;
+      if (mixed_weight(element, index % 2, pointing, second, first) != data[24 * lane +: 24])
+        second_trim = 1'b0;
+    end
+    if (first_trim)
+      return $sformatf(" (it has the trim half of %s and the scale of %s)", settings_text(first),
+                       settings_text(second));
+    if (second_trim)
+      return $sformatf(" (it has the trim half of %s and the scale of %s)", settings_text(second),
+                       settings_text(first));
     return "";
   endfunction
 
-  function automatic void switch_settings(int index);
-    use_settings(settings_new);
-    frame_may_switch = 1'b0;
-    if (frames_started == settings_watch_frame)
-      settings_switch_word = index;
-    if (trace)
-      $display("%0t frame %0d takes the new band settings from word %0d", $realtime, frames_started, index);
-  endfunction
-
-  // Keeps the candidates that explain this word. While a band setting changes, a word that the old settings
-  // do not explain must use the new ones, and every later word does too. Without a stall, a word that leaves
-  // later than the frame start budget after the write was answered must use the new settings.
+  // A frame uses one version of the band settings for all of its words. The versions that it may use narrow
+  // down, word by word, to those that explain every word so far. A word that only another version explains is
+  // reported with that version, and the frame goes on with it.
   function automatic void check_word(int index, logic [95:0] data);
     string first_detail;
-    string new_detail;
-    pointing_t kept[$];
+    string other_detail;
+    int matched[$];
+    int others[$];
+    bit kept[$];
+    pointing_t kept_pointing[$];
     int kept_index[$];
-    pointing_t kept_new[$];
-    int kept_new_index[$];
-    bit late;
-    late = frame_may_switch && clk_cycle > settings_deadline && last_stall_cycle < settings_issue_cycle;
-    keep_matching(index, data, kept, kept_index, first_detail);
-    if (frame_may_switch && (late || kept.size() == 0)) begin
-      use_settings(settings_new);
-      keep_matching(index, data, kept_new, kept_new_index, new_detail);
-      if (kept_new.size() > 0) begin
-        switch_settings(index);
-        kept = kept_new;
-        kept_index = kept_new_index;
-      end else if (kept.size() > 0) begin
-        use_settings(settings_old);
-        if (late)
-          fail($sformatf("frame %0d word %0d uses the old band settings %0d cycles after the change was answered",
-                         frames_started, index, clk_cycle - settings_deadline + FRAME_START_BUDGET +
-                         START_DELAY_MARGIN));
-      end else if (frame_candidates.size() > 0) begin
-        // the candidates stay, so that the next words are still checked against both settings
-        use_settings(settings_old);
-        fail($sformatf("frame %0d word %0d matches neither the old nor the new band settings%s: %s", frames_started,
-                       index, mixed_text(index, data, frame_candidates[0]), first_detail));
-        words_checked++;
+    band_settings_t used;
+    int version;
+    words_checked++;
+    if (frame_candidates.size() == 0)
+      return;
+    first_detail = "";
+    if (frame_versions.size() == 1) begin
+      use_settings(version_settings[frame_versions[0]]);
+      keep_matching(index, data, kept_pointing, kept_index, first_detail);
+      if (kept_pointing.size() > 0) begin
+        frame_candidates = kept_pointing;
+        frame_candidate_index = kept_index;
+        return;
+      end
+    end else begin
+      match_versions(index, data, frame_versions, matched, kept, first_detail);
+      if (matched.size() > 0) begin
+        keep_candidates(kept);
+        frame_versions = matched;
         return;
       end
     end
-    if (frame_candidates.size() > 0 && kept.size() == 0)
-      fail($sformatf("frame %0d word %0d (%s): %s", frames_started, index, pointing_text(frame_candidates[0]),
-                     first_detail));
-    frame_candidates = kept;
-    frame_candidate_index = kept_index;
-    words_checked++;
+
+    used = version_settings[frame_versions[0]];
+    for (version = 0; version < version_settings.size(); version++)
+      if (!listed(frame_versions, version))
+        others.push_back(version);
+    other_detail = "";
+    match_versions(index, data, others, matched, kept, other_detail);
+    if (matched.size() == 0) begin
+      fail($sformatf("frame %0d word %0d (%s, %s): %s%s", frames_started, index, pointing_text(frame_candidates[0]),
+                     settings_text(used), first_detail,
+                     mixed_text(index, data, frame_candidates[0], frame_versions[0])));
+      frame_candidates.delete();
+      frame_candidate_index.delete();
+      return;
+    end
+
+    // the nearest later version, or else the nearest earlier one
+    version = matched[matched.size() - 1];
+    foreach (matched[item])
+      if (matched[item] > frame_version_high && (version <= frame_version_high || matched[item] < version))
+        version = matched[item];
+    if (version > frame_version_high)
+      fail($sformatf("frame %0d word %0d uses the band settings of a write issued at cycle %0d, after the frame started, with its first word at cycle %0d: %s, the frame's own %s",
+                     frames_started, index, version_issued[version], frame_first_cycle,
+                     settings_text(version_settings[version]), settings_text(used)));
+    else if (version < frame_version_low)
+      fail($sformatf("frame %0d word %0d uses band settings older than those answered at cycle %0d, by the start of the frame with its first word at cycle %0d: %s, expected %s",
+                     frames_started, index, version_answered[frame_version_low], frame_first_cycle,
+                     settings_text(version_settings[version]), settings_text(version_settings[frame_version_low])));
+    else
+      fail($sformatf("frame %0d word %0d uses other band settings than the words before it: %s, before %s",
+                     frames_started, index, settings_text(version_settings[version]), settings_text(used)));
+    keep_candidates(kept);
+    frame_versions = matched;
   endfunction
 
   function automatic bit is_candidate(int index);
@@ -1256,6 +1407,14 @@
                        frame_first_cycle, previous_newest));
       previous_newest = newest;
     end
+    if (frame_versions[0] > version_floor)
+      version_floor = frame_versions[0];
+    while (frame_used_low.size() < frames_started) begin
+      frame_used_low.push_back(-1);
+      frame_used_high.push_back(-1);
+    end
+    frame_used_low[frames_started - 1] = frame_versions[0];
+    frame_used_high[frames_started - 1] = frame_versions[frame_versions.size() - 1];
     frame_active = 1'b0;
   endfunction
 
@@ -1270,10 +1429,7 @@
       frame_first_cycle = clk_cycle;
       frame_stalled = 1'b0;
       frame_watched = 1'b0;
-      if (settings_pending && clk_cycle > settings_deadline)
-        settings_pending = 1'b0;
-      frame_may_switch = settings_pending;
-      use_settings(settings_pending ? settings_old : host_settings());
+      choose_versions();
       frame_candidates.delete();
       frame_candidate_index.delete();
       frames_started++;
@@ -1297,11 +1453,7 @@
     if (word_index == 0) begin
       first_word = data;
     end else if (word_index == 1) begin
-      resolve_frame(data, !frame_may_switch);
-      if (frame_may_switch && frame_candidates.size() == 0) begin
-        switch_settings(0);
-        resolve_frame(data);
-      end
+      resolve_frame(data);
       check_word(0, first_word);
       check_word(1, data);
       match_watch();
@@ -1370,13 +1522,12 @@
   function automatic void on_core_reset();
     reset_fell_recently = 1'b1;
     mp_held_expected = 0;
-    settings_pending = 1'b0;
-    frame_may_switch = 1'b0;
     expect_reset_pointing();
     frames_allowed = 1'b0;
     frame_grace_until = -1;
     quiet_after_reset = 1'b1;
     core_registers_cleared();
+    reset_version();
   endfunction
 
   // inertial and monopulse sources
diff -ruN a/tb/bsu_tb_pkg.sv b/tb/bsu_tb_pkg.sv
--- a/tb/bsu_tb_pkg.sv	2026-12-23 12:41:48.499458849 +0000
+++ b/tb/bsu_tb_pkg.sv	2026-12-23 13:23:00.010097423 +0000
@@ -10,6 +10,12 @@
   localparam int FRAME_START_BUDGET = 26;
   localparam int LONG_STALL = 40;
 
+  // A frame's first word is transferred 14 cycles after the cycle in which the frame starts, or later when
+  // wt_ready stalls it. The stall reaches the sequencer and the lanes through two registers, so the 14 hold
+  // when wt_ready was high from two cycles before the start on.
+  localparam int FIRST_WORD_CYCLES = 14;
+  localparam int STALL_REGISTERS = 2;
+
   // fabric registers
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_FSTATUS = 16'h0004;
diff -ruN a/tb/bsu_tb_runs.svh b/tb/bsu_tb_runs.svh
--- a/tb/bsu_tb_runs.svh	2026-12-23 12:41:48.499721331 +0000
+++ b/tb/bsu_tb_runs.svh	2026-12-23 13:23:00.009175303 +0000
@@ -737,38 +737,50 @@
     write_tables(indices, values);
   endtask
 
-  // A band setting written at word 60 of a frame takes effect from some word of that frame on. The
-  // elements of the words where it does are all loaded and enabled, so that every weight shows the change.
+  task automatic wait_frame_end(int frame, int guard_cycles = 20000);
+    int guard;
+    guard = 0;
+    while (frame_used_low.size() < frame) begin
+      @(posedge clk);
+      guard++;
+      if (guard == guard_cycles) begin
+        fail($sformatf("frame %0d did not end", frame));
+        break;
+      end
+    end
+  endtask
+
+  // The frame in flight and the next one must have used the settings before and after a write, which the
+  // host answered while the frame in flight still had more words to send than the lanes and the output
+  // register can hold.
+  task automatic check_next_frame_takes(int frame, int answered_word, int version, string name);
+    wait_frame_end(frame + 1);
+    if (frame_used_low.size() <= frame)
+      return;
+    if (frame_used_high[frame - 1] >= version)
+      fail($sformatf("%s took effect inside frame %0d, which was in flight at the write", name, frame));
+    else if (answered_word < FRAME_WORDS - 1 - FIRST_WORD_CYCLES - STALL_REGISTERS &&
+             frame_used_low[frame] < version)
+      fail($sformatf("%s answered at word %0d of frame %0d was not used by the next frame", name, answered_word,
+                     frame));
+  endtask
+
+  // A band setting written at word 60 of a frame is used from the next frame on. The elements of the words
+  // after the write are all loaded and enabled, so that every weight there would show the change.
   task automatic change_settings_in_frame(logic [15:0] address, logic [31:0] data, string name);
     int frame;
     int written;
+    int answered_word;
+    int version;
     wait_frame_word(60, 120);
     frame = frames_started;
     written = word_index;
-    settings_old = host_settings();
-    settings_new = settings_old;
-    case (address)
-      ADDR_SCALE_TX: settings_new.scale_tx = data[15:0];
-      ADDR_SCALE_RX: settings_new.scale_rx = data[15:0];
-      default: settings_new.band = data[3:2];
-    endcase
-    settings_issue_cycle = clk_cycle;
-    settings_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
-    settings_pending = 1'b1;
-    settings_watch_frame = frame;
-    settings_switch_word = -1;
-    frame_may_switch = 1'b1;
+    version = version_settings.size();
     write_ok(address, data);
-    settings_deadline = clk_cycle + FRAME_START_BUDGET + START_DELAY_MARGIN;
-    while (frames_started == frame && frame_active)
-      @(posedge clk);
-    if (settings_switch_word < 0)
-      fail($sformatf("%s written at cycle %0d did not take effect inside the frame in flight", name,
-                     settings_issue_cycle));
-    else
-      $display("%s written at word %0d of a frame took effect from its word %0d", name, written,
-               settings_switch_word);
-    settings_watch_frame = -1;
+    answered_word = frames_started == frame ? word_index : FRAME_WORDS;
+    if (version_settings.size() > version)
+      check_next_frame_takes(frame, answered_word, version, name);
+    $display("%s written at word %0d of frame %0d, answered at its word %0d", name, written, frame, answered_word);
   endtask
 
   task automatic run_cases();
@@ -839,7 +851,7 @@
     end
     write_ok(ADDR_REGEN, 32'd700);
 
-    // band settings changed inside frames, then a frame with the new ones throughout
+    // band settings changed inside frames, each used from the next frame on
     change_settings_in_frame(ADDR_SCALE_TX, 32'(16'(random32())), "SCALE_TX");
     change_settings_in_frame(ADDR_SCALE_RX, 32'(16'(random32())), "SCALE_RX");
     change_settings_in_frame(ADDR_CTRL, {28'h0, ~ctrl_value[3:2], ctrl_value[1:0]}, "CTRL.BEAM_BAND");
@@ -850,7 +862,9 @@
     #(input_offset_ns());
     pulse_resets(1'b1, 1'b0);
     wait_core_visible();
-    write_lane_settings(2'b10, PROBE_SCALE, PROBE_SCALE);
+    for (int item = 0; item < 3; item++)
+      write_ok(item == 0 ? ADDR_SCALE_TX : item == 1 ? ADDR_SCALE_RX : ADDR_CTRL,
+               item < 2 ? 32'(PROBE_SCALE) : {28'h0, 2'b10, ctrl_value[1:0]});
     start_epoch(1);
     enable_frames(0);
     wait_epoch_end();
@@ -859,6 +873,293 @@
     disable_frames();
   endtask
 
+  // band settings changed inside frames, across frame starts and aborts, and under stalls
+
+  localparam int EDGE_ELEMENTS = 8;
+  localparam int ABORT_FIRST_ELEMENT = 40;
+  localparam int ABORT_LAST_ELEMENT = 60;
+  localparam int ABORT_TRIALS = 12;
+  localparam int FOLLOW_TRIALS = 2;
+  localparam int MIDFRAME_CHANGES = 8;
+  localparam int SWEEP_TRIALS = 21;
+  localparam int SWEEP_STALL_TRIALS = 3;
+  localparam int SWEEP_REGEN = 513;
+
+  // Flips the band of one beam or writes a new scale, in turn. A full scale write moves the scale between
+  // -32768 and 32767, at both of which the probe elements show every bit of the pointing.
+  task automatic write_band_change(int kind, bit full_scale, output int version, output string name);
+    int versions_before;
+    logic [15:0] address;
+    logic [31:0] data;
+    versions_before = version_settings.size();
+    case (kind % 4)
+      0: begin
+        name = "BEAM_BAND of beam 0";
+        address = ADDR_CTRL;
+        data = {28'h0, ctrl_value[3], ~ctrl_value[2], ctrl_value[1:0]};
+      end
+      1: begin
+        name = "BEAM_BAND of beam 1";
+        address = ADDR_CTRL;
+        data = {28'h0, ~ctrl_value[3], ctrl_value[2:0]};
+      end
+      2: begin
+        name = "SCALE_TX";
+        address = ADDR_SCALE_TX;
+        do
+          data = 32'(16'(random32()));
+        while (data[15:0] == scale_tx);
+        if (full_scale)
+          data = scale_tx == PROBE_SCALE ? 32'h7FFF : 32'(PROBE_SCALE);
+      end
+      default: begin
+        name = "SCALE_RX";
+        address = ADDR_SCALE_RX;
+        do
+          data = 32'(16'(random32()));
+        while (data[15:0] == scale_rx);
+        if (full_scale)
+          data = scale_rx == PROBE_SCALE ? 32'h7FFF : 32'(PROBE_SCALE);
+      end
+    endcase
+    write_ok(address, data);
+    version = version_settings.size() > versions_before ? version_settings.size() - 1 : -1;
+  endtask
+
+  task automatic wait_cycle(longint cycle);
+    while (clk_cycle < cycle)
+      @(posedge clk);
+  endtask
+
+  task automatic stall_from(longint first_cycle, int cycles);
+    wait_cycle(first_cycle);
+    set_ready(READY_LOW);
+    wait_cycles(cycles);
+    set_ready(READY_HIGH);
+  endtask
+
+  function automatic void measurement_commits(int epoch, ref longint cycles[$]);
+    cycles.delete();
+    for (int line = epoch_line(epoch) + 1; line < schedule_size && line_kind(line) != LINE_EPOCH; line++)
+      if (line_kind(line) == LINE_SOLUTION && schedule[line][120])
+        cycles.push_back(epoch_reference + line_cycle(line));
+  endfunction
+
+  // cycles before the commit of a measurement solution at which a trial writes a band setting
+  function automatic int abort_offset(int trial);
+    case (trial)
+      0: return 70;
+      1: return 40;
+      default: return 13 - trial;
+    endcase
+  endfunction
+
+  function automatic string used_text(int frame, int version);
+    if (frame_used_low.size() < frame || version < 0)
+      return "unknown";
+    if (frame_used_low[frame - 1] >= version)
+      return "new";
+    if (frame_used_high[frame - 1] < version)
+      return "old";
+    return "either";
+  endfunction
+
+  task automatic run_band_change();
+    longint commits[$];
+    longint commit;
+    longint answered;
+    longint target;
+    longint done_cycle;
+    int lead;
+    int frame;
+    int aborted;
+    int completed;
+    int version;
+    int used_new;
+    int used_old;
+    int change_frame[$];
+    int change_word[$];
+    int change_version[$];
+    string change_name[$];
+    string name;
+    watchdog_ns = 2.0e6;
+    bring_up(1'b0, 2, 2'b10, PROBE_SCALE, 16'(random32()));
+    load_element_span(1, EDGE_ELEMENTS);
+    load_element_span(LANE_ELEMENTS - EDGE_ELEMENTS, LANE_ELEMENTS - 1);
+    load_element_span(ABORT_FIRST_ELEMENT, ABORT_LAST_ELEMENT);
+
+    // A host frame request starts a frame about 110 words ahead of each measurement solution, which aborts
+    // it. The band write moves from the middle of that frame to the start of the corrected one, and stalls
+    // fall on the abort, on the new frame's start, or everywhere.
+    enable_frames(0);
+    start_epoch(0);
+    measurement_commits(0, commits);
+    if (commits.size() < ABORT_TRIALS)
+      fail($sformatf("the band_change schedule has %0d measurement solutions", commits.size()));
+    for (int trial = 0; trial < ABORT_TRIALS && trial < commits.size(); trial++) begin
+      commit = commits[trial];
+      case (trial % 4)
+        1: lead = 145;
+        3: lead = 240;
+        default: lead = 125 + random_below(2);
+      endcase
+      wait_cycle(commit - lead);
+      write_ok(ADDR_FRAME_REQ, 32'h1);
+      case (trial % 4)
+        1: fork
+          automatic longint first_cycle = commit - 4;
+          stall_from(first_cycle, 20);
+        join_none
+        2: fork
+          automatic longint first_cycle = commit + longint'(random_range(-4, 2));
+          automatic int cycles = random_range(2, 24);
+          stall_from(first_cycle, cycles);
+        join_none
+        3: set_ready(READY_RANDOM, 50);
+        default: ;
+      endcase
+      wait_cycle(commit - abort_offset(trial));
+      frame = frames_started;
+      aborted = frames_aborted;
+      write_band_change(trial, 1'b0, version, name);
+      answered = clk_cycle;
+      wait_cycle(commit + 80);
+      set_ready(READY_HIGH);
+      wait_frame_end(frame + 1);
+      if (frames_aborted != aborted + 1)
+        fail($sformatf("the measurement solution committed at cycle %0d ended %0d frames without wt_last", commit,
+                       frames_aborted - aborted));
+      if (version >= 0 && answered < commit && frame_used_low.size() > frame && frame_used_low[frame] < version)
+        fail($sformatf("%s answered at cycle %0d, before the commit at cycle %0d, was not used by frame %0d, which the solution started",
+                       name, answered, commit, frame + 1));
+      $display("abort trial %0d: %s written %0d cycles before the commit, aborted frame %0d used the %s settings, frame %0d the %s ones",
+               trial, name, abort_offset(trial), frame, used_text(frame, version), frame + 1,
+               used_text(frame + 1, version));
+    end
+
+    // Frame A ends a few cycles before the commit, a pending request starts frame B, and the solution aborts B
+    // at once. The corrected frame C has A's parity and starts while A's last words are past the element
+    // stage. wt_ready toggles there, so that the cycle after each start is stalled and C's bank is loaded
+    // under A's held words. A full scale written inside A makes A and C differ, and keeps the pointing of
+    // the short frame B clear from its first words.
+    for (int item = 0; item < 3; item++)
+      write_ok(item == 0 ? ADDR_SCALE_TX : item == 1 ? ADDR_SCALE_RX : ADDR_CTRL,
+               item < 2 ? 32'(PROBE_SCALE) : {28'h0, 2'b10, ctrl_value[1:0]});
+    for (int trial = ABORT_TRIALS; trial < ABORT_TRIALS + FOLLOW_TRIALS && trial < commits.size(); trial++) begin
+      commit = commits[trial];
+      wait_cycle(commit - 524 - 2 * (trial - ABORT_TRIALS));
+      write_ok(ADDR_FRAME_REQ, 32'h1);
+      wait_cycle(commit - 300);
+      write_ok(ADDR_FRAME_REQ, 32'h1);
+      wait_cycle(commit - 200);
+      frame = frames_started;
+      aborted = frames_aborted;
+      write_band_change(trial + 2, 1'b1, version, name);
+      wait_cycle(commit - 1);
+      set_ready(READY_TOGGLE);
+      wait_cycle(commit + 30);
+      set_ready(READY_HIGH);
+      wait_frame_end(frame + 2);
+      if (frames_aborted != aborted + 1)
+        fail($sformatf("the measurement solution committed at cycle %0d ended %0d frames without wt_last", commit,
+                       frames_aborted - aborted));
+      if (version >= 0 && frame_used_low.size() > frame + 1 && frame_used_low[frame + 1] < version)
+        fail($sformatf("%s written inside frame %0d was not used by frame %0d, which the solution started", name,
+                       frame, frame + 2));
+      $display("follow trial %0d: %s written inside frame %0d, which used the %s settings, frame %0d the %s ones",
+               trial, name, frame, used_text(frame, version), frame + 2, used_text(frame + 2, version));
+    end
+    wait_epoch_end();
+    check_watches();
+
+    // One write between word 60 and 100 of each frame, with frames back to back, first with wt_ready high and
+    // then under each kind of stall. Each frame keeps its own settings and the next one takes the write.
+    write_ok(ADDR_REGEN, 32'd300);
+    frame = frames_started;
+    for (int change = 0; change < MIDFRAME_CHANGES; change++) begin
+      case (change)
+        4: set_ready(READY_RANDOM, 50);
+        5: set_ready(READY_TOGGLE);
+        6: set_ready(READY_LONG);
+        7: set_ready(READY_MIXED);
+        default: ;
+      endcase
+      wait_frames_started(frame + 1);
+      wait_frame_word(60 + random_below(40), 100);
+      frame = frames_started;
+      write_band_change(change, 1'b0, version, name);
+      change_frame.push_back(frame);
+      change_word.push_back(frames_started == frame ? word_index : FRAME_WORDS);
+      change_version.push_back(version);
+      change_name.push_back(name);
+    end
+    set_ready(READY_HIGH);
+    foreach (change_frame[change])
+      if (change_version[change] >= 0)
+        check_next_frame_takes(change_frame[change], change_word[change], change_version[change],
+                               change_name[change]);
+
+    // A write issued 27 down to 21 cycles before the next frame's first word, three frames for each, so that
+    // it lands on every cycle around the frame start. The frames are 513 cycles apart, one more than the
+    // hclk pattern, which moves the write's address phase along by one core cycle from frame to frame. The
+    // last trials stall there as well.
+    write_ok(ADDR_REGEN, 32'(SWEEP_REGEN));
+    wait_frames_started(frames_started + 2);
+    used_new = 0;
+    used_old = 0;
+    for (int trial = 0; trial < SWEEP_TRIALS + SWEEP_STALL_TRIALS; trial++) begin
+      wait_frames_started(frames_started + 1);
+      if (trial < SWEEP_TRIALS) begin
+        target = frame_first_cycle + SWEEP_REGEN - (27 - trial / 3);
+      end else begin
+        target = frame_first_cycle + SWEEP_REGEN - random_range(16, 32);
+        fork
+          automatic longint first_cycle = target + longint'(random_range(-4, 16));
+          automatic int cycles = random_range(1, 20);
+          stall_from(first_cycle, cycles);
+        join_none
+      end
+      wait_cycle(target);
+      frame = frames_started;
+      write_band_change(trial, 1'b0, version, name);
+      wait_frame_end(frame + 1);
+      if (used_text(frame + 1, version) == "new")
+        used_new++;
+      if (used_text(frame + 1, version) == "old")
+        used_old++;
+    end
+    $display("frame start sweep: the next frame used the old settings %0d times and the new ones %0d times in %0d trials",
+             used_old, used_new, SWEEP_TRIALS + SWEEP_STALL_TRIALS);
+
+    // A memory test aborts the frame in flight after a band write and stalls its last words. Another write
+    // lands during the test, and the first frame after it must use that one.
+    wait_frame_word(45, 60);
+    completed = frames_completed;
+    write_band_change(1, 1'b0, version, name);
+    fork
+      start_mbist();
+      begin
+        wait_cycles(2);
+        set_ready(READY_LOW);
+      end
+    join
+    wait_cycles(16);
+    set_ready(READY_HIGH);
+    write_band_change(2, 1'b0, version, name);
+    wait_mbist_done(done_cycle);
+    tables_cleared();
+    if (frames_completed != completed)
+      fail("the frame in flight at the memory test start ended with wt_last");
+    load_element_span(1, EDGE_ELEMENTS);
+    enable_frames(SWEEP_REGEN);
+    wait_frames_started(frames_started + 1);
+    frame = frames_started;
+    wait_frame_end(frame);
+    if (version >= 0 && used_text(frame, version) != "new")
+      fail($sformatf("%s written during the memory test was not used by the first frame after it", name));
+    disable_frames();
+  endtask
+
   // AHB-Lite protocol
 
   task automatic expect_error(ahb_command_t command, string what);
@@ -1063,6 +1364,7 @@
       "reset_sweep": run_reset_sweep();
       "mbist": run_mbist();
       "cases": run_cases();
+      "band_change": run_band_change();
       "ahb": run_ahb();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
diff -ruN a/tb/data/band_change.hex b/tb/data/band_change.hex
--- a/tb/data/band_change.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/data/band_change.hex	2026-12-23 13:23:00.009912316 +0000
@@ -0,0 +1,46 @@
+// Generated by python3 tb/gen_engine_data.py. Do not edit.
+// epoch 0: 15 solutions (14 measured), 0 abandoned, 0 held
+10000000000000000000000000003c8c
+20000128000000000000000000eb0911
+2000012c0000000000000000000cce83
+200001300000000000000000003b18e0
+200001340000000000000000000be0df
+20000138000000000000000000132f7d
+2000013c0000000000000000003be3dc
+20000140000000000000000000000001
+200001140000000000000000001ab400
+200001180000000000000000000000d2
+2000011c0000000000000000000004df
+2000012000000000000000000000002a
+20000124000000000000000000028605
+30000064400000fffed40000f4fffe0e
+420003e80000000000000001fc56f925
+420007d00000000000000002037700b4
+42000bb800000000000000030507fcbd
+42000fa0000000000000000406c407b1
+420013880000000000000005fea70107
+420017700000000000000006fa54036d
+42001b580000000000000007033f0410
+42001f400000000000000008000f0658
+4200232800000000000000090456feec
+42002710000000000000000a01210160
+42002af8000000000000000b02700656
+42002ee0000000000000000cfdd8f8f0
+42003458000000000000000df94500aa
+420039d0000000000000000e00c6fa2a
+500000c900000000100109e70aadee7f
+5100049e000000000ff109db0a98ee74
+51000886000000000ff109e00a99ee7a
+51000c6e000000000fee09e60a95ee7f
+51001056000000000ff209ec0a9cee84
+5100143e000000000ff309eb0a9cee84
+51001826000000000ff509e80a9eee80
+51001c0e000000000ff609e90aa0ee82
+51001ff6000000000ff909ea0aa3ee82
+510023de000000000ff809eb0aa2ee84
+510027c6000000000ff809ec0aa3ee84
+51002bae000000000ffa09ec0aa5ee85
+51002f96000000000ff809ec0aa3ee84
+5100350e000000000ff909ea0aa3ee82
+51003a86000000000ff809ea0aa2ee83
+f0000000000000000000000000000000
diff -ruN a/tb/gen_engine_data.py b/tb/gen_engine_data.py
--- a/tb/gen_engine_data.py	2026-12-23 12:41:48.500598517 +0000
+++ b/tb/gen_engine_data.py	2026-12-23 13:23:00.009943474 +0000
@@ -264,6 +264,14 @@
         epoch.monopulse(cycle)
     epoch.length = 12500
     plan["cases"] = [epoch, changed]
+
+    # one increment, then measurement solutions that each abort a frame the host has started, the last two
+    # with room for a whole frame ahead of the aborted one
+    epoch = Epoch(rng, 15500)
+    epoch.imu(100)
+    for cycle in [1000 + step * 1000 for step in range(12)] + [13400, 14800]:
+        epoch.monopulse(cycle)
+    plan["band_change"] = [epoch]
     return plan
 
 
