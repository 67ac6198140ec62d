--- a/rtl/cls_apb_regs.sv
+++ b/rtl/cls_apb_regs.sv
@@ -40,7 +40,7 @@
 
   // ID is the block code above the revision byte
   localparam logic [23:0] BLOCK_CODE = 24'h434C_53;
-  localparam logic [7:0]  REVISION   = 8'h01;
+  localparam logic [7:0]  REVISION   = 8'h02;
 
   // Word addresses
   localparam logic [9:0] WORD_ID          = 10'h000;
@@ -144,8 +144,10 @@
   logic                    select_clk;
 
   logic                    bus_unused;
+  logic                    misaligned;
 
-  assign bus_unused      = &{apb_addr[1:0], apb_wdata[31:12]};
+  assign bus_unused      = &apb_wdata[31:12];
+  assign misaligned      = |apb_addr[1:0];
   assign word            = apb_addr[11:2];
   assign counter_word    = word - WORD_COUNTERS;
   assign threshold_index = word[3:0];
@@ -236,8 +238,10 @@
 
   // A counter read across a snapshot or a core reset is refused, because
   // the snapshot registers may be changing. A snapshot request during a
-  // core reset is refused with the rest of its write.
-  assign error = !mapped
+  // core reset is refused with the rest of its write. A byte offset is
+  // refused, so that it cannot alias the word register.
+  assign error = misaligned
+              || !mapped
               || (apb_write && !writable)
               || (!apb_write && counter && (snapshot_busy || core_in_reset))
               || (apb_write && is_ctrl && apb_wdata[1] && core_in_reset);
