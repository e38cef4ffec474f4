# ------------------------------------------------------------------------------
# completer_abort.patch
# B1 Completer Abort as remote access error, ERROR bit 3
# ------------------------------------------------------------------------------
--- a/rtl/aob_completion.sv
+++ b/rtl/aob_completion.sv
@@ -101,7 +101,8 @@
   // C1 tag lookup and class
   // ---------------------------------------------------------------------------
 
-  localparam logic ABORT_REPLAYS = 1'b1;
+  // A Completer Abort ends its request as a remote access error.
+  localparam logic ABORT_REPLAYS = 1'b0;
 
   logic                  inject;
   logic                  class_respond;
--- a/rtl/aob_regs_core.sv
+++ b/rtl/aob_regs_core.sv
@@ -167,8 +167,7 @@
     end
   end
 
-  // Bit 3 is reserved in A0 and reads as zero.
-  assign error_read = {26'd0, error_status[5:4], 1'b0, error_status[2:0]};
+  assign error_read = {26'd0, error_status};
 
   // ---------------------------------------------------------------- counters
   assign counter_step[0] = {1'b0, requests_event[0]} + {1'b0, requests_event[1]};
