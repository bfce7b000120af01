--- a/tb/rft_gates_tb.sv
+++ b/tb/rft_gates_tb.sv
@@ -126,6 +126,7 @@
   int          bursts;
   logic [31:0] tag_start;
   bit          tag_lost;
+  logic [1:0]  tag_cause;
   logic [3:0]  step_shift;
   logic [3:0]  pass_count;
   logic [3:0]  next_step_shift;
@@ -323,7 +324,7 @@
       check_field(where, "last_start_index", start_read, tag_start);
     check_field(where, "last_lost", status[64], tag_lost);
     check_field(where, "busy", status[65], busy);
-    check_field(where, "bits 67:66", status[67:66], 0);
+    check_field(where, "bits 67:66", status[67:66], tag_cause);
     check_field(where, "next_step_shift", status[71:68], next_step_shift);
   endtask
 
@@ -387,6 +388,7 @@
     windows_complete++;
     tag_start = window_start;
     tag_lost = 0;
+    tag_cause = 2'b00;
   endtask
 
   // Whole burst after a quiet spell, with the written taps checked by the canceller model
@@ -411,6 +413,7 @@
     windows_lost++;
     tag_start = window_start;
     tag_lost = 1;
+    tag_cause = 2'b01;
     beat_words += LOST_BEATS;
     command_words += 1;
     sym_cycles(40);
@@ -468,6 +471,7 @@
       bursts = 0;
       tag_start = 0;
       tag_lost = 0;
+      tag_cause = 2'b00;
     end
     check_status($sformatf("%s, cap_start on edge %0d after the release", where, NOT_READY_EDGES));
   endtask
@@ -511,6 +515,7 @@
     bursts = 0;
     tag_start = 0;
     tag_lost = 0;
+    tag_cause = 2'b00;
     step_shift = 4'd8;
     pass_count = 4'd8;
     next_step_shift = 4'd0;
@@ -599,6 +604,7 @@
     bursts = 0;
     tag_start = 0;
     tag_lost = 0;
+    tag_cause = 2'b00;
     sym_cycles(30);
     if (canc.writes != 0)
       fail($sformatf("%s: %0d writes", where, canc.writes));
@@ -628,6 +634,7 @@
     next_step_shift = 4'd0;
     tag_start = 0;
     tag_lost = 0;
+    tag_cause = 2'b00;
     check_read(where, 0);
 
     configure(4'd8, 4'd1);
@@ -685,6 +692,7 @@
     windows_lost++;
     tag_start = window_start;
     tag_lost = 1;
+    tag_cause = 2'b11;
     sym_cycles(40);
     check_read({where, ", after a window while busy"}, 1);
 
@@ -700,6 +708,9 @@
     windows_lost += 2;
     tag_start = window_start;
     tag_lost = 1;
+    // The first start beat opens no window while the block is busy, so the second comes outside a
+    // window too, and its tag shows a window while busy rather than an early start.
+    tag_cause = 2'b11;
     sym_cycles(40);
     check_read({where, ", after an early start"}, 1);
     if (canc.writes != 0)
