diff -ruN a/rtl/rename_allocate.sv b/rtl/rename_allocate.sv
--- a/rtl/rename_allocate.sv
+++ b/rtl/rename_allocate.sv
@@ -17,6 +17,7 @@
   input  logic         checkpoint_available,
   input  logic         output_room,
   output logic [1:0]   grant,
+  output logic [1:0]   cap_bound,          // head waits and misses its headroom
 
   input  logic [111:0] cap_next,           // [(t*7+r)*8 +: 8]
   input  logic [23:0]  pool_next,          // issue, load and store pools, [(r-3)*8 +: 8]
@@ -114,6 +115,8 @@
     end
   end
 
+  assign cap_bound = head_valid & ~fits_headroom;
+
   // POOL CLAIM
   // When caps add up to more than a pool, a thread taking small groups could keep the pool too full for
   // the other thread's larger group for good. The thread with the first claim, whose head fits its own
diff -ruN a/rtl/rename_cap_controller.sv b/rtl/rename_cap_controller.sv
--- a/rtl/rename_cap_controller.sv
+++ b/rtl/rename_cap_controller.sv
@@ -6,6 +6,7 @@
   input  logic         commit_apply,
   input  logic         commit_thread,
   input  logic [2:0]   commit_retired,
+  input  logic [1:0]   cap_bound,
   input  logic [15:0]  commit_target,
   input  logic [15:0]  epoch_length,
   input  logic         controller_enable,
@@ -15,6 +16,7 @@
   input  logic [55:0]  delta,
   output logic [31:0]  commit_count_running,
   output logic [31:0]  commit_count_last,
+  output logic [31:0]  bound_count_last,
   output logic [13:0]  cap_update_valid,
   output logic [111:0] cap_update_value
 );
@@ -90,6 +92,36 @@
     assign commit_count_last[thread*16 +: 16] = last_q[thread];
   end
 
+  // CAP-BOUND CYCLES
+  // An epoch has at most 65,535 edges, so a 16-bit count of them cannot overflow.
+  logic [15:0] bound_running_q [THREADS];
+  logic [15:0] bound_last_q [THREADS];
+  logic [15:0] bound_running_next [THREADS];
+
+  always_comb begin
+    for (int thread = 0; thread < THREADS; thread++) begin
+      bound_running_next[thread] = bound_running_q[thread] + {15'd0, cap_bound[thread]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int thread = 0; thread < THREADS; thread++) begin
+      if (!reset_n) begin
+        bound_running_q[thread] <= 16'd0;
+        bound_last_q[thread] <= 16'd0;
+      end else if (epoch_end) begin
+        bound_running_q[thread] <= 16'd0;
+        bound_last_q[thread] <= bound_running_next[thread];
+      end else begin
+        bound_running_q[thread] <= bound_running_next[thread];
+      end
+    end
+  end
+
+  for (genvar thread = 0; thread < THREADS; thread++) begin : g_bound
+    assign bound_count_last[thread*16 +: 16] = bound_last_q[thread];
+  end
+
   // DECISION SEQUENCE
   // The target, priority thread, enable, caps, floors and deltas are sampled at the epoch's
   // last edge E. k follows at E+1, each resource's step at E+2 and the new caps at E+3, and
diff -ruN a/rtl/rename_config.sv b/rtl/rename_config.sv
--- a/rtl/rename_config.sv
+++ b/rtl/rename_config.sv
@@ -35,6 +35,7 @@
   input  logic [111:0] occupancy,
   input  logic [31:0]  commit_count_running,
   input  logic [31:0]  commit_count_last,
+  input  logic [31:0]  bound_count_last,
   input  logic         checkpoint_parity_error,
   input  logic         history_parity_error
 );
@@ -57,6 +58,7 @@
   localparam logic [7:0] ADDRESS_CHECKPOINT_ERRORS = 8'h44;
   localparam logic [7:0] ADDRESS_HISTORY_ERRORS = 8'h45;
   localparam logic [7:0] ADDRESS_STATUS = 8'h46;
+  localparam logic [7:0] ADDRESS_BOUND_LAST = 8'h48;
 
   // RESET VALUES
   function automatic logic [7:0] pool_size(int resource);
@@ -385,11 +387,14 @@
     for (int thread = 0; thread < THREADS; thread++) begin
       logic running_hit;
       logic last_hit;
+      logic bound_hit;
       running_hit = request_address == address_of(ADDRESS_COUNT_RUNNING, 0, thread);
       last_hit = request_address == address_of(ADDRESS_COUNT_LAST, 0, thread);
-      register_present |= running_hit || last_hit;
+      bound_hit = request_address == address_of(ADDRESS_BOUND_LAST, 0, thread);
+      register_present |= running_hit || last_hit || bound_hit;
       register_value |= {16{running_hit}} & commit_count_running[thread*16 +: 16];
       register_value |= {16{last_hit}} & commit_count_last[thread*16 +: 16];
+      register_value |= {16{bound_hit}} & bound_count_last[thread*16 +: 16];
     end
 
     for (int resource = 0; resource < RESOURCES; resource++) begin
diff -ruN a/rtl/rename_unit.sv b/rtl/rename_unit.sv
--- a/rtl/rename_unit.sv
+++ b/rtl/rename_unit.sv
@@ -88,6 +88,7 @@
 
   // INPUT QUEUES
   logic [1:0]   grant;
+  logic [1:0]   cap_bound;
   logic [1:0]   flush_drop;
   logic [1:0]   head_valid;
   logic [3:0]   head_uop_valid [2];
@@ -517,6 +518,7 @@
     .checkpoint_available (checkpoint_prepick_valid),
     .output_room          (output_room),
     .grant                (grant),
+    .cap_bound            (cap_bound),
     .cap_next             (cap_next),
     .pool_next            (pool_next),
     .occupancy            (occupancy),
@@ -594,6 +596,7 @@
   logic [111:0] cap_update_value;
   logic [31:0]  commit_count_running;
   logic [31:0]  commit_count_last;
+  logic [31:0]  bound_count_last;
 
   rename_config #(
     .INT_RENAME_REGS (INT_RENAME_REGS)
@@ -628,6 +631,7 @@
     .occupancy               (occupancy),
     .commit_count_running    (commit_count_running),
     .commit_count_last       (commit_count_last),
+    .bound_count_last        (bound_count_last),
     .checkpoint_parity_error (checkpoint_parity_error),
     .history_parity_error    (history_parity_error)
   );
@@ -639,6 +643,7 @@
     .commit_apply         (commit_apply),
     .commit_thread        (update_thread),
     .commit_retired       (commit_retired),
+    .cap_bound            (cap_bound),
     .commit_target        (commit_target),
     .epoch_length         (epoch_length),
     .controller_enable    (controller_enable),
@@ -648,6 +653,7 @@
     .delta                (delta),
     .commit_count_running (commit_count_running),
     .commit_count_last    (commit_count_last),
+    .bound_count_last     (bound_count_last),
     .cap_update_valid     (cap_update_valid),
     .cap_update_value     (cap_update_value)
   );
