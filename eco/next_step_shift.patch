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
@@ -458,6 +460,7 @@
       .tapin_addr     (command_word[24:16]),
       .tapin_value    (command_word[15:0]),
       .taps_complete  (taps_complete),
+      .taps_taken     (engine_done),
       .eng_tap_enable (eng_tap_enable),
       .eng_tap_write  (eng_tap_write),
       .eng_tap_addr   (eng_tap_addr),
@@ -504,6 +507,7 @@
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
 
diff -ruN a/rtl/rft_tap_store.sv b/rtl/rft_tap_store.sv
--- a/rtl/rft_tap_store.sv
+++ b/rtl/rft_tap_store.sv
@@ -18,6 +18,7 @@
     input  logic [8:0]  tapin_addr,
     input  logic [15:0] tapin_value,
     output logic        taps_complete,
+    input  logic        taps_taken,
 
     input  logic        eng_tap_enable,
     input  logic        eng_tap_write,
@@ -74,7 +75,9 @@
                 tap_count <= next_count;
             end
 
-            if (tapin_valid && tapin_addr == 9'd0) begin
+            // The engine's done ends the burst's use of the taps, so a slow first read
+            // of the next burst can't find them complete.
+            if ((tapin_valid && tapin_addr == 9'd0) || taps_taken) begin
                 taps_complete <= 1'b0;
             end else if (copy_burst && tap_count == 9'(TAPS_TOTAL)) begin
                 taps_complete <= 1'b1;
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 """Write the testbench vectors of murter_rft into tests/cases/."""
 
 import argparse
+import itertools
 import os
 import sys
 
@@ -11,12 +12,13 @@
 import rft_model as m  # noqa: E402
 
 HEADER = "// Generated by model/gen_cases.py, do not edit\n"
+HEADER_1_1 = "// Generated by model/gen_cases.py of release 1.1, do not edit\n"
 
 
-def write_hex(path, values, digits):
+def write_hex(path, values, digits, header=HEADER):
     mask = (1 << (4 * digits)) - 1
     with open(path, "w") as f:
-        f.write(HEADER)
+        f.write(header)
         for v in values:
             f.write(f"{int(v) & mask:0{digits}x}\n")
 
@@ -25,8 +27,29 @@
     write_hex(path, m.pack_window(e, x), 22)
 
 
-def write_taps(path, taps):
-    write_hex(path, np.asarray(taps).reshape(-1), 4)
+def write_taps(path, taps, header=HEADER):
+    write_hex(path, np.asarray(taps).reshape(-1), 4, header)
+
+
+def neighbours_differ(a, b, taps):
+    """For each two neighbouring taps 2k and 2k+1 in `taps`, whether a and b differ in either."""
+    return (a[:, taps] != b[:, taps]).reshape(m.PAIRS, -1, 2).any(axis=2)
+
+
+def next_step_burst(c, e, x, passes, step, next_step, name):
+    stats = m.Stats()
+    w = m.run_burst(c, e, x, passes, step, stats, next_step=next_step)
+    assert stats.residual_clips == 0 and stats.tap_clips == 0, name
+
+    # The step must show on every two neighbouring taps, so that a step
+    # given to the wrong taps shows in the vectors
+    echo_taps = slice(0, m.ECHO_TAPS)
+    next_taps = slice(m.ECHO_TAPS, m.TAPS)
+    assert neighbours_differ(w, m.run_burst(c, e, x, passes, step), next_taps).all(), name
+    assert neighbours_differ(w, m.run_burst(c, e, x, passes, next_step), echo_taps).all(), name
+    if passes == 1:
+        assert np.array_equal(w[:, echo_taps], m.run_burst(c, e, x, 1, step)[:, echo_taps]), name
+    return w
 
 
 def channel_errors(h_minus_c, x, noise):
@@ -86,6 +109,25 @@
         assert np.mean(np.abs(w - c)) > 20, name
         write_taps(os.path.join(out, name), w)
 
+    # Release 1.1, NEXT taps with a step of their own
+    for passes, step, next_step, name in ((1, 8, 5, "next_step_1pass.hex"),
+                                          (8, 8, 5, "next_step_8pass.hex"),
+                                          (2, 7, 10, "next_step_2pass_step7_next10.hex")):
+        w = next_step_burst(c, e, x, passes, step, next_step, name)
+        write_taps(os.path.join(out, name), w, HEADER_1_1)
+
+    # An update at the burst start switches between these two configurations
+    # (step_shift, pass_count, next_step_shift). A burst that mixed their
+    # fields must match neither.
+    first = (7, 2, 10)
+    second = (8, 1, 5)
+    pure = [m.run_burst(c, e, x, p, s, next_step=n) for s, p, n in (first, second)]
+    for config in itertools.product(*zip(first, second)):
+        if config not in (first, second):
+            s, p, n = config
+            w = m.run_burst(c, e, x, p, s, next_step=n)
+            assert all(np.count_nonzero(w != result) > 100 for result in pure), config
+
     # Invalid codes, extreme errors and taps, step 0
     x, c, e = stress(np.random.default_rng(77))
     stats = m.Stats()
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
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,7 +15,8 @@
 
 # Runs, one word each, commas between plusargs
 BENCH_RUNS := test=workload test=stress,seed=3 test=handshake,seed=5 test=handshake,seed=6 test=reset_sym \
-    test=reset_dsp test=reset_ring test=collisions test=ring,seed=2
+    test=reset_dsp test=reset_ring test=collisions test=ring,seed=2 test=next_step test=next_step_ring \
+    test=next_step_reset
 
 # The kit model prints every access unless VERBOSE is 0, so the bench runs a quiet copy
 BENCH_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
diff -ruN a/tb/murter_rft_tb.sv b/tb/murter_rft_tb.sv
--- a/tb/murter_rft_tb.sv
+++ b/tb/murter_rft_tb.sv
@@ -1,4 +1,5 @@
-// murter_rft bench runs: workload, stress, handshake, reset_sym, reset_dsp, reset_ring, collisions, ring
+// murter_rft bench runs: workload, stress, handshake, reset_sym, reset_dsp, reset_ring, collisions, ring,
+// next_step, next_step_ring, next_step_reset
 
 `timescale 1ns/1ps
 
@@ -13,7 +14,7 @@
   localparam real SCAN_PERIOD_NS = 40.0;
   localparam int TAG_CYCLES = 10;
   localparam int DSP_SYNC_EDGES = 3;
-  localparam real WATCHDOG_NS = 6.0e6;
+  localparam real WATCHDOG_NS = 1.0e7;
 
   // Vector sets
   localparam int WORKLOAD_TAPS = 0;
@@ -22,6 +23,9 @@
   localparam int WORKLOAD_1PASS_STEP7 = 3;
   localparam int STRESS_TAPS = 4;
   localparam int STRESS_2PASS = 5;
+  localparam int NEXT_STEP_1PASS = 6;
+  localparam int NEXT_STEP_8PASS = 7;
+  localparam int NEXT_STEP_2PASS_STEP7_NEXT10 = 8;
   localparam int WORKLOAD = 0;
   localparam int STRESS = 1;
 
@@ -121,6 +125,9 @@
   logic [15:0] workload_1pass_step7 [0:TRANSFERS-1];
   logic [15:0] stress_taps [0:TRANSFERS-1];
   logic [15:0] stress_2pass [0:TRANSFERS-1];
+  logic [15:0] next_step_1pass [0:TRANSFERS-1];
+  logic [15:0] next_step_8pass [0:TRANSFERS-1];
+  logic [15:0] next_step_2pass_step7_next10 [0:TRANSFERS-1];
   logic [87:0] window [0:BEATS-1];
 
   // What the ring should read back
@@ -131,6 +138,7 @@
   bit          tag_lost;
   logic [3:0]  step_shift;
   logic [3:0]  pass_count;
+  logic [3:0]  next_step_shift;
   int          index_slack;
   int          release_edges;
   int          latest_rise;
@@ -207,6 +215,30 @@
     end
   end
 
+  // Digests of the tap port and the ring outputs, to compare two builds or
+  // two runs. They are sampled on falling edges, where these outputs never move.
+  longint unsigned tap_digest;
+  longint unsigned ring_digest;
+  int              sym_edges;
+  int              ring_edges;
+
+  initial begin
+    tap_digest = 64'hcbf29ce484222325;
+    ring_digest = 64'hcbf29ce484222325;
+    sym_edges = 0;
+    ring_edges = 0;
+  end
+
+  always @(negedge clk_sym) begin
+    tap_digest = (tap_digest ^ 64'({tap_req, tap_we, tap_addr, tap_wdata})) * 64'h100000001b3;
+    sym_edges++;
+  end
+
+  always @(negedge ring_clock) begin
+    ring_digest = (ring_digest ^ 64'({ring_out_ctrl, ring_out_data})) * 64'h100000001b3;
+    ring_edges++;
+  end
+
   function automatic int starts_before(realtime limit);
     int count = 0;
     foreach (start_times[i])
@@ -236,7 +268,10 @@
       WORKLOAD_1PASS:       return workload_1pass[index];
       WORKLOAD_1PASS_STEP7: return workload_1pass_step7[index];
       STRESS_TAPS:          return stress_taps[index];
-      default:              return stress_2pass[index];
+      STRESS_2PASS:         return stress_2pass[index];
+      NEXT_STEP_1PASS:      return next_step_1pass[index];
+      NEXT_STEP_8PASS:      return next_step_8pass[index];
+      default:              return next_step_2pass_step7_next10[index];
     endcase
   endfunction
 
@@ -328,10 +363,11 @@
 
   // Ring access
 
-  task automatic configure(logic [3:0] step, logic [3:0] passes);
-    ring.configure(step, passes);
+  task automatic configure(logic [3:0] step, logic [3:0] passes, logic [3:0] next_step = 4'd0);
+    ring.configure(step, passes, next_step);
     step_shift = step;
     pass_count = passes;
+    next_step_shift = next_step;
   endtask
 
   task automatic check_field(string where, string name, longint got, longint want);
@@ -367,7 +403,8 @@
       check_field(where, "last_start_index", start_read, tag_start);
     check_field(where, "last_lost", status[64], tag_lost);
     check_field(where, "busy", status[65], busy);
-    check_field(where, "bits 71:66", status[71:66], 0);
+    check_field(where, "bits 67:66", status[67:66], 0);
+    check_field(where, "next_step_shift", status[71:68], next_step_shift);
   endtask
 
   // The tag may take 10 clk_ring cycles to reach the ring, so capture on the
@@ -507,6 +544,7 @@
     tag_lost = 0;
     step_shift = 4'd8;
     pass_count = 4'd8;
+    next_step_shift = 4'd0;
     index_slack = 0;
     release_edges = 0;
     latest_rise = 0;
@@ -525,25 +563,38 @@
     $readmemh("tests/cases/workload_1pass_step7.hex", workload_1pass_step7);
     $readmemh("tests/cases/stress_taps.hex", stress_taps);
     $readmemh("tests/cases/stress_2pass.hex", stress_2pass);
-    if (^workload_window[BEATS-1] === 1'bx || ^stress_2pass[TRANSFERS-1] === 1'bx)
+    $readmemh("tests/cases/next_step_1pass.hex", next_step_1pass);
+    $readmemh("tests/cases/next_step_8pass.hex", next_step_8pass);
+    $readmemh("tests/cases/next_step_2pass_step7_next10.hex", next_step_2pass_step7_next10);
+    if (^workload_window[BEATS-1] === 1'bx || ^stress_2pass[TRANSFERS-1] === 1'bx
+        || ^next_step_1pass[TRANSFERS-1] === 1'bx || ^next_step_8pass[TRANSFERS-1] === 1'bx
+        || ^next_step_2pass_step7_next10[TRANSFERS-1] === 1'bx)
       fail("vectors not read from tests/cases");
 
     power_on();
 
     case (test)
-      "workload":   run_workload();
-      "stress":     run_stress();
-      "handshake":  run_handshake();
-      "reset_sym":  run_data_resets(0);
-      "reset_dsp":  run_data_resets(1);
-      "reset_ring": run_ring_reset();
-      "collisions": run_collisions();
-      "ring":       run_ring();
-      default:      fail("unknown +test");
+      "workload":        run_workload(0);
+      "stress":          run_stress();
+      "handshake":       run_handshake();
+      "reset_sym":       run_data_resets(0);
+      "reset_dsp":       run_data_resets(1);
+      "reset_ring":      run_ring_reset();
+      "collisions":      run_collisions();
+      "ring":            run_ring();
+      "next_step": begin
+        run_workload(1);
+        run_next_step();
+      end
+      "next_step_ring":  run_next_step_ring();
+      "next_step_reset": run_next_step_reset();
+      default:           fail("unknown +test");
     endcase
 
     -> run_end;
     sym_cycles(20);
+    $display("PORTS tap port %h over %0d clk_sym edges, ring %h over %0d clk_ring edges",
+             tap_digest, sym_edges, ring_digest, ring_edges);
     errors += canc.errors + ring.errors;
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -784,6 +835,7 @@
 
     step_shift = 4'd8;
     pass_count = 4'd8;
+    next_step_shift = 4'd0;
     tag_start = 0;
     tag_lost = 0;
   endtask
@@ -868,6 +920,7 @@
     rst_ring_n = 1'b1;
     step_shift = 4'd8;
     pass_count = 4'd8;
+    next_step_shift = 4'd0;
     ring.idle(6);
     tag_start = 0;
     tag_lost = 0;
@@ -1085,6 +1138,18 @@
     if (canc.races == 0 || canc.held_acks == 0)
       fail("the acknowledge never raced a request or was never held");
     check_status(phase, 0);
+
+    // First tap read of a later burst answered only after its window has
+    // completed: the passes must wait for the last read, with and without passes
+    canc.slow_transfer = 0;
+    canc.slow_delay = 1500;
+    configure(4'd8, 4'd1);
+    run_burst("slow first read, one pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
+    check_status("slow first read, one pass", 0);
+    configure(4'd8, 4'd0);
+    run_burst("slow first read, no pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
+    canc.slow_transfer = -1;
+    check_status("slow first read, no pass", 0);
   endtask
 
   // Invalid codes and saturation
@@ -1131,6 +1196,7 @@
     ring.update();
     step_shift = 4'd5;
     pass_count = 4'd3;
+    next_step_shift = third[71:68];
     check_status("after one update", 0);
     configure(4'd7, 4'd0);
     check_status("after two updates", 0);
@@ -1222,6 +1288,7 @@
     rst_ring_n = 1'b1;
     step_shift = 4'd8;
     pass_count = 4'd8;
+    next_step_shift = 4'd0;
     ring.idle(8);
     check_read("first read on scan_clk", 0);
     configure(4'd3, 4'd12);
@@ -1236,7 +1303,10 @@
 
   // Workload and figures
 
-  task automatic run_workload();
+  // With write_back the update in the passes shifts in the captured status
+  // with new step and passes and 0 in bits 71:68, which must leave the taps,
+  // the figures and the port digests as they are without it
+  task automatic run_workload(bit write_back);
     realtime window_end;
     int      update_cycles;
     int      pass_cycles;
@@ -1253,7 +1323,13 @@
     tag_lost = 0;
     wait_reads_acked(TRANSFERS);
     check_status("8-pass burst", 1);
-    configure(4'd8, 4'd1);
+    if (write_back) begin
+      ring.load({4'd0, status[67:8], 4'd1, 4'd8});
+      step_shift = 4'd8;
+      pass_count = 4'd1;
+    end else begin
+      configure(4'd8, 4'd1);
+    end
     wait_burst_end("8-pass burst", 8);
     update_cycles = dsp_cycles(canc.first_write_time - sym_period_ns - window_end);
     if (update_cycles > 8 * PASS_BUDGET + WRITE_BUDGET)
@@ -1269,4 +1345,143 @@
     $display("FIGURE pass_cycles %0d", pass_cycles);
   endtask
 
+  // NEXT step
+
+  task automatic run_next_step();
+    int cycles;
+    check_status("before the NEXT step bursts", 0);
+
+    configure(4'd8, 4'd1, 4'd5);
+    check_status("next_step_shift 5", 0);
+    run_burst("1-pass burst, NEXT step 5", WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_1PASS, 1);
+    check_budget("1-pass burst, NEXT step 5", 1, cycles);
+    check_status("1-pass burst, NEXT step 5", 0);
+
+    configure(4'd8, 4'd8, 4'd5);
+    run_burst("8-pass burst, NEXT step 5", WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_8PASS, 8);
+    check_budget("8-pass burst, NEXT step 5", 8, cycles);
+    check_status("8-pass burst, NEXT step 5", 0);
+
+    // 0 written over 5 puts the NEXT taps back on step_shift
+    configure(4'd8, 4'd1, 4'd0);
+    check_status("next_step_shift 0 after 5", 0);
+    run_burst("1-pass burst, next_step_shift 0 after 5", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
+    check_status("1-pass burst, next_step_shift 0 after 5", 0);
+  endtask
+
+  task automatic run_next_step_ring();
+    logic [71:0] shifted;
+    logic [71:0] fill;
+    int          edges;
+    realtime     start_time;
+    realtime     update_time;
+    string       where;
+
+    check_status("after reset", 0);
+
+    // Read-back, with ones and random bits in the read-only bits
+    for (int turn = 0; turn < 4; turn++) begin
+      fill = turn % 2 == 0 ? '1 : {8'($urandom), $urandom, $urandom};
+      fill[3:0] = 4'(turn * 5 + 1);
+      fill[7:4] = 4'(turn * 3);
+      fill[71:68] = turn == 3 ? 4'd0 : 4'(15 - turn * 7);
+      ring.load(fill);
+      step_shift = fill[3:0];
+      pass_count = fill[7:4];
+      next_step_shift = fill[71:68];
+      check_status($sformatf("after update %0d with next_step_shift %0d", turn + 1, next_step_shift), 0);
+    end
+
+    // Update on one of the first 8 clk_ring edges of the window, from
+    // step_shift 7, pass_count 2 and next_step_shift 10 to 8, 1 and 5. This
+    // burst takes one of the two whole, and the next burst takes 8, 1 and 5.
+    for (edges = 1; edges <= 8; edges++) begin
+      where = $sformatf("update on clk_ring edge %0d of the window", edges);
+      configure(4'd7, 4'd2, 4'd10);
+
+      // New configuration waits in the SR
+      ring.shift({4'd5, 60'h0, 4'd1, 4'd8}, shifted);
+      select_window(WORKLOAD);
+      load_burst(WORKLOAD_TAPS, NEXT_STEP_2PASS_STEP7_NEXT10);
+      allow_alternative(NEXT_STEP_1PASS);
+      fork
+        send_window();
+        begin
+          // The loop ends on the edge that samples the start beat. The
+          // update is driven 0.1 ns after edges, because a clk_ring edge can
+          // follow a clk_sym edge by 0.3 ns.
+          while (beats_sent < 1)
+            @(posedge clk_sym);
+          start_time = $realtime;
+          repeat (edges - 1) @(posedge clk_ring);
+          #0.1;
+          ring.drive(2'b11, 1'b0);
+          @(posedge clk_ring);
+          update_time = $realtime;
+          #(DRIVE_NS);
+          ring.drive(2'b00, 1'b0);
+          step_shift = 4'd8;
+          pass_count = 4'd1;
+          next_step_shift = 4'd5;
+        end
+      join
+      if (update_time - start_time > edges * RING_PERIOD_NS
+          || update_time - start_time <= (edges - 1) * RING_PERIOD_NS)
+        fail($sformatf("%s: update %0.1f ns after the window start", where, update_time - start_time));
+      windows_complete++;
+      tag_start = window_start;
+      tag_lost = 0;
+      wait_burst_end(where, 2);
+      if (canc.expected_ok)
+        $display("%s applied to the next burst", where);
+      else if (canc.alternative_ok)
+        $display("%s applied to this burst", where);
+      else
+        $display("%s: the burst matched neither configuration", where);
+      sym_cycles(20);
+      run_burst({where, ", next burst"}, WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_1PASS, 1);
+      check_status(where, 0);
+    end
+  endtask
+
+  task automatic run_next_step_reset();
+    configure(4'd8, 4'd1, 4'd5);
+    check_status("next_step_shift 5", 0);
+
+    // Data resets leave the ring fields alone
+    phase = "idle rst_sym_n";
+    canc.frozen = 1;
+    sym_cycles(5);
+    #(sym_period_ns * 0.3);
+    data_reset(0, 0, phase, 30);
+    windows_complete = 0;
+    windows_lost = 0;
+    bursts = 0;
+    check_status(phase, 0);
+
+    phase = "idle rst_dsp_n";
+    canc.frozen = 1;
+    sym_cycles(5);
+    #(sym_period_ns * 0.3);
+    data_reset(1, 0, phase, 30);
+    check_status(phase, 0);
+
+    // rst_ring_n alone in mid-pass: the burst keeps 8, 1 and 5, the ring reads 8, 8 and 0
+    select_window(WORKLOAD);
+    load_burst(WORKLOAD_TAPS, NEXT_STEP_1PASS);
+    send_window();
+    windows_complete++;
+    wait_reads_acked(TRANSFERS);
+    sym_cycles(3000);
+    phase = "ring reset mid-pass, NEXT step 5";
+    ring_reset(17.0, 10, 3.0, 2'b11, 1'b0);
+    check_read("capture in release cycle 7, mid-pass", 1);
+    wait_burst_end("burst across a ring reset, NEXT step 5", 1);
+    check_status("burst across a ring reset, NEXT step 5", 0);
+
+    // No update since the reset, so 8 passes with the NEXT taps on step_shift
+    run_burst("burst after the ring reset", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_8PASS, 8);
+    check_status("burst after the ring reset", 0);
+  endtask
+
 endmodule
diff -ruN a/tb/rft_ring_master.sv b/tb/rft_ring_master.sv
--- a/tb/rft_ring_master.sv
+++ b/tb/rft_ring_master.sv
@@ -74,10 +74,17 @@
     idle(1);
   endtask
 
-  // Load step_shift and pass_count, keeping the read-only bits at 0
-  task automatic configure(logic [3:0] step_shift, logic [3:0] pass_count);
+  // Load step_shift, pass_count and next_step_shift, keeping the read-only bits at 0
+  task automatic configure(logic [3:0] step_shift, logic [3:0] pass_count, logic [3:0] next_step_shift = 4'd0);
     logic [71:0] unused;
-    shift({64'h0, pass_count, step_shift}, unused);
+    shift({next_step_shift, 60'h0, pass_count, step_shift}, unused);
+    update();
+  endtask
+
+  // Shift in a whole segment value and update
+  task automatic load(logic [71:0] value);
+    logic [71:0] unused;
+    shift(value, unused);
     update();
   endtask
 
