# ------------------------------------------------------------------------------
# credit_reserve.patch
# B1 issue stall at two non-posted header credits
# ------------------------------------------------------------------------------
--- a/rtl/aob_issue.sv
+++ b/rtl/aob_issue.sv
@@ -69,7 +69,8 @@
   localparam int QUEUE_ROWS = 128;
   localparam int QUEUE_BITS = 7;
 
-  localparam logic signed [9:0] CREDIT_RESERVE = 10'sd0;
+  // Two credits are left to the DMA engine's reads.
+  localparam logic signed [9:0] CREDIT_RESERVE = 10'sd2;
 
   typedef struct packed {
     logic [ENTRY_BITS-1:0] entry;
