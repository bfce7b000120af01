diff -ruN a/rtl/murter_rft.sv b/rtl/murter_rft.sv
--- a/rtl/murter_rft.sv
+++ b/rtl/murter_rft.sv
@@ -289,6 +289,7 @@
   logic       cfg_ack;
   logic [3:0] cfg_step;
   logic [3:0] cfg_passes;
+  logic [3:0] cfg_next_step;
 
   rft_ring u_ring (
       .clk          (ring_clock),
@@ -308,7 +309,8 @@
       .cfg_req      (cfg_req),
       .cfg_ack      (cfg_ack_ring),
       .cfg_step     (cfg_step),
-      .cfg_passes   (cfg_passes)
+      .cfg_passes   (cfg_passes),
+      .cfg_next_step(cfg_next_step)
   );
 
   rft_sync u_sync_cfg_ack (
@@ -504,6 +506,7 @@
       .cfg_ack        (cfg_ack),
       .cfg_step       (cfg_step),
       .cfg_passes     (cfg_passes),
+      .cfg_next_step  (cfg_next_step),
       .eng_read       (eng_read),
       .eng_read_addr  (eng_read_addr),
       .err_rdata0     (err_rdata0),
diff -ruN a/rtl/rft_engine.sv b/rtl/rft_engine.sv
--- a/rtl/rft_engine.sv
+++ b/rtl/rft_engine.sv
@@ -33,6 +33,7 @@
     input  logic        cfg_ack,
     input  logic [3:0]  cfg_step,
     input  logic [3:0]  cfg_passes,
+    input  logic [3:0]  cfg_next_step,
 
     output logic        eng_read,
     output logic [8:0]  eng_read_addr,
@@ -196,6 +197,7 @@
     logic       stale_config;
     logic       config_valid;
     logic [3:0] step_shift;
+    logic [3:0] next_step;
     logic [3:0] pass_total;
     logic       running;
 
@@ -206,6 +208,7 @@
             stale_config <= 1'b0;
             config_valid <= 1'b0;
             step_shift   <= 4'd0;
+            next_step    <= 4'd0;
             pass_total   <= 4'd0;
         end else if (clear) begin
             cfg_req      <= 1'b0;
@@ -215,6 +218,7 @@
         end else begin
             if (cfg_req && cfg_ack) begin
                 step_shift   <= cfg_step;
+                next_step    <= cfg_next_step;
                 pass_total   <= cfg_passes;
                 cfg_req      <= 1'b0;
                 need_config  <= stale_config | (window_start & ~running);
@@ -510,6 +514,9 @@
     logic [16:0] rounded_quotient [2];
     logic        rounded_bit [2];
     logic [31:0] update_word;
+    logic        port_update_next;
+    logic        update_next_wait;
+    logic [3:0]  update_shift;
 
     assign pair_base = 9'(pair) * 9'd56;
 
@@ -594,12 +601,22 @@
     assign load_even = 17'($signed(current_word[15:0])) - 17'($signed(tap_word[15:0]));
     assign load_odd  = 17'($signed(current_word[31:16])) - 17'($signed(tap_word[31:16]));
 
+    // Step of the word under update
+    // Words 32 to 55 of a pair hold the NEXT taps, which take next_step unless it is 0.
+    always_ff @(posedge clk) begin
+        port_update_next <= next_update & update_count[6];
+        update_next_wait <= port_update_next;
+        if (update_wait[0]) begin
+            update_shift <= (update_next_wait && next_step != 4'd0) ? next_step : step_shift;
+        end
+    end
+
     // Tap update, w + round_s(g) saturated
     always_ff @(posedge clk) begin
         if (update_wait[1]) begin
             for (int index = 0; index < 2; index++) begin
-                rounded_quotient[index] <= clamp_quotient($signed(tap_gradient[index]) >>> step_shift);
-                rounded_bit[index]      <= half_bit(tap_gradient[index], step_shift);
+                rounded_quotient[index] <= clamp_quotient($signed(tap_gradient[index]) >>> update_shift);
+                rounded_bit[index]      <= half_bit(tap_gradient[index], update_shift);
             end
         end
         if (update_wait[2]) begin
diff -ruN a/rtl/rft_ring.sv b/rtl/rft_ring.sv
--- a/rtl/rft_ring.sv
+++ b/rtl/rft_ring.sv
@@ -31,7 +31,8 @@
     input  logic        cfg_req,
     output logic        cfg_ack,
     output logic [3:0]  cfg_step,
-    output logic [3:0]  cfg_passes
+    output logic [3:0]  cfg_passes,
+    output logic [3:0]  cfg_next_step
 );
 
   localparam logic [1:0] CAPTURE = 2'b01;
@@ -71,6 +72,7 @@
   // Readable fields
   logic [3:0]  step_shift;
   logic [3:0]  pass_count;
+  logic [3:0]  next_step_shift;
   logic [32:0] tag_copy;
   logic        toggle_seen;
   logic        running;
@@ -127,10 +129,11 @@
       shift_register <= '0;
       step_shift     <= 4'd8;
       pass_count     <= 4'd8;
+      next_step_shift <= 4'd0;
     end else if (ring_live) begin
       case (ring_in_ctrl)
         CAPTURE: begin
-          shift_register <= {6'd0, busy_sync, tag_copy, counts_sync, pass_count, step_shift};
+          shift_register <= {next_step_shift, 2'd0, busy_sync, tag_copy, counts_sync, pass_count, step_shift};
         end
         SHIFT: begin
           shift_register <= {ring_in_data, shift_register[71:1]};
@@ -138,6 +141,7 @@
         UPDATE: begin
           step_shift <= shift_register[3:0];
           pass_count <= shift_register[7:4];
+          next_step_shift <= shift_register[71:68];
         end
         default: begin
         end
@@ -160,7 +164,7 @@
 
   always_ff @(posedge clk) begin
     if (request_sync && !cfg_ack && running) begin
-      {cfg_passes, cfg_step} <= {pass_count, step_shift};
+      {cfg_next_step, cfg_passes, cfg_step} <= {next_step_shift, pass_count, step_shift};
     end
   end
 
diff -ruN a/model/rft_model.py b/model/rft_model.py
--- a/model/rft_model.py
+++ b/model/rft_model.py
@@ -106,13 +106,21 @@
         self.tap_clips = 0
 
 
-def run_burst(c, e, x_codes, passes, step, stats=None):
+def tap_steps(step, next_step):
+    """s of each tap: the echo taps take step, the NEXT taps next_step unless it is 0."""
+    steps = np.full(TAPS, step, dtype=np.int64)
+    steps[ECHO_TAPS:] = next_step if next_step != 0 else step
+    return steps
+
+
+def run_burst(c, e, x_codes, passes, step, stats=None, next_step=0):
     """Current taps w (4, 112) after `passes` passes from burst-time taps c."""
     c = np.asarray(c, dtype=np.int64).reshape(PAIRS, TAPS)
     e = np.asarray(e, dtype=np.int64)
     x = engine_symbol(x_codes)
     w = c.copy()
     histories = [history(x, p) for p in range(PAIRS)]
+    steps = tap_steps(step, next_step)
 
     for _ in range(passes):
         for p in range(PAIRS):
@@ -123,7 +131,7 @@
             r = saturate(r_exact, RESIDUAL_BITS)
             g = h.T @ r
             assert np.all(np.abs(g) < (1 << 23)), "g(t) left 24 bits"
-            updated = w[p] + round_shift(g, step)
+            updated = w[p] + np.array([round_shift(int(g[t]), int(steps[t])) for t in range(TAPS)])
             w[p] = saturate(updated, TAP_BITS)
             if stats is not None:
                 stats.residual_clips += int(np.count_nonzero(r != r_exact))
