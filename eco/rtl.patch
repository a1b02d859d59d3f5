diff -ruN a/rtl/bsu.sv b/rtl/bsu.sv
--- a/rtl/bsu.sv	2026-12-23 09:47:51.401798705 +0000
+++ b/rtl/bsu.sv	2026-12-23 09:47:58.095246584 +0000
@@ -380,6 +380,9 @@
     logic [1:0]  region_beam_band;
     logic [15:0] region_scale_tx;
     logic [15:0] region_scale_rx;
+    logic [1:0]  region_beam_band_odd;
+    logic [15:0] region_scale_tx_odd;
+    logic [15:0] region_scale_rx_odd;
     logic        region_table_start;
     logic        region_table_bank;
     logic        region_table_trim;
@@ -446,11 +449,23 @@
       end
     end
 
-    // band settings, table bus and memory test bus
+    // band settings banks
+    // The even bank keeps the names of the release 1.0 copies, whose cells it reuses.
+    always_ff @(posedge clk) begin
+      if (vector_load && !vector_parity) begin
+        region_beam_band <= beam_band;
+        region_scale_tx <= scale_tx;
+        region_scale_rx <= scale_rx;
+      end
+      if (vector_load && vector_parity) begin
+        region_beam_band_odd <= beam_band;
+        region_scale_tx_odd <= scale_tx;
+        region_scale_rx_odd <= scale_rx;
+      end
+    end
+
+    // table bus and memory test bus
     always_ff @(posedge clk) begin
-      region_beam_band <= beam_band;
-      region_scale_tx <= scale_tx;
-      region_scale_rx <= scale_rx;
       region_table_bank <= table_bank;
       region_table_trim <= table_trim;
       region_table_half <= table_half;
@@ -479,9 +494,12 @@
       .token_element (region_element),
       .vector_even   (vector_even),
       .vector_odd    (vector_odd),
-      .beam_band     (region_beam_band),
-      .scale_tx      (region_scale_tx),
-      .scale_rx      (region_scale_rx),
+      .beam_band_even (region_beam_band),
+      .beam_band_odd  (region_beam_band_odd),
+      .scale_tx_even  (region_scale_tx),
+      .scale_tx_odd   (region_scale_tx_odd),
+      .scale_rx_even  (region_scale_rx),
+      .scale_rx_odd   (region_scale_rx_odd),
       .table_start   (region_table_start),
       .table_bank    (region_table_bank),
       .table_trim    (region_table_trim),
diff -ruN a/rtl/bsu_lane.sv b/rtl/bsu_lane.sv
--- a/rtl/bsu_lane.sv	2026-12-23 09:47:51.402514187 +0000
+++ b/rtl/bsu_lane.sv	2026-12-23 09:47:58.095701978 +0000
@@ -17,9 +17,12 @@
 
   input  logic [63:0]       vector_even,
   input  logic [63:0]       vector_odd,
-  input  logic [1:0]        beam_band,
-  input  logic [15:0]       scale_tx,
-  input  logic [15:0]       scale_rx,
+  input  logic [1:0]        beam_band_even,
+  input  logic [1:0]        beam_band_odd,
+  input  logic [15:0]       scale_tx_even,
+  input  logic [15:0]       scale_tx_odd,
+  input  logic [15:0]       scale_rx_even,
+  input  logic [15:0]       scale_rx_odd,
 
   input  logic              table_start,
   input  logic              table_bank,
@@ -299,7 +302,9 @@
   logic [47:0]        trims;
   logic signed [11:0] x;
   logic signed [11:0] y;
+  logic [1:0]         beam_band;
   logic               element_band;
+  logic signed [15:0] element_scale;
   logic [23:0]        band_trim;
   logic [7:0]         element_delay_trim;
   logic [9:0]         element_phase_trim;
@@ -315,8 +320,18 @@
 
   assign x = position[11:0];
   assign y = position[23:12];
-  // the band is taken once per word and carried with it, so trim and scale always agree
+  // Band and scale come from the bank of the word's frame and are both taken at the element stage,
+  // because a bank may be reloaded while older words of its parity are still further on.
+  assign beam_band = tag[ELEMENT].parity ? beam_band_odd : beam_band_even;
   assign element_band = beam_band[tag[ELEMENT].beam];
+  always_comb begin
+    case ({tag[ELEMENT].parity, element_band})
+      2'b00: element_scale = scale_tx_even;
+      2'b01: element_scale = scale_rx_even;
+      2'b10: element_scale = scale_tx_odd;
+      default: element_scale = scale_rx_odd;
+    endcase
+  end
   assign band_trim = element_band ? trims[47:24] : trims[23:0];
   assign element_phase_trim = band_trim[9:0];
   assign element_delay_trim = band_trim[17:10];
@@ -349,21 +364,21 @@
   logic [7:0] mult_a_delay_trim;
   logic [9:0] mult_a_phase_trim;
   logic [5:0] mult_a_gain;
-  logic       mult_a_band;
+  logic signed [15:0] mult_a_scale;
   logic signed [9:0] mult_b_delay_offset;
   logic [9:0] mult_b_phase_trim;
   logic [5:0] mult_b_gain;
-  logic       mult_b_band;
+  logic signed [15:0] mult_b_scale;
 
   always_ff @(posedge pipe_clk) begin
     mult_a_delay_trim <= element_delay_trim;
     mult_a_phase_trim <= element_phase_trim;
     mult_a_gain <= element_gain;
-    mult_a_band <= element_band;
+    mult_a_scale <= element_scale;
     mult_b_delay_offset <= 10'($signed(mult_a_delay_trim)) + 10'sd128;
     mult_b_phase_trim <= mult_a_phase_trim;
     mult_b_gain <= mult_a_gain;
-    mult_b_band <= mult_a_band;
+    mult_b_scale <= mult_a_scale;
   end
 
   // delay and frequency term
@@ -405,7 +420,7 @@
 
   always_ff @(posedge pipe_clk) begin
     sum_frequency <= frequency;
-    sum_scale <= mult_b_band ? scale_rx : scale_tx;
+    sum_scale <= mult_b_scale;
     sum_delay <= delay;
     sum_phase_trim <= mult_b_phase_trim;
     sum_gain <= mult_b_gain;
