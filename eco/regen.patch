--- a/rtl/bsu_regs.sv
+++ b/rtl/bsu_regs.sv
@@ -50,7 +50,9 @@
   localparam logic [5:0] MP_HELD     = 6'h13;
   localparam logic [5:0] ABORT_COUNT = 6'h14;
 
-  localparam logic [11:0] REGEN_MAX = 12'd2666;
+  // Regeneration ceiling: 2,999 cycles, the longest whole count within the
+  // 20 us regeneration budget at 6.667 ns (release 1.3; 2,666 at 7.5 ns)
+  localparam logic [11:0] REGEN_MAX = 12'd2999;
 
   logic        write_regen;
   logic        write_scale_tx;
