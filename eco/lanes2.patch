diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 07:25:58.244768152 +0000
+++ b/design.json	2026-12-24 07:29:38.557100700 +0000
@@ -4,8 +4,8 @@
     "rtl/bsu_sync.sv",
     "rtl/bsu_reset_sync.sv",
     "rtl/bsu_clock_gate.sv",
-    "rtl/bsu_sram_256x32.sv",
-    "rtl/bsu_sram_256x64.sv",
+    "rtl/bsu_sram_512x32.sv",
+    "rtl/bsu_sram_512x64.sv",
     "rtl/bsu_cdc_fifo.sv",
     "rtl/bsu_ahb.sv",
     "rtl/bsu_regs.sv",
@@ -79,8 +79,8 @@
   "spec": "doc/plan.rst",
   "model": "model/engine.py",
   "macros": [
-    "RM_IHPSG13_1P_256x32_c2_bm_bist",
-    "RM_IHPSG13_1P_256x64_c2_bm_bist"
+    "RM_IHPSG13_1P_512x32_c2_bm_bist",
+    "RM_IHPSG13_1P_512x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff -ruN a/rtl/bsu.sv b/rtl/bsu.sv
--- a/rtl/bsu.sv	2026-12-24 07:25:58.242521527 +0000
+++ b/rtl/bsu.sv	2026-12-24 07:32:44.536691349 +0000
@@ -1,5 +1,5 @@
 module bsu #(
-  parameter int LANES = 4
+  parameter int LANES = 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -43,8 +43,6 @@
   output logic [7:0]  mbist_fail
 );
 
-  localparam int BANKS = 4 / LANES;
-
   // resets
   // The bus releases hresetn synchronously to hclk, so the hclk flops take it directly and leave
   // reset on the same edge as the rest of the bus. The core side sees it only through the FIFO flags.
@@ -226,12 +224,13 @@
   logic       bist_men;
   logic       bist_wen;
   logic       bist_ren;
-  logic [7:0] bist_addr;
+  logic [8:0] bist_addr;
   logic       bist_wdata;
   logic       bist_check;
   logic       bist_expect;
   logic       bist_clear;
-  logic [7:0] bist_fail;
+  logic [3:0] bist_fail;
+  logic [3:0] macro_fail;
 
   // A read command reaches its fail flag four cycles later, through the region register, the
   // macro, the capture register and the compare.
@@ -242,7 +241,7 @@
     .rst_n          (core_rst_n),
     .mbist_start    (mbist_start),
     .mbist_done     (mbist_done),
-    .mbist_fail     (mbist_fail),
+    .mbist_fail     (macro_fail),
     .mbist_running  (mbist_running),
     .mbist_clear_en (mbist_clear_en),
     .mbist_req      (mbist_req),
@@ -276,9 +275,7 @@
   logic        vector_parity;
   logic [63:0] vector;
 
-  bsu_sweep #(
-    .LANES (LANES)
-  ) u_sweep (
+  bsu_sweep u_sweep (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .stall         (sweep_stall),
@@ -362,8 +359,8 @@
   logic [LANES-1:0]    lane_last;
   logic [LANES-1:0]    lane_bank;
   logic [24*LANES-1:0] lane_weight;
-  logic [BANKS-1:0]    pos_fail [LANES];
-  logic [BANKS-1:0]    trim_fail [LANES];
+  logic [LANES-1:0]    pos_fail;
+  logic [LANES-1:0]    trim_fail;
 
   for (genvar k = 0; k < LANES; k++) begin : gen_lane
     logic        stall;
@@ -394,7 +391,7 @@
     logic        region_bist_men;
     logic        region_bist_wen;
     logic        region_bist_ren;
-    logic [7:0]  region_bist_addr;
+    logic [8:0]  region_bist_addr;
     logic        region_bist_wdata;
     logic        region_bist_check;
     logic        region_bist_expect;
@@ -405,6 +402,7 @@
       if (!core_rst_n) begin
         stall <= 1'b0;
         region_valid <= 1'b0;
+        region_read <= 1'b0;
         region_table_start <= 1'b0;
         region_bist_en <= 1'b0;
         region_bist_men <= 1'b0;
@@ -416,6 +414,7 @@
         stall <= packer_stall;
         if (!stall) begin
           region_valid <= token_valid;
+          region_read <= token_read;
         end
         region_table_start <= table_start[k];
         region_bist_en <= bist_en;
@@ -429,7 +428,6 @@
 
     always_ff @(posedge clk) begin
       if (!stall) begin
-        region_read <= token_read;
         region_beam <= token_beam;
         region_bank <= token_bank;
         region_first <= token_first;
@@ -477,9 +475,7 @@
       region_bist_expect <= bist_expect;
     end
 
-    bsu_lane #(
-      .BANKS (BANKS)
-    ) u_lane (
+    bsu_lane u_lane (
       .clk           (clk),
       .rst_n         (core_rst_n),
       .test_mode     (test_mode),
@@ -526,14 +522,12 @@
       .out_bank      (lane_bank[k]),
       .out_weight    (lane_weight[24*k +: 24])
     );
-
-    // fail flags by element group
-    for (genvar j = 0; j < BANKS; j++) begin : gen_fail
-      assign bist_fail[BANKS*k + j] = pos_fail[k][j];
-      assign bist_fail[4 + BANKS*k + j] = trim_fail[k][j];
-    end
   end
 
+  // fail flags, lane k at bits k and 4 + k
+  assign bist_fail = {trim_fail, pos_fail};
+  assign mbist_fail = {2'b00, macro_fail[3:2], 2'b00, macro_fail[1:0]};
+
   // output packer
   bsu_packer #(
     .LANES (LANES)
diff -ruN a/rtl/bsu_lane.sv b/rtl/bsu_lane.sv
--- a/rtl/bsu_lane.sv	2026-12-24 07:25:58.241258603 +0000
+++ b/rtl/bsu_lane.sv	2026-12-24 07:32:51.559826666 +0000
@@ -1,6 +1,4 @@
-module bsu_lane #(
-  parameter int BANKS = 1
-) (
+module bsu_lane (
   input  logic              clk,
   input  logic              rst_n,
   input  logic              test_mode,
@@ -38,13 +36,13 @@
   input  logic              bist_men,
   input  logic              bist_wen,
   input  logic              bist_ren,
-  input  logic [7:0]        bist_addr,
+  input  logic [8:0]        bist_addr,
   input  logic              bist_wdata,
   input  logic              bist_check,
   input  logic              bist_expect,
   input  logic              bist_clear,
-  output logic [BANKS-1:0]  pos_fail,
-  output logic [BANKS-1:0]  trim_fail,
+  output logic              pos_fail,
+  output logic              trim_fail,
 
   output logic              out_valid,
   output logic              out_first,
@@ -75,28 +73,27 @@
   logic              table_pending;
   logic              table_go;
   logic              table_go_last;
-  logic [BANKS-1:0]  pos_men;
-  logic [BANKS-1:0]  trim_men;
+  logic              pos_men;
+  logic              trim_men;
   logic              macro_wen;
   logic              macro_ren;
-  logic [7:0]        macro_addr;
-  logic [31:0]       pos_rdata [BANKS];
-  logic [63:0]       trim_rdata [BANKS];
-  logic [31:0]       pos_capture [BANKS];
-  logic [63:0]       trim_capture [BANKS];
+  logic [8:0]        macro_addr;
+  logic [31:0]       pos_rdata;
+  logic [63:0]       trim_rdata;
+  logic [31:0]       pos_capture;
+  logic [63:0]       trim_capture;
 
-  assign read_now = token_valid && token_read && !stall;
+  assign read_now = token_read && !stall;
   assign table_pending = table_start || table_wait;
   assign table_go = table_pending && !read_now;
 
-  for (genvar j = 0; j < BANKS; j++) begin : gen_enable
-    assign pos_men[j] = read_now || (table_go && !table_trim && table_bank == 1'(j));
-    assign trim_men[j] = read_now || (table_go && table_trim && table_bank == 1'(j));
-  end
-
+  assign pos_men = read_now || (table_go && !table_trim);
+  assign trim_men = read_now || (table_go && table_trim);
   assign macro_wen = table_go && table_write;
   assign macro_ren = read_now || (table_go && !table_write);
-  assign macro_addr = read_now ? token_element : table_addr;
+
+  // The bank is address bit 8. A lane read fetches the bank opposite to its token's beam.
+  assign macro_addr = read_now ? {!token_beam, token_element} : {table_bank, table_addr};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -110,19 +107,19 @@
     end
   end
 
-  bsu_sram_256x32 u_pos_ram (
+  bsu_sram_512x32 u_pos_ram (
     .clk         (clk),
     .rst_n       (rst_n),
     .test_mode   (test_mode),
-    .men         (pos_men[0]),
+    .men         (pos_men),
     .wen         (macro_wen),
     .ren         (macro_ren),
     .lane_read   (read_now),
     .addr        (macro_addr),
     .din         (table_wdata),
     .bm          ({32{1'b1}}),
-    .lane_rdata  (pos_capture[0]),
-    .rdata       (pos_rdata[0]),
+    .lane_rdata  (pos_capture),
+    .rdata       (pos_rdata),
     .bist_en     (bist_en),
     .bist_men    (bist_men),
     .bist_wen    (bist_wen),
@@ -132,22 +129,22 @@
     .bist_check  (bist_check),
     .bist_expect (bist_expect),
     .bist_clear  (bist_clear),
-    .fail        (pos_fail[0])
+    .fail        (pos_fail)
   );
 
-  bsu_sram_256x64 u_trim_ram (
+  bsu_sram_512x64 u_trim_ram (
     .clk         (clk),
     .rst_n       (rst_n),
     .test_mode   (test_mode),
-    .men         (trim_men[0]),
+    .men         (trim_men),
     .wen         (macro_wen),
     .ren         (macro_ren),
     .lane_read   (read_now),
     .addr        (macro_addr),
     .din         ({table_wdata, table_wdata}),
     .bm          (table_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
-    .lane_rdata  (trim_capture[0]),
-    .rdata       (trim_rdata[0]),
+    .lane_rdata  (trim_capture),
+    .rdata       (trim_rdata),
     .bist_en     (bist_en),
     .bist_men    (bist_men),
     .bist_wen    (bist_wen),
@@ -157,75 +154,11 @@
     .bist_check  (bist_check),
     .bist_expect (bist_expect),
     .bist_clear  (bist_clear),
-    .fail        (trim_fail[0])
+    .fail        (trim_fail)
   );
 
-  // second bank at two lanes
-  if (BANKS > 1) begin : gen_bank1
-    bsu_sram_256x32 u_pos_ram (
-      .clk         (clk),
-      .rst_n       (rst_n),
-      .test_mode   (test_mode),
-      .men         (pos_men[1]),
-      .wen         (macro_wen),
-      .ren         (macro_ren),
-      .lane_read   (read_now),
-      .addr        (macro_addr),
-      .din         (table_wdata),
-      .bm          ({32{1'b1}}),
-      .lane_rdata  (pos_capture[1]),
-      .rdata       (pos_rdata[1]),
-      .bist_en     (bist_en),
-      .bist_men    (bist_men),
-      .bist_wen    (bist_wen),
-      .bist_ren    (bist_ren),
-      .bist_addr   (bist_addr),
-      .bist_wdata  (bist_wdata),
-      .bist_check  (bist_check),
-      .bist_expect (bist_expect),
-      .bist_clear  (bist_clear),
-      .fail        (pos_fail[1])
-    );
-
-    bsu_sram_256x64 u_trim_ram (
-      .clk         (clk),
-      .rst_n       (rst_n),
-      .test_mode   (test_mode),
-      .men         (trim_men[1]),
-      .wen         (macro_wen),
-      .ren         (macro_ren),
-      .lane_read   (read_now),
-      .addr        (macro_addr),
-      .din         ({table_wdata, table_wdata}),
-      .bm          (table_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
-      .lane_rdata  (trim_capture[1]),
-      .rdata       (trim_rdata[1]),
-      .bist_en     (bist_en),
-      .bist_men    (bist_men),
-      .bist_wen    (bist_wen),
-      .bist_ren    (bist_ren),
-      .bist_addr   (bist_addr),
-      .bist_wdata  (bist_wdata),
-      .bist_check  (bist_check),
-      .bist_expect (bist_expect),
-      .bist_clear  (bist_clear),
-      .fail        (trim_fail[1])
-    );
-  end
-
   // table read data
-  logic [63:0] trim_word;
-  logic [31:0] pos_word;
-
-  if (BANKS > 1) begin : gen_read_select
-    assign pos_word = table_bank ? pos_rdata[1] : pos_rdata[0];
-    assign trim_word = table_bank ? trim_rdata[1] : trim_rdata[0];
-  end else begin : gen_read_single
-    assign pos_word = pos_rdata[0];
-    assign trim_word = trim_rdata[0];
-  end
-
-  assign table_rdata = !table_trim ? pos_word : table_half ? trim_word[63:32] : trim_word[31:0];
+  assign table_rdata = !table_trim ? pos_rdata : table_half ? trim_rdata[63:32] : trim_rdata[31:0];
 
   // gated lane pipeline
   tag_t        token;
@@ -236,8 +169,10 @@
   assign token = '{valid: token_valid, read: token_read, beam: token_beam, bank: token_bank,
                    first: token_first, last: token_last, parity: token_parity};
 
+  // A slot that opens a frame reads without a weight token, and its read must still reach the
+  // element registers.
   always_comb begin
-    pipe_busy = token_valid;
+    pipe_busy = token_valid || token_read || tag[WAIT1].read || tag[WAIT2].read;
     for (int i = 0; i < STAGES; i++) begin
       pipe_busy = pipe_busy || tag[i].valid;
     end
@@ -265,23 +200,21 @@
 
   // element registers
   // The capture register loads one cycle after a lane read and again after the next read, two
-  // advances later. Each element is copied here on the second advance after its read and held for
-  // both beams, which works only while lane reads are at least two advances apart.
+  // advances later. Each bank of an element is copied here on the second advance after its read and
+  // held for both beams, which works only while lane reads are at least two advances apart.
   always_ff @(posedge clk) begin
     if (rst_n && read_now) begin
-      assert (!(tag[WAIT1].valid && tag[WAIT1].read));
+      assert (!tag[WAIT1].read);
     end
   end
 
-  logic [24:0] element_position [BANKS];
-  logic [47:0] element_trim [BANKS];
+  logic [24:0] element_position [2];
+  logic [47:0] element_trim [2];
 
   always_ff @(posedge pipe_clk) begin
-    if (tag[WAIT2].valid && tag[WAIT2].read) begin
-      for (int j = 0; j < BANKS; j++) begin
-        element_position[j] <= pos_capture[j][24:0];
-        element_trim[j] <= {trim_capture[j][55:32], trim_capture[j][23:0]};
-      end
+    if (tag[WAIT2].read) begin
+      element_position[!tag[WAIT2].beam] <= pos_capture[24:0];
+      element_trim[!tag[WAIT2].beam] <= {trim_capture[55:32], trim_capture[23:0]};
     end
   end
 
@@ -310,13 +243,8 @@
   logic [9:0]         element_phase_trim;
   logic [5:0]         element_gain;
 
-  if (BANKS > 1) begin : gen_element_select
-    assign position = element_position[tag[ELEMENT].bank];
-    assign trims = element_trim[tag[ELEMENT].bank];
-  end else begin : gen_element_single
-    assign position = element_position[0];
-    assign trims = element_trim[0];
-  end
+  assign position = element_position[tag[ELEMENT].bank];
+  assign trims = element_trim[tag[ELEMENT].bank];
 
   assign x = position[11:0];
   assign y = position[23:12];
diff -ruN a/rtl/bsu_mbist.sv b/rtl/bsu_mbist.sv
--- a/rtl/bsu_mbist.sv	2026-12-24 07:25:58.241774799 +0000
+++ b/rtl/bsu_mbist.sv	2026-12-24 07:28:38.539941937 +0000
@@ -6,7 +6,7 @@
 
   input  logic       mbist_start,
   output logic       mbist_done,
-  output logic [7:0] mbist_fail,
+  output logic [3:0] mbist_fail,
   output logic       mbist_running,
   output logic       mbist_clear_en,
 
@@ -18,12 +18,12 @@
   output logic       bist_men,
   output logic       bist_wen,
   output logic       bist_ren,
-  output logic [7:0] bist_addr,
+  output logic [8:0] bist_addr,
   output logic       bist_wdata,
   output logic       bist_check,
   output logic       bist_expect,
   output logic       bist_clear,
-  input  logic [7:0] bist_fail
+  input  logic [3:0] bist_fail
 );
 
   // Every wait below is counted from LATENCY alone: the last compare lands LATENCY cycles after
@@ -48,7 +48,7 @@
   logic                  start_edge;
   logic [COUNT_BITS-1:0] wait_count;
   logic [2:0]            element;
-  logic [7:0]            address;
+  logic [8:0]            address;
   logic                  second_op;
   logic                  single_op;
   logic                  op_write;
@@ -81,7 +81,7 @@
   assign op_write     = (element == 3'd0) || second_op;
   assign op_last      = single_op || second_op;
   assign going_down   = (element == 3'd3) || (element == 3'd4);
-  assign last_address = going_down ? (address == 8'd0) : (address == 8'd255);
+  assign last_address = going_down ? (address == 9'd0) : (address == 9'd511);
   assign read_value   = (element == 3'd2) || (element == 3'd4);
   assign write_value  = (element == 3'd1) || (element == 3'd3);
 
@@ -142,7 +142,7 @@
           bist_en <= 1'b1;
           if (bist_en) begin
             element   <= 3'd0;
-            address   <= 8'd0;
+            address   <= 9'd0;
             second_op <= 1'b0;
             state     <= MARCH;
           end
@@ -162,13 +162,13 @@
           end else begin
             second_op <= 1'b0;
             if (!last_address) begin
-              address <= going_down ? address - 8'd1 : address + 8'd1;
+              address <= going_down ? address - 9'd1 : address + 9'd1;
             end else if (element == 3'd5) begin
               wait_count <= COUNT_BITS'(DRAIN_CYCLES);
               state      <= DRAIN;
             end else begin
               element <= element + 3'd1;
-              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
+              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
             end
           end
         end
diff -ruN a/rtl/bsu_sram_256x32.sv b/rtl/bsu_sram_256x32.sv
--- a/rtl/bsu_sram_256x32.sv	2026-12-24 07:25:58.242165150 +0000
+++ b/rtl/bsu_sram_256x32.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,127 +0,0 @@
-module bsu_sram_256x32 (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        test_mode,
-
-  input  logic        men,
-  input  logic        wen,
-  input  logic        ren,
-  input  logic        lane_read,
-  input  logic [7:0]  addr,
-  input  logic [31:0] din,
-  input  logic [31:0] bm,
-  output logic [31:0] lane_rdata,
-  output logic [31:0] rdata,
-
-  input  logic        bist_en,
-  input  logic        bist_men,
-  input  logic        bist_wen,
-  input  logic        bist_ren,
-  input  logic [7:0]  bist_addr,
-  input  logic        bist_wdata,
-  input  logic        bist_check,
-  input  logic        bist_expect,
-  input  logic        bist_clear,
-  output logic        fail
-);
-
-  logic [31:0] dout;
-  logic        lane_load;
-  logic        data_load;
-  logic        lane_clk;
-  logic        data_clk;
-  logic [1:0]  check_delay;
-  logic [1:0]  expect_delay;
-  logic        bist_en_last;
-  logic        access_last;
-
-  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
-    .A_ADDR      (addr),
-    .A_DIN       (din),
-    .A_DLY       (1'b1),
-    .A_DOUT      (dout),
-    .A_BM        (bm),
-    .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
-    .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  ({32{bist_wdata}}),
-    .A_BIST_BM   ({32{1'b1}})
-  );
-
-  // capture select
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      lane_load <= 1'b0;
-      data_load <= 1'b0;
-    end else begin
-      lane_load <= !bist_en && men && ren && lane_read;
-      data_load <= (!bist_en && men && ren && !lane_read) || (bist_en && bist_men && bist_ren);
-    end
-  end
-
-  // capture registers at the macro pins
-  // The macro output goes straight into the flops, so each register loads through its own clock gate.
-  bsu_clock_gate u_lane_gate (
-    .clk         (clk),
-    .enable      (lane_load),
-    .test_enable (test_mode),
-    .gated_clk   (lane_clk)
-  );
-
-  bsu_clock_gate u_data_gate (
-    .clk         (clk),
-    .enable      (data_load),
-    .test_enable (test_mode),
-    .gated_clk   (data_clk)
-  );
-
-  always_ff @(posedge lane_clk) begin
-    lane_rdata <= dout;
-  end
-
-  always_ff @(posedge data_clk) begin
-    rdata <= dout;
-  end
-
-  // memory test compare
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      check_delay <= 2'b00;
-      expect_delay <= 2'b00;
-      fail <= 1'b0;
-    end else begin
-      check_delay <= {check_delay[0], bist_check};
-      expect_delay <= {expect_delay[0], bist_expect};
-      if (bist_clear) begin
-        fail <= 1'b0;
-      end else if (check_delay[1] && rdata != {32{expect_delay[1]}}) begin
-        fail <= 1'b1;
-      end
-    end
-  end
-
-  // idle cycle on each side of a BIST enable change
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      bist_en_last <= 1'b0;
-      access_last <= 1'b0;
-    end else begin
-      bist_en_last <= bist_en;
-      access_last <= men || bist_men;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst_n && bist_en != bist_en_last) begin
-      assert (!men && !bist_men && !access_last);
-    end
-  end
-
-endmodule
diff -ruN a/rtl/bsu_sram_256x64.sv b/rtl/bsu_sram_256x64.sv
--- a/rtl/bsu_sram_256x64.sv	2026-12-24 07:25:58.242213791 +0000
+++ b/rtl/bsu_sram_256x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,127 +0,0 @@
-module bsu_sram_256x64 (
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        test_mode,
-
-  input  logic        men,
-  input  logic        wen,
-  input  logic        ren,
-  input  logic        lane_read,
-  input  logic [7:0]  addr,
-  input  logic [63:0] din,
-  input  logic [63:0] bm,
-  output logic [63:0] lane_rdata,
-  output logic [63:0] rdata,
-
-  input  logic        bist_en,
-  input  logic        bist_men,
-  input  logic        bist_wen,
-  input  logic        bist_ren,
-  input  logic [7:0]  bist_addr,
-  input  logic        bist_wdata,
-  input  logic        bist_check,
-  input  logic        bist_expect,
-  input  logic        bist_clear,
-  output logic        fail
-);
-
-  logic [63:0] dout;
-  logic        lane_load;
-  logic        data_load;
-  logic        lane_clk;
-  logic        data_clk;
-  logic [1:0]  check_delay;
-  logic [1:0]  expect_delay;
-  logic        bist_en_last;
-  logic        access_last;
-
-  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (men),
-    .A_WEN       (wen),
-    .A_REN       (ren),
-    .A_ADDR      (addr),
-    .A_DIN       (din),
-    .A_DLY       (1'b1),
-    .A_DOUT      (dout),
-    .A_BM        (bm),
-    .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men),
-    .A_BIST_WEN  (bist_wen),
-    .A_BIST_REN  (bist_ren),
-    .A_BIST_ADDR (bist_addr),
-    .A_BIST_DIN  ({64{bist_wdata}}),
-    .A_BIST_BM   ({64{1'b1}})
-  );
-
-  // capture select
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      lane_load <= 1'b0;
-      data_load <= 1'b0;
-    end else begin
-      lane_load <= !bist_en && men && ren && lane_read;
-      data_load <= (!bist_en && men && ren && !lane_read) || (bist_en && bist_men && bist_ren);
-    end
-  end
-
-  // capture registers at the macro pins
-  // The macro output goes straight into the flops, so each register loads through its own clock gate.
-  bsu_clock_gate u_lane_gate (
-    .clk         (clk),
-    .enable      (lane_load),
-    .test_enable (test_mode),
-    .gated_clk   (lane_clk)
-  );
-
-  bsu_clock_gate u_data_gate (
-    .clk         (clk),
-    .enable      (data_load),
-    .test_enable (test_mode),
-    .gated_clk   (data_clk)
-  );
-
-  always_ff @(posedge lane_clk) begin
-    lane_rdata <= dout;
-  end
-
-  always_ff @(posedge data_clk) begin
-    rdata <= dout;
-  end
-
-  // memory test compare
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      check_delay <= 2'b00;
-      expect_delay <= 2'b00;
-      fail <= 1'b0;
-    end else begin
-      check_delay <= {check_delay[0], bist_check};
-      expect_delay <= {expect_delay[0], bist_expect};
-      if (bist_clear) begin
-        fail <= 1'b0;
-      end else if (check_delay[1] && rdata != {64{expect_delay[1]}}) begin
-        fail <= 1'b1;
-      end
-    end
-  end
-
-  // idle cycle on each side of a BIST enable change
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      bist_en_last <= 1'b0;
-      access_last <= 1'b0;
-    end else begin
-      bist_en_last <= bist_en;
-      access_last <= men || bist_men;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst_n && bist_en != bist_en_last) begin
-      assert (!men && !bist_men && !access_last);
-    end
-  end
-
-endmodule
diff -ruN a/rtl/bsu_sram_512x32.sv b/rtl/bsu_sram_512x32.sv
--- a/rtl/bsu_sram_512x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bsu_sram_512x32.sv	2026-12-24 07:28:31.389254257 +0000
@@ -0,0 +1,127 @@
+module bsu_sram_512x32 (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+
+  input  logic        men,
+  input  logic        wen,
+  input  logic        ren,
+  input  logic        lane_read,
+  input  logic [8:0]  addr,
+  input  logic [31:0] din,
+  input  logic [31:0] bm,
+  output logic [31:0] lane_rdata,
+  output logic [31:0] rdata,
+
+  input  logic        bist_en,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_addr,
+  input  logic        bist_wdata,
+  input  logic        bist_check,
+  input  logic        bist_expect,
+  input  logic        bist_clear,
+  output logic        fail
+);
+
+  logic [31:0] dout;
+  logic        lane_load;
+  logic        data_load;
+  logic        lane_clk;
+  logic        data_clk;
+  logic [1:0]  check_delay;
+  logic [1:0]  expect_delay;
+  logic        bist_en_last;
+  logic        access_last;
+
+  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (men),
+    .A_WEN       (wen),
+    .A_REN       (ren),
+    .A_ADDR      (addr),
+    .A_DIN       (din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (dout),
+    .A_BM        (bm),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  ({32{bist_wdata}}),
+    .A_BIST_BM   ({32{1'b1}})
+  );
+
+  // capture select
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_load <= 1'b0;
+      data_load <= 1'b0;
+    end else begin
+      lane_load <= !bist_en && men && ren && lane_read;
+      data_load <= (!bist_en && men && ren && !lane_read) || (bist_en && bist_men && bist_ren);
+    end
+  end
+
+  // capture registers at the macro pins
+  // The macro output goes straight into the flops, so each register loads through its own clock gate.
+  bsu_clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      (lane_load),
+    .test_enable (test_mode),
+    .gated_clk   (lane_clk)
+  );
+
+  bsu_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (data_load),
+    .test_enable (test_mode),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge lane_clk) begin
+    lane_rdata <= dout;
+  end
+
+  always_ff @(posedge data_clk) begin
+    rdata <= dout;
+  end
+
+  // memory test compare
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_delay <= 2'b00;
+      expect_delay <= 2'b00;
+      fail <= 1'b0;
+    end else begin
+      check_delay <= {check_delay[0], bist_check};
+      expect_delay <= {expect_delay[0], bist_expect};
+      if (bist_clear) begin
+        fail <= 1'b0;
+      end else if (check_delay[1] && rdata != {32{expect_delay[1]}}) begin
+        fail <= 1'b1;
+      end
+    end
+  end
+
+  // idle cycle on each side of a BIST enable change
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_en_last <= 1'b0;
+      access_last <= 1'b0;
+    end else begin
+      bist_en_last <= bist_en;
+      access_last <= men || bist_men;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && bist_en != bist_en_last) begin
+      assert (!men && !bist_men && !access_last);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bsu_sram_512x64.sv b/rtl/bsu_sram_512x64.sv
--- a/rtl/bsu_sram_512x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bsu_sram_512x64.sv	2026-12-24 07:28:31.393254256 +0000
@@ -0,0 +1,127 @@
+module bsu_sram_512x64 (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+
+  input  logic        men,
+  input  logic        wen,
+  input  logic        ren,
+  input  logic        lane_read,
+  input  logic [8:0]  addr,
+  input  logic [63:0] din,
+  input  logic [63:0] bm,
+  output logic [63:0] lane_rdata,
+  output logic [63:0] rdata,
+
+  input  logic        bist_en,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_addr,
+  input  logic        bist_wdata,
+  input  logic        bist_check,
+  input  logic        bist_expect,
+  input  logic        bist_clear,
+  output logic        fail
+);
+
+  logic [63:0] dout;
+  logic        lane_load;
+  logic        data_load;
+  logic        lane_clk;
+  logic        data_clk;
+  logic [1:0]  check_delay;
+  logic [1:0]  expect_delay;
+  logic        bist_en_last;
+  logic        access_last;
+
+  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (men),
+    .A_WEN       (wen),
+    .A_REN       (ren),
+    .A_ADDR      (addr),
+    .A_DIN       (din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (dout),
+    .A_BM        (bm),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_men),
+    .A_BIST_WEN  (bist_wen),
+    .A_BIST_REN  (bist_ren),
+    .A_BIST_ADDR (bist_addr),
+    .A_BIST_DIN  ({64{bist_wdata}}),
+    .A_BIST_BM   ({64{1'b1}})
+  );
+
+  // capture select
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_load <= 1'b0;
+      data_load <= 1'b0;
+    end else begin
+      lane_load <= !bist_en && men && ren && lane_read;
+      data_load <= (!bist_en && men && ren && !lane_read) || (bist_en && bist_men && bist_ren);
+    end
+  end
+
+  // capture registers at the macro pins
+  // The macro output goes straight into the flops, so each register loads through its own clock gate.
+  bsu_clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      (lane_load),
+    .test_enable (test_mode),
+    .gated_clk   (lane_clk)
+  );
+
+  bsu_clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (data_load),
+    .test_enable (test_mode),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge lane_clk) begin
+    lane_rdata <= dout;
+  end
+
+  always_ff @(posedge data_clk) begin
+    rdata <= dout;
+  end
+
+  // memory test compare
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_delay <= 2'b00;
+      expect_delay <= 2'b00;
+      fail <= 1'b0;
+    end else begin
+      check_delay <= {check_delay[0], bist_check};
+      expect_delay <= {expect_delay[0], bist_expect};
+      if (bist_clear) begin
+        fail <= 1'b0;
+      end else if (check_delay[1] && rdata != {64{expect_delay[1]}}) begin
+        fail <= 1'b1;
+      end
+    end
+  end
+
+  // idle cycle on each side of a BIST enable change
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_en_last <= 1'b0;
+      access_last <= 1'b0;
+    end else begin
+      bist_en_last <= bist_en;
+      access_last <= men || bist_men;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n && bist_en != bist_en_last) begin
+      assert (!men && !bist_men && !access_last);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bsu_sweep.sv b/rtl/bsu_sweep.sv
--- a/rtl/bsu_sweep.sv	2026-12-24 07:25:58.242264135 +0000
+++ b/rtl/bsu_sweep.sv	2026-12-24 07:32:44.536157309 +0000
@@ -1,6 +1,4 @@
-module bsu_sweep #(
-  parameter int LANES = 4
-) (
+module bsu_sweep (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        stall,
@@ -33,33 +31,30 @@
   output logic        sweep_idle
 );
 
-  localparam int BANKS = 4 / LANES;
-  localparam int TOKENS = 512 * BANKS;
+  localparam int TOKENS = 1024;
 
   // frame state
   logic        active;
   logic        frame_meas;
   logic        parity;
-  logic [9:0]  count;
+  logic [10:0] count;
   logic        last_in_flight;
   logic        pending_meas;
   logic        pending_other;
   logic [11:0] timer_count;
 
   // token position
+  // A lane read fetches one bank of an element. Slot n of a frame carries weight token n - 1, and
+  // every even slot also reads bank n[1] of element n[9:2], the bank opposite to the token's beam.
+  // The last token thus reads bank 0 of element 0, and a frame that starts right after it takes
+  // that as its first read. Any other start opens with slot 0, which only reads.
   logic [7:0]  element;
   logic        beam;
   logic        bank;
 
-  if (BANKS > 1) begin : gen_two_banks
-    assign element = count[9:2];
-    assign beam = count[1];
-    assign bank = count[0];
-  end else begin : gen_one_bank
-    assign element = count[8:1];
-    assign beam = count[0];
-    assign bank = 1'b0;
-  end
+  assign element = count[9:2];
+  assign beam = count[1] == count[0];
+  assign bank = !count[0];
 
   // lane front end shadow
   logic [3:0]  shadow_valid;
@@ -84,6 +79,7 @@
   logic split_abort;
   logic test_abort;
   logic final_token;
+  logic follow_on;
 
   assign advance = !stall;
   assign enabled = frame_en && !mbist_req;
@@ -96,17 +92,21 @@
 
   assign parity_free = !(token_valid && token_parity != parity)
                     && !(|(shadow_valid & (shadow_parity ^ {4{parity}})));
-  assign at_boundary = BANKS == 1 || !bank;
+  // Every frame that starts sends at least its first word, because no abort is taken in the
+  // opening read slot.
+  assign at_boundary = !bank && token_valid;
 
   // A measurement aborts a frame that it did not start itself, and only on a word boundary.
   // Two lane reads must be two advances apart, so an abort right after a read token leaves one
   // empty slot and the new frame starts at the next advance.
-  assign read_issued = token_valid && token_read;
+  assign read_issued = token_read;
   assign abortable = active && request_meas && !frame_meas && at_boundary;
-  assign start = advance && enabled && request_any && parity_free && !read_issued && (!active || abortable);
+  assign follow_on = token_valid && token_last;
+  assign start = advance && enabled && request_any && parity_free && (!read_issued || follow_on)
+              && (!active || abortable);
   assign split_abort = advance && enabled && abortable && read_issued;
   assign test_abort = advance && active && mbist_req && at_boundary;
-  assign final_token = count == 10'(TOKENS - 1);
+  assign final_token = count == 11'(TOKENS);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -135,31 +135,33 @@
         frame_meas <= request_meas;
         parity <= !parity;
         vector_parity <= !parity;
-        count <= 10'd1;
-        token_valid <= 1'b1;
-        token_read <= 1'b1;
-        token_beam <= 1'b0;
-        token_bank <= 1'b0;
-        token_first <= 1'b1;
+        count <= follow_on ? 11'd2 : 11'd1;
+        token_valid <= follow_on;
+        token_read <= !follow_on;
+        token_beam <= !follow_on;
+        token_bank <= !follow_on;
+        token_first <= follow_on;
         token_last <= 1'b0;
         token_parity <= !parity;
         token_element <= '0;
       end else if (split_abort || test_abort) begin
         active <= 1'b0;
         token_valid <= 1'b0;
+        token_read <= 1'b0;
       end else if (advance && active) begin
         active <= !final_token;
-        count <= count + 10'd1;
+        count <= count + 11'd1;
         token_valid <= 1'b1;
-        token_read <= !beam && !bank;
+        token_read <= bank;
         token_beam <= beam;
         token_bank <= bank;
-        token_first <= 1'b0;
+        token_first <= count == 11'd1;
         token_last <= final_token;
         token_parity <= parity;
         token_element <= element;
       end else if (advance) begin
         token_valid <= 1'b0;
+        token_read <= 1'b0;
       end
 
       if (advance && active && !start && !split_abort && !test_abort && final_token) begin
@@ -212,7 +214,7 @@
       shadow_read <= 1'b0;
       read_done <= 1'b0;
     end else begin
-      read_done <= advance && shadow_valid[0] && shadow_read;
+      read_done <= advance && shadow_read;
       if (advance) begin
         shadow_valid <= {shadow_valid[2:0], token_valid};
         shadow_parity <= {shadow_parity[2:0], token_parity};
@@ -223,6 +225,6 @@
 
   assign frame_busy = active || last_in_flight;
   assign frame_done = last_sent;
-  assign sweep_idle = !active && !(token_valid && token_read) && !(shadow_valid[0] && shadow_read) && !read_done;
+  assign sweep_idle = !active && !token_read && !shadow_read && !read_done;
 
 endmodule
diff -ruN a/rtl/bsu_table_port.sv b/rtl/bsu_table_port.sv
--- a/rtl/bsu_table_port.sv	2026-12-24 07:25:58.242463198 +0000
+++ b/rtl/bsu_table_port.sv	2026-12-24 07:28:45.162602491 +0000
@@ -1,5 +1,5 @@
 module bsu_table_port #(
-  parameter int LANES = 4
+  parameter int LANES = 2
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -32,8 +32,6 @@
   input  logic [32*LANES-1:0] table_rdata
 );
 
-  localparam int LANE_BITS = LANES > 2 ? 2 : 1;
-
   typedef enum logic [1:0] {
     IDLE,
     DECODE,
@@ -52,7 +50,7 @@
   logic        is_trim;
   logic [1:0]  group;
   logic [7:0]  element;
-  logic [LANE_BITS-1:0] target_lane;
+  logic        target_lane;
 
   assign is_register = request_addr[15:8] == 8'h01;
   assign is_position = request_addr[15:12] == 4'h4;
@@ -111,16 +109,10 @@
             rsp_data <= {1'b0, request_write ? 32'h0 : reg_rdata};
             state <= RESPOND;
           end else if ((is_position || is_trim) && !mbist_req) begin
-            // host groups of 256 elements map onto lanes, and onto banks when a lane has two
-            if (LANES == 4) begin
-              target_lane <= LANE_BITS'(group);
-              table_bank <= 1'b0;
-              table_start <= LANES'(1) << group;
-            end else begin
-              target_lane <= LANE_BITS'(group[1]);
-              table_bank <= group[0];
-              table_start <= LANES'(1) << group[1];
-            end
+            // two host groups of 256 elements to each lane
+            target_lane <= group[1];
+            table_bank <= group[0];
+            table_start <= LANES'(1) << group[1];
             table_trim <= is_trim;
             table_half <= request_addr[2];
             table_write <= request_write;
