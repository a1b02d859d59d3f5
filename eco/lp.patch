diff -ruN a/rtl/bsu.sv b/rtl/bsu.sv
--- a/rtl/bsu.sv	2026-12-24 23:43:17.711858430 +0000
+++ b/rtl/bsu.sv	2026-12-24 23:43:17.718313031 +0000
@@ -76,6 +76,7 @@
   bsu_ahb u_ahb (
     .hclk       (hclk),
     .hresetn    (hresetn),
+    .test_mode  (test_mode),
     .hsel       (hsel),
     .haddr      (haddr),
     .htrans     (htrans),
@@ -101,16 +102,17 @@
     .WIDTH (47),
     .DEPTH (4)
   ) u_req_fifo (
-    .wr_clk   (hclk),
-    .wr_rst_n (hresetn),
-    .wr_push  (fabric_req_push),
-    .wr_space (fabric_req_space),
-    .wr_data  (fabric_req_data),
-    .rd_clk   (clk),
-    .rd_rst_n (core_rst_n),
-    .rd_valid (req_valid),
-    .rd_pop   (req_pop),
-    .rd_data  (req_data)
+    .test_mode (test_mode),
+    .wr_clk    (hclk),
+    .wr_rst_n  (hresetn),
+    .wr_push   (fabric_req_push),
+    .wr_space  (fabric_req_space),
+    .wr_data   (fabric_req_data),
+    .rd_clk    (clk),
+    .rd_rst_n  (core_rst_n),
+    .rd_valid  (req_valid),
+    .rd_pop    (req_pop),
+    .rd_data   (req_data)
   );
 
   // Responses pushed while the fabric side is in reset answer requests that it has forgotten, so
@@ -120,16 +122,17 @@
     .DEPTH          (4),
     .DROP_WHEN_HELD (1'b1)
   ) u_rsp_fifo (
-    .wr_clk   (clk),
-    .wr_rst_n (core_rst_n),
-    .wr_push  (rsp_push),
-    .wr_space (rsp_space),
-    .wr_data  (rsp_data),
-    .rd_clk   (hclk),
-    .rd_rst_n (hresetn),
-    .rd_valid (fabric_rsp_valid),
-    .rd_pop   (fabric_rsp_pop),
-    .rd_data  (fabric_rsp_data)
+    .test_mode (test_mode),
+    .wr_clk    (clk),
+    .wr_rst_n  (core_rst_n),
+    .wr_push   (rsp_push),
+    .wr_space  (rsp_space),
+    .wr_data   (rsp_data),
+    .rd_clk    (hclk),
+    .rd_rst_n  (hresetn),
+    .rd_valid  (fabric_rsp_valid),
+    .rd_pop    (fabric_rsp_pop),
+    .rd_data   (fabric_rsp_data)
   );
 
   // core registers
@@ -240,6 +243,7 @@
   ) u_mbist (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .test_mode      (test_mode),
     .mbist_start    (mbist_start),
     .mbist_done     (mbist_done),
     .mbist_fail     (mbist_fail),
@@ -281,6 +285,7 @@
   ) u_sweep (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
     .stall         (sweep_stall),
     .frame_en      (frame_en),
     .frame_req     (frame_req),
@@ -323,6 +328,7 @@
   ) u_table_port (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .test_mode   (test_mode),
     .req_valid   (req_valid),
     .req_pop     (req_pop),
     .req_data    (req_data),
@@ -399,6 +405,11 @@
     logic        region_bist_check;
     logic        region_bist_expect;
     logic        region_bist_clear;
+    logic        token_clk;
+    logic        even_clk;
+    logic        odd_clk;
+    logic        table_clk;
+    logic        bist_clk;
 
     // stall and tokens
     always_ff @(posedge clk or negedge core_rst_n) begin
@@ -427,51 +438,84 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (!stall) begin
-        region_read <= token_read;
-        region_beam <= token_beam;
-        region_bank <= token_bank;
-        region_first <= token_first;
-        region_last <= token_last;
-        region_parity <= token_parity;
-        region_element <= token_element;
-      end
-    end
+    // token copies, idle between frames
+    // The sweep holds its token fields while token_valid is low, so these copies differ from a load
+    // in every cycle only between reset and the first token, when nothing reads them.
+    bsu_clock_gate u_token_gate (
+      .clk         (clk),
+      .enable      (token_valid && !stall),
+      .test_enable (test_mode),
+      .gated_clk   (token_clk)
+    );
 
-    // pointing vector banks
-    always_ff @(posedge clk) begin
-      if (vector_load && !vector_parity) begin
-        vector_even <= vector;
-      end
-      if (vector_load && vector_parity) begin
-        vector_odd <= vector;
-      end
+    always_ff @(posedge token_clk) begin
+      region_read <= token_read;
+      region_beam <= token_beam;
+      region_bank <= token_bank;
+      region_first <= token_first;
+      region_last <= token_last;
+      region_parity <= token_parity;
+      region_element <= token_element;
     end
 
-    // band settings banks
+    // vector and band banks, loaded once a frame
+    bsu_clock_gate u_even_bank_gate (
+      .clk         (clk),
+      .enable      (vector_load && !vector_parity),
+      .test_enable (test_mode),
+      .gated_clk   (even_clk)
+    );
+
+    bsu_clock_gate u_odd_bank_gate (
+      .clk         (clk),
+      .enable      (vector_load && vector_parity),
+      .test_enable (test_mode),
+      .gated_clk   (odd_clk)
+    );
+
     // The even bank keeps the names of the release 1.0 copies, whose cells it reuses.
-    always_ff @(posedge clk) begin
-      if (vector_load && !vector_parity) begin
-        region_beam_band <= beam_band;
-        region_scale_tx <= scale_tx;
-        region_scale_rx <= scale_rx;
-      end
-      if (vector_load && vector_parity) begin
-        region_beam_band_odd <= beam_band;
-        region_scale_tx_odd <= scale_tx;
-        region_scale_rx_odd <= scale_rx;
-      end
+    always_ff @(posedge even_clk) begin
+      vector_even <= vector;
+      region_beam_band <= beam_band;
+      region_scale_tx <= scale_tx;
+      region_scale_rx <= scale_rx;
+    end
+
+    always_ff @(posedge odd_clk) begin
+      vector_odd <= vector;
+      region_beam_band_odd <= beam_band;
+      region_scale_tx_odd <= scale_tx;
+      region_scale_rx_odd <= scale_rx;
     end
 
-    // table bus and memory test bus
-    always_ff @(posedge clk) begin
+    // table bus copies, loaded with this lane's table start
+    // The table port changes these fields only as it starts an access, and the lane reads them only
+    // while its own access is pending, so the accesses of other lanes need not reach them.
+    bsu_clock_gate u_table_gate (
+      .clk         (clk),
+      .enable      (table_start[k]),
+      .test_enable (test_mode),
+      .gated_clk   (table_clk)
+    );
+
+    always_ff @(posedge table_clk) begin
       region_table_bank <= table_bank;
       region_table_trim <= table_trim;
       region_table_half <= table_half;
       region_table_write <= table_write;
       region_table_addr <= table_addr;
       region_table_wdata <= table_wdata;
+    end
+
+    // memory test bus copies, loaded with each march command
+    bsu_clock_gate u_bist_gate (
+      .clk         (clk),
+      .enable      (bist_men),
+      .test_enable (test_mode),
+      .gated_clk   (bist_clk)
+    );
+
+    always_ff @(posedge bist_clk) begin
       region_bist_addr <= bist_addr;
       region_bist_wdata <= bist_wdata;
       region_bist_expect <= bist_expect;
@@ -541,6 +585,7 @@
     .clk         (clk),
     .rst_n       (core_rst_n),
     .port_rst_n  (core_port_rst_n),
+    .test_mode   (test_mode),
     .lane_valid  (lane_valid),
     .lane_first  (lane_first),
     .lane_last   (lane_last),
diff -ruN a/rtl/bsu_ahb.sv b/rtl/bsu_ahb.sv
--- a/rtl/bsu_ahb.sv	2026-12-24 23:43:17.710765384 +0000
+++ b/rtl/bsu_ahb.sv	2026-12-24 23:43:17.718872338 +0000
@@ -1,6 +1,7 @@
 module bsu_ahb (
   input  logic        hclk,
   input  logic        hresetn,
+  input  logic        test_mode,
 
   input  logic        hsel,
   input  logic [15:0] haddr,
@@ -54,6 +55,10 @@
   logic [31:0] local_rdata;
   logic        local_write;
   logic        outstanding;
+  logic        access_load;
+  logic        read_load;
+  logic        access_clk;
+  logic        read_clk;
 
   // crossings from the core side
   // The core reset is followed through a fabric reset too, so that an access right after the
@@ -83,20 +88,16 @@
   // transfer state
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      state        <= READY;
-      hreadyout    <= 1'b1;
-      hresp        <= 1'b0;
-      access_write <= 1'b0;
-      access_addr  <= '0;
+      state     <= READY;
+      hreadyout <= 1'b1;
+      hresp     <= 1'b0;
     end else begin
       case (state)
         READY: begin
           hreadyout <= 1'b1;
           hresp     <= 1'b0;
-          if (transfer) begin
-            access_write <= hwrite;
-            access_addr  <= haddr[15:2];
-            hreadyout    <= 1'b0;
+          if (access_load) begin
+            hreadyout <= 1'b0;
             if (bad_access) begin
               hresp <= 1'b1;
               state <= ERROR_LAST;
@@ -149,8 +150,40 @@
     end
   end
 
-  // read data
-  always_ff @(posedge hclk or negedge hresetn) begin
+  // address phase, once per transfer
+  // This gate takes its enable from the bus inputs, which leave it 12 ns of the 20 ns cycle.
+  assign access_load = state == READY && transfer;
+
+  bsu_clock_gate u_access_gate (
+    .clk         (hclk),
+    .enable      (access_load),
+    .test_enable (test_mode),
+    .gated_clk   (access_clk)
+  );
+
+  always_ff @(posedge access_clk or negedge hresetn) begin
+    if (!hresetn) begin
+      access_write <= 1'b0;
+      access_addr  <= '0;
+    end else begin
+      access_write <= hwrite;
+      access_addr  <= haddr[15:2];
+    end
+  end
+
+  // read data, once per read
+  // The process keeps its own load conditions, so this enable only saves power.
+  assign read_load = !access_write
+                  && (state == LOCAL || (state == CORE_WAIT && rsp_valid && !core_in_reset));
+
+  bsu_clock_gate u_read_gate (
+    .clk         (hclk),
+    .enable      (read_load),
+    .test_enable (test_mode),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge hresetn) begin
     if (!hresetn) begin
       hrdata <= '0;
     end else if (state == LOCAL && !access_write) begin
diff -ruN a/rtl/bsu_cdc_fifo.sv b/rtl/bsu_cdc_fifo.sv
--- a/rtl/bsu_cdc_fifo.sv	2026-12-24 23:43:17.710899775 +0000
+++ b/rtl/bsu_cdc_fifo.sv	2026-12-24 23:43:17.719101176 +0000
@@ -3,6 +3,8 @@
   parameter int DEPTH          = 4,
   parameter bit DROP_WHEN_HELD = 1'b0
 ) (
+  input  logic             test_mode,
+
   input  logic             wr_clk,
   input  logic             wr_rst_n,
   input  logic             wr_push,
@@ -57,6 +59,7 @@
   logic [ADDR_BITS:0]   rd_bin_next;
 
   logic [WIDTH-1:0]     entry [DEPTH];
+  logic                 entry_clk;
 
   // crossings into the write side
   bsu_sync #(.WIDTH(ADDR_BITS + 3)) u_wr_sync (
@@ -110,10 +113,16 @@
     end
   end
 
-  always_ff @(posedge wr_clk) begin
-    if (wr_take) begin
-      entry[wr_bin[ADDR_BITS-1:0]] <= wr_data;
-    end
+  // entries, clocked only on a write
+  bsu_clock_gate u_entry_gate (
+    .clk         (wr_clk),
+    .enable      (wr_take),
+    .test_enable (test_mode),
+    .gated_clk   (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    entry[wr_bin[ADDR_BITS-1:0]] <= wr_data;
   end
 
   // read side handshake
diff -ruN a/rtl/bsu_lane.sv b/rtl/bsu_lane.sv
--- a/rtl/bsu_lane.sv	2026-12-24 23:43:17.710622346 +0000
+++ b/rtl/bsu_lane.sv	2026-12-24 23:43:17.719317441 +0000
@@ -275,13 +275,20 @@
 
   logic [24:0] element_position [BANKS];
   logic [47:0] element_trim [BANKS];
+  logic        element_clk;
 
-  always_ff @(posedge pipe_clk) begin
-    if (tag[WAIT2].valid && tag[WAIT2].read) begin
-      for (int j = 0; j < BANKS; j++) begin
-        element_position[j] <= pos_capture[j][24:0];
-        element_trim[j] <= {trim_capture[j][55:32], trim_capture[j][23:0]};
-      end
+  // element stage, loaded on read slots only
+  bsu_clock_gate u_element_gate (
+    .clk         (pipe_clk),
+    .enable      (tag[WAIT2].valid && tag[WAIT2].read),
+    .test_enable (test_mode),
+    .gated_clk   (element_clk)
+  );
+
+  always_ff @(posedge element_clk) begin
+    for (int j = 0; j < BANKS; j++) begin
+      element_position[j] <= pos_capture[j][24:0];
+      element_trim[j] <= {trim_capture[j][55:32], trim_capture[j][23:0]};
     end
   end
 
@@ -463,6 +470,10 @@
   end
 
   // output register, free-running clock
+  logic weight_valid;
+
+  assign weight_valid = tag[WEIGHT].valid && !stall;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -470,14 +481,25 @@
       out_last <= 1'b0;
       out_bank <= 1'b0;
     end else begin
-      out_valid <= tag[WEIGHT].valid && !stall;
+      out_valid <= weight_valid;
       out_first <= tag[WEIGHT].first;
       out_last <= tag[WEIGHT].last;
       out_bank <= tag[WEIGHT].bank;
     end
   end
 
-  always_ff @(posedge clk) begin
+  // output weight, loaded with valid words only
+  // The packer takes the weight only with out_valid, which loads from the same condition.
+  logic out_weight_clk;
+
+  bsu_clock_gate u_out_weight_gate (
+    .clk         (clk),
+    .enable      (weight_valid),
+    .test_enable (test_mode),
+    .gated_clk   (out_weight_clk)
+  );
+
+  always_ff @(posedge out_weight_clk) begin
     out_weight <= weight;
   end
 
diff -ruN a/rtl/bsu_mbist.sv b/rtl/bsu_mbist.sv
--- a/rtl/bsu_mbist.sv	2026-12-24 23:43:17.711130267 +0000
+++ b/rtl/bsu_mbist.sv	2026-12-24 23:43:21.406652454 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       test_mode,
 
   input  logic       mbist_start,
   output logic       mbist_done,
@@ -57,6 +58,9 @@
   logic                  last_address;
   logic                  read_value;
   logic                  write_value;
+  logic                  march_step;
+  logic                  march_clk;
+  logic                  fail_clk;
 
   // start request
   bsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_start_sync (
@@ -89,22 +93,15 @@
     if (!rst_n) begin
       state          <= IDLE;
       wait_count     <= '0;
-      element        <= '0;
-      address        <= '0;
-      second_op      <= 1'b0;
       mbist_req      <= 1'b0;
       mbist_running  <= 1'b0;
       mbist_done     <= 1'b0;
-      mbist_fail     <= '0;
       mbist_clear_en <= 1'b0;
       bist_en        <= 1'b0;
       bist_men       <= 1'b0;
       bist_wen       <= 1'b0;
       bist_ren       <= 1'b0;
-      bist_addr      <= '0;
-      bist_wdata     <= 1'b0;
       bist_check     <= 1'b0;
-      bist_expect    <= 1'b0;
       bist_clear     <= 1'b0;
     end else begin
       mbist_clear_en <= 1'b0;
@@ -141,35 +138,19 @@
         ENABLE: begin
           bist_en <= 1'b1;
           if (bist_en) begin
-            element   <= 3'd0;
-            address   <= 8'd0;
-            second_op <= 1'b0;
-            state     <= MARCH;
+            state <= MARCH;
           end
         end
 
         MARCH: begin
-          bist_men    <= 1'b1;
-          bist_wen    <= op_write;
-          bist_ren    <= !op_write;
-          bist_addr   <= address;
-          bist_wdata  <= write_value;
-          bist_check  <= !op_write;
-          bist_expect <= read_value;
-
-          if (!op_last) begin
-            second_op <= 1'b1;
-          end else begin
-            second_op <= 1'b0;
-            if (!last_address) begin
-              address <= going_down ? address - 8'd1 : address + 8'd1;
-            end else if (element == 3'd5) begin
-              wait_count <= COUNT_BITS'(DRAIN_CYCLES);
-              state      <= DRAIN;
-            end else begin
-              element <= element + 3'd1;
-              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
-            end
+          bist_men   <= 1'b1;
+          bist_wen   <= op_write;
+          bist_ren   <= !op_write;
+          bist_check <= !op_write;
+
+          if (op_last && last_address && element == 3'd5) begin
+            wait_count <= COUNT_BITS'(DRAIN_CYCLES);
+            state      <= DRAIN;
           end
         end
 
@@ -187,7 +168,6 @@
         // the fall of bist_en reaches every macro and is followed by an idle cycle
         RELEASE: begin
           if (wait_count == '0) begin
-            mbist_fail    <= bist_fail;
             mbist_done    <= 1'b1;
             mbist_running <= 1'b0;
             mbist_req     <= 1'b0;
@@ -204,4 +184,61 @@
     end
   end
 
+  // march position and command fields, clocked only during the march
+  assign march_step = state == MARCH || (state == ENABLE && bist_en);
+
+  bsu_clock_gate u_march_gate (
+    .clk         (clk),
+    .enable      (march_step),
+    .test_enable (test_mode),
+    .gated_clk   (march_clk)
+  );
+
+  always_ff @(posedge march_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      element     <= '0;
+      address     <= '0;
+      second_op   <= 1'b0;
+      bist_addr   <= '0;
+      bist_wdata  <= 1'b0;
+      bist_expect <= 1'b0;
+    end else if (state == ENABLE) begin
+      element   <= 3'd0;
+      address   <= 8'd0;
+      second_op <= 1'b0;
+    end else begin
+      bist_addr   <= address;
+      bist_wdata  <= write_value;
+      bist_expect <= read_value;
+
+      if (!op_last) begin
+        second_op <= 1'b1;
+      end else begin
+        second_op <= 1'b0;
+        if (!last_address) begin
+          address <= going_down ? address - 8'd1 : address + 8'd1;
+        end else if (element != 3'd5) begin
+          element <= element + 3'd1;
+          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
+        end
+      end
+    end
+  end
+
+  // fail flags, loaded once at the end of a test
+  bsu_clock_gate u_fail_gate (
+    .clk         (clk),
+    .enable      (state == RELEASE && wait_count == '0),
+    .test_enable (test_mode),
+    .gated_clk   (fail_clk)
+  );
+
+  always_ff @(posedge fail_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_fail <= '0;
+    end else begin
+      mbist_fail <= bist_fail;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/bsu_packer.sv b/rtl/bsu_packer.sv
--- a/rtl/bsu_packer.sv	2026-12-24 23:43:17.711191962 +0000
+++ b/rtl/bsu_packer.sv	2026-12-24 23:43:17.719948753 +0000
@@ -4,6 +4,7 @@
   input  logic                clk,
   input  logic                rst_n,
   input  logic                port_rst_n,
+  input  logic                test_mode,
 
   input  logic [LANES-1:0]    lane_valid,
   input  logic [LANES-1:0]    lane_first,
@@ -67,6 +68,7 @@
   logic             head_valid;
   logic [WIDTH-1:0] head;
   logic             pop;
+  logic             buffer_clk;
 
   assign head_valid = fill != 2'd0;
 
@@ -78,10 +80,16 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      buffer[write_index] <= push_word;
-    end
+  // buffer, clocked only on a push
+  bsu_clock_gate u_buffer_gate (
+    .clk         (clk),
+    .enable      (push),
+    .test_enable (test_mode),
+    .gated_clk   (buffer_clk)
+  );
+
+  always_ff @(posedge buffer_clk) begin
+    buffer[write_index] <= push_word;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -111,34 +119,59 @@
   logic             spare_valid;
   logic [WIDTH-1:0] spare;
   logic             port_load;
+  logic             word_waiting;
+  logic             port_clk;
+  logic             spare_clk;
 
   assign pop = head_valid && !spare_valid;
   assign port_load = !wt_valid || wt_ready;
+  assign word_waiting = spare_valid || pop;
 
   always_ff @(posedge clk or negedge port_rst_n) begin
     if (!port_rst_n) begin
       wt_valid <= 1'b0;
-      wt_data <= '0;
-      wt_first <= 1'b0;
-      wt_last <= 1'b0;
       spare_valid <= 1'b0;
     end else begin
       if (port_load) begin
-        wt_valid <= spare_valid || pop;
-      end
-      if (port_load && (spare_valid || pop)) begin
-        {wt_last, wt_first, wt_data} <= spare_valid ? spare : head;
+        wt_valid <= word_waiting;
       end
       spare_valid <= spare_valid ? !wt_ready : wt_valid && !wt_ready && pop;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!spare_valid) begin
-      spare <= head;
+  // port word, clocked only while a word waits
+  // wt_ready stays in the data enable below, since it arrives about 4 ns into the cycle, too late for
+  // the gate's own setup check.
+  bsu_clock_gate u_port_word_gate (
+    .clk         (clk),
+    .enable      (word_waiting),
+    .test_enable (test_mode),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
+      wt_data <= '0;
+      wt_first <= 1'b0;
+      wt_last <= 1'b0;
+    end else if (port_load) begin
+      {wt_last, wt_first, wt_data} <= spare_valid ? spare : head;
     end
   end
 
+  // spare entry, loaded only as a word leaves the buffer
+  // The spare is read only while spare_valid is set, which rises only with a pop.
+  bsu_clock_gate u_spare_gate (
+    .clk         (clk),
+    .enable      (pop),
+    .test_enable (test_mode),
+    .gated_clk   (spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
+    spare <= head;
+  end
+
   // stall and frame end
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/bsu_sweep.sv b/rtl/bsu_sweep.sv
--- a/rtl/bsu_sweep.sv	2026-12-24 23:43:17.711685366 +0000
+++ b/rtl/bsu_sweep.sv	2026-12-24 23:43:17.720158606 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        stall,
 
   input  logic        frame_en,
@@ -170,10 +171,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      vector <= sol_vec;
-    end
+  // frame vector, loaded at frame start only
+  logic vector_clk;
+
+  bsu_clock_gate u_vector_gate (
+    .clk         (clk),
+    .enable      (start),
+    .test_enable (test_mode),
+    .gated_clk   (vector_clk)
+  );
+
+  always_ff @(posedge vector_clk) begin
+    vector <= sol_vec;
   end
 
   // pending requests
diff -ruN a/rtl/bsu_table_port.sv b/rtl/bsu_table_port.sv
--- a/rtl/bsu_table_port.sv	2026-12-24 23:43:17.711798077 +0000
+++ b/rtl/bsu_table_port.sv	2026-12-24 23:43:17.720407492 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
 
   input  logic                req_valid,
   output logic                req_pop,
@@ -53,6 +54,11 @@
   logic [1:0]  group;
   logic [7:0]  element;
   logic [LANE_BITS-1:0] target_lane;
+  logic        table_load;
+  logic        response_load;
+  logic        request_clk;
+  logic        table_clk;
+  logic        response_clk;
 
   assign is_register = request_addr[15:8] == 8'h01;
   assign is_position = request_addr[15:12] == 4'h4;
@@ -69,27 +75,38 @@
   assign reg_addr = request_addr[7:2];
   assign reg_wdata = request_wdata;
 
-  always_ff @(posedge clk) begin
-    if (req_pop) begin
-      request_write <= req_data[46];
-      request_addr <= {req_data[45:32], 2'b00};
-      request_wdata <= req_data[31:0];
-    end
+  // request words, once per access
+  bsu_clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (req_pop),
+    .test_enable (test_mode),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    request_write <= req_data[46];
+    request_addr <= {req_data[45:32], 2'b00};
+    request_wdata <= req_data[31:0];
   end
 
+  // table access fields, once per table access
+  assign table_load = state == DECODE && !is_register && (is_position || is_trim) && !mbist_req;
+
+  bsu_clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (table_load),
+    .test_enable (test_mode),
+    .gated_clk   (table_clk)
+  );
+
   // The write data has no reset: the lane takes it only with table_start, which is reset and set
   // in the same cycle as this register is loaded.
-  always_ff @(posedge clk) begin
-    if (state == DECODE && !is_register && (is_position || is_trim) && !mbist_req) begin
-      table_wdata <= request_wdata;
-    end
+  always_ff @(posedge table_clk) begin
+    table_wdata <= request_wdata;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge table_clk or negedge rst_n) begin
     if (!rst_n) begin
-      state <= IDLE;
-      rsp_data <= '0;
-      table_start <= '0;
       target_lane <= '0;
       table_bank <= 1'b0;
       table_trim <= 1'b0;
@@ -97,6 +114,49 @@
       table_write <= 1'b0;
       table_addr <= '0;
     end else begin
+      // host groups of 256 elements map onto lanes, and onto banks when a lane has two
+      if (LANES == 4) begin
+        target_lane <= LANE_BITS'(group);
+        table_bank <= 1'b0;
+      end else begin
+        target_lane <= LANE_BITS'(group[1]);
+        table_bank <= group[0];
+      end
+      table_trim <= is_trim;
+      table_half <= request_addr[2];
+      table_write <= request_write;
+      table_addr <= element;
+    end
+  end
+
+  // response word, once per access
+  assign response_load = state == DECODE || (state == WAIT && table_done[target_lane]);
+
+  bsu_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (response_load),
+    .test_enable (test_mode),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rsp_data <= '0;
+    end else if (state == WAIT) begin
+      rsp_data <= {1'b0, table_write ? 32'h0 : table_rdata[32*target_lane +: 32]};
+    end else if (is_register) begin
+      rsp_data <= {1'b0, request_write ? 32'h0 : reg_rdata};
+    end else if (!table_load) begin
+      rsp_data <= {1'b1, 32'h0};
+    end
+  end
+
+  // access sequence
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= IDLE;
+      table_start <= '0;
+    end else begin
       table_start <= '0;
 
       case (state)
@@ -108,33 +168,21 @@
 
         DECODE: begin
           if (is_register) begin
-            rsp_data <= {1'b0, request_write ? 32'h0 : reg_rdata};
             state <= RESPOND;
-          end else if ((is_position || is_trim) && !mbist_req) begin
-            // host groups of 256 elements map onto lanes, and onto banks when a lane has two
+          end else if (table_load) begin
             if (LANES == 4) begin
-              target_lane <= LANE_BITS'(group);
-              table_bank <= 1'b0;
               table_start <= LANES'(1) << group;
             end else begin
-              target_lane <= LANE_BITS'(group[1]);
-              table_bank <= group[0];
               table_start <= LANES'(1) << group[1];
             end
-            table_trim <= is_trim;
-            table_half <= request_addr[2];
-            table_write <= request_write;
-            table_addr <= element;
             state <= WAIT;
           end else begin
-            rsp_data <= {1'b1, 32'h0};
             state <= RESPOND;
           end
         end
 
         WAIT: begin
-          if (table_done[target_lane]) begin
-            rsp_data <= {1'b0, table_write ? 32'h0 : table_rdata[32*target_lane +: 32]};
+          if (response_load) begin
             state <= RESPOND;
           end
         end
