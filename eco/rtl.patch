--- a/rtl/rft_capture.sv
+++ b/rtl/rft_capture.sv
@@ -35,6 +35,7 @@
     output logic [7:0]  burst_count,
     output logic [31:0] tag_index,
     output logic        tag_lost,
+    output logic [1:0]  tag_cause,
     output logic        tag_toggle,
     output logic        tag_live,
 
@@ -188,12 +189,40 @@
   assign tag_new    = busy_start ? {1'b1, symbol_index} : {lost_now, start_index};
   assign tag_launch = tag_pending && (tag_quiet == '0);
 
+  // Loss cause
+  // A start beat taken as a window while busy is the window that the tag
+  // shows, so its code wins over the cause of the window that it cuts short.
+  localparam logic [1:0] CAUSE_COMPLETE  = 2'b00;
+  localparam logic [1:0] CAUSE_DSP_RESET = 2'b00;
+  localparam logic [1:0] CAUSE_GAP       = 2'b01;
+  localparam logic [1:0] CAUSE_EARLY     = 2'b10;
+  localparam logic [1:0] CAUSE_BUSY      = 2'b11;
+
+  logic [1:0] cause_new;
+  logic [1:0] cause_latest;
+
+  always_comb begin
+    if (busy_start) begin
+      cause_new = window_active ? CAUSE_EARLY : CAUSE_BUSY;
+    end else if (!lost_now) begin
+      cause_new = CAUSE_COMPLETE;
+    end else if (!dsp_running) begin
+      cause_new = CAUSE_DSP_RESET;
+    end else if (!valid_q) begin
+      cause_new = CAUSE_GAP;
+    end else begin
+      cause_new = CAUSE_EARLY;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (tag_event) begin
-      tag_latest <= tag_new;
+      tag_latest   <= tag_new;
+      cause_latest <= cause_new;
     end
     if (tag_launch) begin
       {tag_lost, tag_index} <= tag_latest;
+      tag_cause             <= cause_latest;
     end
   end
 
--- a/rtl/rft_ring.sv
+++ b/rtl/rft_ring.sv
@@ -25,6 +25,7 @@
     input  logic        busy,
     input  logic [31:0] tag_index,
     input  logic        tag_lost,
+    input  logic [1:0]  tag_cause,
     input  logic        tag_toggle,
     input  logic        tag_live,
 
@@ -73,7 +74,7 @@
   logic [3:0]  step_shift;
   logic [3:0]  pass_count;
   logic [3:0]  next_step_shift;
-  logic [32:0] tag_copy;
+  logic [34:0] tag_copy;
   logic        toggle_seen;
   logic        running;
   logic [71:0] shift_register;
@@ -95,7 +96,7 @@
         tag_copy    <= '0;
       end else if (toggle_sync != toggle_seen) begin
         toggle_seen <= toggle_sync;
-        tag_copy    <= {tag_lost, tag_index};
+        tag_copy    <= {tag_cause, tag_lost, tag_index};
       end
     end
   end
@@ -133,7 +134,7 @@
     end else if (ring_live) begin
       case (ring_in_ctrl)
         CAPTURE: begin
-          shift_register <= {next_step_shift, 2'd0, busy_sync, tag_copy, counts_sync, pass_count, step_shift};
+          shift_register <= {next_step_shift, tag_copy[34:33], busy_sync, tag_copy[32:0], counts_sync, pass_count, step_shift};
         end
         SHIFT: begin
           shift_register <= {ring_in_data, shift_register[71:1]};
--- a/rtl/murter_rft.sv
+++ b/rtl/murter_rft.sv
@@ -264,6 +264,7 @@
   logic [7:0]  burst_count;
   logic [31:0] tag_index;
   logic        tag_lost;
+  logic [1:0]  tag_cause;
   logic        tag_toggle;
   logic        tag_live;
 
@@ -288,6 +289,7 @@
       .burst_count (burst_count),
       .tag_index   (tag_index),
       .tag_lost    (tag_lost),
+      .tag_cause   (tag_cause),
       .tag_toggle  (tag_toggle),
       .tag_live    (tag_live),
       .active      (capture_active)
@@ -412,6 +414,7 @@
       .busy         (burst_busy),
       .tag_index    (tag_index),
       .tag_lost     (tag_lost),
+      .tag_cause    (tag_cause),
       .tag_toggle   (tag_toggle),
       .tag_live     (tag_live),
       .cfg_req      (cfg_req),
