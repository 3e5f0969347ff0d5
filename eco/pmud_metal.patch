diff --git a/rtl/pmud.sv b/rtl/pmud.sv
index 07aa329..bfc854f 100644
--- a/rtl/pmud.sv
+++ b/rtl/pmud.sv
@@ -415,7 +415,7 @@ module pmud
     .force_floor      (force_floor),
     .force_slot       (force_slot),
     .force_bank       (force_bank),
-    .force_bank_valid (force_bank_valid),
+    .start_bank_valid (force_bank_valid),
     .swap             (swap),
     .tw_valid         (tw_valid),
     .tw_ready         (tw_ready),
diff --git a/rtl/pmud_control.sv b/rtl/pmud_control.sv
index 28a0fe2..b31eaa0 100644
--- a/rtl/pmud_control.sv
+++ b/rtl/pmud_control.sv
@@ -5,6 +5,10 @@
 // prb_start one cycle later, so the values for the context (force_bank and the
 // rest) are the same registers one cycle older, and the swap is decided from
 // them: a start swaps when the bank it was given differs from the active one.
+// A start in the cycle right after a swap was given values selected before
+// that swap. If they name the bank just swapped out, it does not swap back:
+// its PRB is taken as damaged, with no bank for the context and frame_error
+// set (release 1.3).
 module pmud_control
   import pmud_pkg::*;
 (
@@ -28,7 +32,7 @@ module pmud_control
   output logic [29:0]         force_floor,
   output logic [4:0]          force_slot,
   output logic                force_bank,
-  output logic                force_bank_valid,
+  output logic                start_bank_valid,
   output logic                swap,
 
   output logic                tw_valid,
@@ -94,7 +98,21 @@ module pmud_control
   logic       commit_end;
 
   // the start that the framer took one cycle ago was given force_bank
-  assign swap = prb_start & (force_bank != active_bank);
+  logic bank_differs;
+  logic swap_before;
+  logic stale_start;
+
+  assign bank_differs = force_bank != active_bank;
+  assign swap = prb_start & bank_differs & ~swap_before;
+  assign stale_start = prb_start & bank_differs & swap_before;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      swap_before <= 1'b0;
+    end else begin
+      swap_before <= swap;
+    end
+  end
 
   assign commit_end = swap | take_withdraw | hrst_seen;
 
@@ -237,6 +255,10 @@ module pmud_control
 
   // the same values one cycle older, for the start that the framer raises now
   logic late_at_start;
+  logic force_bank_valid;
+
+  // a stale start gets no bank, so the context walks no table for it
+  assign start_bank_valid = force_bank_valid & ~stale_start;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -273,7 +295,7 @@ module pmud_control
       overflow_seen <= 1'b0;
       commit_late <= 1'b0;
     end else begin
-      if (frame_error) begin
+      if (frame_error | stale_start) begin
         frame_error_seen <= 1'b1;
       end else if (take_clear & cmd_payload[0]) begin
         frame_error_seen <= 1'b0;
