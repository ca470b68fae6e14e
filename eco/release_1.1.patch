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
diff -ruN a/tb/rename_model.sv b/tb/rename_model.sv
--- a/tb/rename_model.sv
+++ b/tb/rename_model.sv
@@ -280,6 +280,11 @@
     int    run_high [2];
     int    last_low [2];
     int    last_high [2];
+    int    bound_run_low [2];    // cap-bound cycles of the running epoch
+    int    bound_run_high [2];
+    int    bound_last_low [2];   // and of the last finished epoch
+    int    bound_last_high [2];
+    int    dropped_head [2];     // head that a flush at the last edge dropped, still queued until this edge
 
     // EPOCH
     int    epoch_left;
@@ -394,6 +399,11 @@
         run_high[t] = 0;
         last_low[t] = 0;
         last_high[t] = 0;
+        bound_run_low[t] = 0;
+        bound_run_high[t] = 0;
+        bound_last_low[t] = 0;
+        bound_last_high[t] = 0;
+        dropped_head[t] = -1;
       end
       for (int r = 0; r < 7; r++)
         delta[r] = 1;
@@ -993,6 +1003,10 @@
       hide_head = 0;
       renamed_now = -1;
 
+      // cap-bound cycles, judged on the queues, caps and occupancies that stand before this edge
+      for (t = 0; t < 2; t++)
+        count_bound(t, choice, m);
+
       // dispatch
       if (p.dispatch_valid === 1'b1 && p.dispatch_ready === 1'b1 && output_queue.size() > 0)
         void'(output_queue.pop_front());
@@ -1266,6 +1280,8 @@
 
       // drop the thread's groups from both queues
       flush_full_queue[t] = input_queue[t].size() >= 2;
+      if (input_queue[t].size() > 0)
+        dropped_head[t] = input_queue[t][0];
       input_queue[t].delete();
       if (output_queue.size() > 0 && groups[output_queue[0] % GROUP_RING].thread == t)
         hide_head = 1;
@@ -1398,6 +1414,44 @@
       ckpt_owner[c] = -1;
     endfunction
 
+    // CAP-BOUND CYCLES
+    // 0: the head fits its headroom for every resource, 1: it may not, 2: it does not.
+    function int bound_status(int t, int gid, int m);
+      int need [7];
+      int low;
+      int high;
+      int status;
+      status = 0;
+      group_needs(gid, need);
+      for (int r = 0; r < 7; r++)
+        if (need[r] > 0) begin
+          occupancy_range(t, r, m, low, high);
+          if (need[r] > cap[t][r] - low)
+            return 2;
+          if (need[r] > cap[t][r] - high)
+            status = 1;
+        end
+      return status;
+    endfunction
+
+    // The groups that a flush dropped leave the input queue only at the edge after it, so the head among
+    // them is judged at that edge like any other.
+    function void count_bound(int t, int choice, int m);
+      int gid;
+      int status;
+      gid = input_queue[t].size() > 0 ? input_queue[t][0] : dropped_head[t];
+      dropped_head[t] = -1;
+      if (gid < 0 || choice == t)
+        return;
+      status = bound_status(t, gid, m);
+      if (status == 2)
+        bound_run_low[t]++;
+      if (status >= 1)
+        bound_run_high[t]++;
+      if (bound_run_low[t] > 65535 && message == "")
+        message = $sformatf("model: thread %0d has %0d cap-bound cycles in one epoch", t, bound_run_low[t]);
+    endfunction
+
     // CAP CONTROLLER
     function void epoch_tick(int m);
       int favoured;
@@ -1416,6 +1470,10 @@
         last_high[t] = saturate(run_high[t] + pending_sum(PEND_COMMIT_COUNT, t, m, 0));
         run_low[t] = 0;
         run_high[t] = 0;
+        bound_last_low[t] = bound_run_low[t];
+        bound_last_high[t] = bound_run_high[t];
+        bound_run_low[t] = 0;
+        bound_run_high[t] = 0;
       end
       foreach (pending[i])
         if (pending[i].kind == PEND_COMMIT_COUNT && pending[i].earliest <= m)
@@ -1473,6 +1531,7 @@
       if (address >= 'h28 && address <= 'h2E) return 1;
       if (address >= 'h30 && address < 'h40) return (address % 8) < 7;
       if (address >= 'h40 && address <= 'h46) return 1;
+      if (address == 'h48 || address == 'h49) return 1;
       return 0;
     endfunction
 
@@ -1522,6 +1581,10 @@
         low = hb_errors;
         high = saturate(hb_errors + pending_sum(PEND_HB_ERROR, -1, m, 0));
         return;
+      end else if (address == 'h48 || address == 'h49) begin
+        low = bound_last_low[address - 'h48];
+        high = bound_last_high[address - 'h48];
+        return;
       end else if (address == 'h46) begin
         low = status_flag;
         high = (status_flag || pending_sum(PEND_CKPT_ERROR, -1, m, 0) + pending_sum(PEND_HB_ERROR, -1, m, 0) > 0);
@@ -1685,6 +1748,9 @@
       for (int t = 0; t < 2; t++)
         value = value * 7 + run_low[t] * 5 + run_high[t] * 3 + last_low[t] * 11 + last_high[t] + commit_done_by[t];
       value = value * 7 + ckpt_errors * 3 + hb_errors;
+      for (int t = 0; t < 2; t++)
+        value = value * 7 + bound_run_low[t] * 5 + bound_run_high[t] * 3 + bound_last_low[t] * 11 +
+                bound_last_high[t] + dropped_head[t];
       if (move_valid)
         for (int r = 0; r < 7; r++)
           value = value * 7 + move_cap[0][r] * 3 + move_cap[1][r] + move_write[r];
diff -ruN a/tb/rename_unit_tb.sv b/tb/rename_unit_tb.sv
--- a/tb/rename_unit_tb.sv
+++ b/tb/rename_unit_tb.sv
@@ -236,6 +236,11 @@
   int    value_checks;
   int    cycle_limit;
   int    row_owner [64];            // thread of the last group seen with each ROB row
+  int    taken_requests;            // configuration requests taken so far
+  int    request_edge [int];        // edge that took each request, by its number
+  int    release_mark [2];          // edge of the first release after arming (-2), else -1
+  int    bound_reads;               // reads of the cap-bound counts, and those above zero
+  int    bound_reads_above_zero;
 
   // DECODE OFFERS
   bit    held_valid [2];
@@ -725,6 +730,9 @@
         if (k == 2) release_store[3 * t +: 3] = amount;
         outstanding[t][k] = outstanding[t][k] > amount ? outstanding[t][k] - amount : 0;
       end
+    for (t = 0; t < 2; t++)
+      if (release_mark[t] == -2 && (release_issue[3 * t +: 3] | release_load[3 * t +: 3] | release_store[3 * t +: 3]) != 0)
+        release_mark[t] = cycle;
 
     // commit
     commit_valid = 1'b0;
@@ -843,9 +851,16 @@
     end
     if (config_req_valid && config_req_ready === 1'b1) begin
       void'(config_requests.pop_front());
+      request_edge[taken_requests] = cycle;
+      taken_requests++;
       last_progress = cycle;
     end
     if (config_resp_valid === 1'b1 && config_resp_ready) begin
+      if (config_resp_data[63] === 1'b0 && (config_resp_data[55:48] === 8'h48 || config_resp_data[55:48] === 8'h49)) begin
+        bound_reads++;
+        if (config_resp_data[47:0] !== 48'd0)
+          bound_reads_above_zero++;
+      end
       if (expected_reads.size() > 0) begin
         if (expected_reads[0] >= 0 && config_resp_data[47:0] !== 48'(expected_reads[0]))
           report_error($sformatf("register %02h reads %0d, expected %0d", config_resp_data[55:48],
@@ -976,6 +991,11 @@
         latest_tag[t][e] = 32 * t + (e % 32);
     foreach (row_owner[r])
       row_owner[r] = -1;
+    taken_requests = 0;
+    bound_reads = 0;
+    bound_reads_above_zero = 0;
+    release_mark[0] = -1;
+    release_mark[1] = -1;
     withdrawn_offers = 0;
     flush_waited_on_ready = 0;
     flushes_behind_commits = 0;
@@ -1107,6 +1127,8 @@
         config_read('h30 + 8 * t + r, expect_zero);
     for (int a = 'h40; a <= 'h46; a++)
       config_read(a);
+    config_read('h48);
+    config_read('h49);
     wait_config();
   endtask
 
@@ -1174,6 +1196,8 @@
       wait_cycles(20);
       config_read('h40);
       config_read('h41);
+      config_read('h48);
+      config_read('h49);
       wait_cycles(20);
     end
     drain();
@@ -1745,7 +1769,7 @@
     traffic_defaults();
     resp_ready_percent = 30;
     for (int i = 0; i < 40; i++) begin
-      config_read($urandom % 'h48);
+      config_read($urandom % 'h4C);
       config_write('h20 + $urandom % 7, $urandom % 4);
     end
     wait_cycles(200);
@@ -1816,8 +1840,8 @@
   // HISTORY-BUFFER ERRORS IN EVERY SLOT
   // Each slot gets an error twice, in a row that commits and in a row that a thread flush walks, on
   // alternating threads. The row writes two integer and two FP registers and loses their four tags. The bad
-  // commit writes no retirement map entry, so a group after the thread flush must read the reset tags. At the
-  // end each thread takes every tag left of one class, and a group that needs one more must wait.
+  // commit writes no retirement map entry, so a group after the thread flush must read the tags retired before
+  // the row. At the end each thread takes every tag left of one class, and a group that needs one more must wait.
   task automatic run_slot_errors();
     decode_group_t g;
     int t;
@@ -1831,6 +1855,7 @@
     int limit;
     string kind;
     string class_name;
+    int retired_tag [8];
     probe_flushes = 0;
     set_caps(255);
     count = 0;
@@ -1843,6 +1868,11 @@
         config_expect('h2B, 4 * slot + 2);
         wait_config();
 
+        // The group that decode offers just after a reset may have left other tags than the reset ones in
+        // the retirement map, so the tags expected after the flush are taken from the model before the row.
+        for (int k = 0; k < 8; k++)
+          retired_tag[k] = states[0].retire_map[t][32 * (k / 4) + 8 + k / 2];
+
         // row with the error, committed or walked
         g = plain_group(t);
         g.dst_valid = 4'b1111;
@@ -1870,9 +1900,9 @@
         expect_dispatched(gid, 1, "group after the flush");
         if (dispatch_sources.exists(gid))
           for (int k = 0; k < 8; k++) begin
-            tag = 32 * t + 8 + k / 2;
+            tag = retired_tag[k];
             if (dispatch_sources[gid][8 * k +: 8] !== 8'(tag))
-              report_error($sformatf("slot %0d error, %s: source %0d of thread %0d reads tag %0d, not the reset tag %0d",
+              report_error($sformatf("slot %0d error, %s: source %0d of thread %0d reads tag %0d, not the retired tag %0d",
                                      slot, kind, k, t, dispatch_sources[gid][8 * k +: 8], tag));
           end
         release_everything();
@@ -2794,17 +2824,387 @@
         config_write('h28, $urandom % 300);
         config_write('h2A, 1 + 2 * ($urandom % 2));
       end
-      config_read($urandom % 'h48);
+      config_read($urandom % 'h4C);
       if (chance(30))
         config_write('h2B, 4 * ($urandom % 4) + 1 + $urandom % 2);
       if (chance(20))
         apply_reset(1 + $urandom % 3);
-      wait_cycles(200 + $urandom % 200);
+      wait_cycles(100 + $urandom % 100);
+      config_read('h48);
+      config_read('h49);
+      wait_cycles(100 + $urandom % 100);
     end
     drain();
     read_counters(1);
   endtask
 
+  // CAP-BOUND CYCLES
+  // Each round sets up heads that miss their headroom from a known edge to a known edge, inside one epoch
+  // whose ends the bench places itself, and reads the finished counts back as exact numbers. Heads are held
+  // by issue, load or checkpoint occupancy that the core does not release, so every occupancy is exact.
+  function automatic int next_request_index();
+    return taken_requests + config_requests.size();
+  endfunction
+
+  task automatic config_write_at(int address, longint data, output int index);
+    index = next_request_index();
+    config_write(address, data);
+  endtask
+
+  // Ends the running epoch at once with a short length, then gives the next epoch `length` edges. A length
+  // written at edge x applies after edge x + 1, so an epoch already past it ends at edge x + 2. Returns that
+  // edge, the last of the epoch that ended.
+  task automatic new_epoch(int short_length, int length, output int end_edge);
+    int first;
+    int second;
+    while (states[0].epoch_elapsed < short_length + 4 || states[0].epoch_left < 24)
+      wait_cycles(1);
+    config_write_at('h29, short_length, first);
+    config_write_at('h29, length, second);
+    wait_config();
+    end_edge = request_edge[first] + 2;
+    if (request_edge[second] > request_edge[first] + 8)
+      report_error($sformatf("bench: epoch lengths taken at edges %0d and %0d, too far apart", request_edge[first],
+                             request_edge[second]));
+    if (states[0].edge_no - states[0].epoch_elapsed != end_edge)
+      report_error($sformatf("bench: the model started the epoch at edge %0d, not at %0d",
+                             states[0].edge_no - states[0].epoch_elapsed, end_edge));
+  endtask
+
+  task automatic bound_expect(int count0, int count1, string what);
+    $display("CHECK cap-bound cycles, %s: %0d and %0d", what, count0, count1);
+    config_expect('h48, count0);
+    config_expect('h49, count1);
+    wait_config();
+  endtask
+
+  task automatic run_cap_bound();
+    decode_group_t g;
+    int gid;
+    int other_gid;
+    int first;
+    int second;
+    int edge_at;
+    int flush_at;
+    int start;
+    int finish;
+    int index;
+    int count [2];
+    drain();
+    reset_configuration(1);
+    directed_defaults(2, 4);
+    resp_ready_percent = 100;
+    probe_flushes = 0;
+
+    // issue cap binds for part of an epoch and a release ends it
+    config_write(RES_ISSUE, 8);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[0] = 1;
+    offer_directed(0, plain_group(0), gid);
+    offer_directed(0, plain_group(0), gid);
+    settle();
+    offer_directed(0, plain_group(0), gid);
+    first = decode_edge[gid];
+    wait_cycles(40);
+    release_mark[0] = -2;
+    release_off[0] = 0;
+    wait_cycles(10);
+    expect_dispatched(gid, 1, "group of four after four issue entries were released");
+
+    // The release sampled at edge r lowers the occupancy at r + 1, so the head misses its headroom at the
+    // edges from the one after it was taken to r + 1.
+    new_epoch(16, 3000, finish);
+    bound_expect(release_mark[0] + 1 - first, 0, "issue cap until a release");
+    drain();
+
+    // both threads bound in one epoch, thread 0 by loads and thread 1 by checkpoints, each until a cap write
+    resolve_delay = 1000;
+    config_write(RES_LOAD, 4);
+    config_write(8 + RES_CKPT, 1);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[0] = 1;
+    offer_directed(0, load_group(0), gid);
+    g = plain_group(1);
+    g.branch[2] = 1'b1;
+    offer_directed(1, g, gid);
+    settle();
+    offer_directed(0, load_group(0), gid);
+    first = decode_edge[gid];
+    g.control = {$urandom, $urandom, $urandom, $urandom};
+    offer_directed(1, g, other_gid);
+    second = decode_edge[other_gid];
+    wait_cycles(30);
+    config_write_at(RES_LOAD, 8, index);
+    wait_config();
+    count[0] = request_edge[index] + 1 - first;
+    wait_cycles(20);
+    config_write_at(8 + RES_CKPT, 2, index);
+    wait_config();
+    count[1] = request_edge[index] + 1 - second;
+    wait_cycles(4);
+    expect_dispatched(gid, 1, "four loads after the load cap was raised");
+    expect_dispatched(other_gid, 1, "branch after the checkpoint cap was raised");
+    new_epoch(16, 3000, finish);
+
+    // A cap written at edge w is judged at w with the old value, so the last bound edge is w, one after
+    // the request was taken.
+    bound_expect(count[0], count[1], "load and checkpoint caps until cap writes");
+
+    // the counts are read-only
+    config_write('h48, 0);
+    config_write('h49, 'hffff);
+    bound_expect(count[0], count[1], "after writes to the read-only counts");
+    resolve_delay = 4;
+    release_off[0] = 0;
+    config_write(RES_LOAD, reset_cap(RES_LOAD));
+    config_write(8 + RES_CKPT, reset_cap(RES_CKPT));
+    wait_config();
+    drain();
+
+    // Thread 0 stays bound while epoch lengths change: a length of 40 written after 60 edges ends the
+    // epoch at once, and a length of 300 written in an epoch of 100 carries it on to 300 edges.
+    config_write(RES_ISSUE, 4);
+    wait_config();
+    release_off[0] = 1;
+    offer_directed(0, plain_group(0), gid);
+    settle();
+    offer_directed(0, plain_group(0), gid);
+    wait_cycles(4);
+    new_epoch(16, 3000, start);
+    while (states[0].epoch_elapsed < 60)
+      wait_cycles(1);
+    new_epoch(40, 3000, finish);
+    bound_expect(finish - start, 0, "epoch ended at once by a shorter length");
+    start = finish;
+    new_epoch(16, 100, finish);
+    bound_expect(finish - start, 0, "epoch of 3000 ended early");
+    while (states[0].epoch_elapsed < 50)
+      wait_cycles(1);
+    config_write('h29, 300);
+    wait_config();
+    while (cycle < finish + 150)
+      wait_cycles(1);
+    bound_expect(finish - start, 0, "edge 150 of an epoch lengthened from 100 to 300");
+    while (cycle < finish + 304)
+      wait_cycles(1);
+    bound_expect(300, 0, "epoch lengthened from 100 to 300");
+
+    // reset in mid-epoch: the finished and running counts start again from zero
+    new_epoch(16, 3000, finish);
+    wait_cycles(50);
+    release_off[0] = 0;
+    apply_reset(3);
+    wait_cycles(4);
+    bound_expect(0, 0, "after a reset in mid-epoch");
+    drain();
+    config_write(RES_ISSUE, 4);
+    wait_config();
+    release_off[0] = 1;
+    offer_directed(0, plain_group(0), gid);
+    settle();
+    offer_directed(0, plain_group(0), gid);
+    first = decode_edge[gid];
+    wait_cycles(30);
+    config_write_at(RES_ISSUE, 8, index);
+    wait_config();
+    count[0] = request_edge[index] + 1 - first;
+    new_epoch(16, 3000, finish);
+    bound_expect(count[0], 0, "first epoch after the reset");
+    release_off[0] = 0;
+    drain();
+
+    // Branch flush of thread 0 while its head is bound. The head counts up to the flush edge, and to the
+    // edge after it, at which the dropped groups leave the queue. The corrected-path group counts while the
+    // flush holds the thread.
+    resolve_delay = 1000;
+    config_write(RES_ISSUE, 4);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[0] = 1;
+    g = plain_group(0);
+    g.branch[0] = 1'b1;
+    offer_directed(0, g, other_gid);
+    settle();
+    offer_directed(0, plain_group(0), gid);
+    first = decode_edge[gid];
+    wait_cycles(20);
+    force_flush(0, 0, other_gid);
+    flush_at = probe_flush_edge;
+    offer_directed(0, plain_group(0), gid);
+    second = decode_edge[gid];
+    if (second > flush_at + 2)
+      report_error($sformatf("bench: corrected-path group taken at edge %0d, after the flush hold of edge %0d", second,
+                             flush_at));
+    wait_cycles(20);
+    config_write_at(RES_ISSUE, 8, index);
+    wait_config();
+    count[0] = (flush_at + 1 - first) + (request_edge[index] + 1 - second);
+    resolve_delay = 4;
+    wait_cycles(4);
+    expect_dispatched(gid, 1, "corrected-path group after the issue cap was raised");
+    new_epoch(16, 3000, finish);
+    bound_expect(count[0], 0, "branch flush of a bound thread");
+    release_off[0] = 0;
+    drain();
+
+    // thread flush of thread 1 while its head is bound
+    config_write(8 + RES_ISSUE, 4);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[1] = 1;
+    offer_directed(1, plain_group(1), gid);
+    settle();
+    offer_directed(1, plain_group(1), gid);
+    first = decode_edge[gid];
+    wait_cycles(20);
+    force_flush(1, 1);
+    flush_at = probe_flush_edge;
+    offer_directed(1, plain_group(1), gid);
+    second = decode_edge[gid];
+    wait_cycles(20);
+    config_write_at(8 + RES_ISSUE, 8, index);
+    wait_config();
+    count[1] = (flush_at + 1 - first) + (request_edge[index] + 1 - second);
+    wait_cycles(4);
+    expect_dispatched(gid, 1, "group after a thread flush and a raised issue cap");
+    new_epoch(16, 3000, finish);
+    bound_expect(0, count[1], "thread flush of a bound thread");
+    release_off[1] = 0;
+    drain();
+
+    // A head that fits waits behind a full output queue and does not count. Its cap is lowered under it and
+    // raised again: it counts from the edge after the first write to the edge of the second.
+    config_write(RES_ISSUE, 8);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[0] = 1;
+    offer_directed(0, plain_group(0), gid);
+    settle();
+    dispatch_percent = 0;
+    g = plain_group(1);
+    g.uop_valid = 4'b0000;
+    offer_directed(1, g, other_gid);
+    g.control = {$urandom, $urandom, $urandom, $urandom};
+    offer_directed(1, g, other_gid);
+    offer_directed(0, plain_group(0), gid);
+    wait_cycles(10);
+    config_write_at(RES_ISSUE, 4, index);
+    wait_config();
+    first = request_edge[index];
+    wait_cycles(20);
+    config_write_at(RES_ISSUE, 8, index);
+    wait_config();
+    second = request_edge[index];
+    wait_cycles(10);
+    expect_dispatched(gid, 0, "group that fits behind a full output queue");
+    dispatch_percent = 100;
+    wait_cycles(10);
+    expect_dispatched(gid, 1, "group after the output queue drained");
+    new_epoch(16, 3000, finish);
+    bound_expect(second - first, 0, "issue cap lowered under a waiting head and raised again");
+    release_off[0] = 0;
+    drain();
+
+    // The controller raises thread 1's issue cap at edge E + 4 of the epoch that ends at E, so the next
+    // epoch counts E + 1 to E + 4. Only issue entries move.
+    reset_configuration(1);
+    config_write(8 + RES_ISSUE, 4);
+    for (int r = 0; r < 7; r++)
+      config_write('h20 + r, r == RES_ISSUE ? 2 : 0);
+    config_write('h28, 1000);
+    wait_config();
+    new_epoch(16, 3000, start);
+    release_off[1] = 1;
+    offer_directed(1, plain_group(1), gid);
+    settle();
+    offer_directed(1, plain_group(1), gid);
+    first = decode_edge[gid];
+    config_write('h2A, 3);
+    wait_config();
+    wait_cycles(10);
+    new_epoch(16, 3000, edge_at);
+    config_write('h2A, 0);
+    bound_expect(0, edge_at - first, "until the epoch end before a controller move");
+    config_expect(RES_ISSUE, reset_cap(RES_ISSUE) - 20);
+    config_expect(8 + RES_ISSUE, 24);
+    wait_config();
+    expect_dispatched(gid, 1, "group after the controller raised its issue cap");
+    wait_cycles(10);
+    new_epoch(16, 3000, finish);
+    bound_expect(0, 4, "epoch after the end, up to the controller's move");
+    release_off[1] = 0;
+    reset_configuration(1);
+    drain();
+
+    // Store caps of 32 for both threads over the pool of 32. Thread 0 holds 30 stores, and thread 1's group
+    // of four stores fits its headroom but not the pool, so thread 1 claims the pool and holds thread 0's
+    // group of two stores, which fits both. Neither counts.
+    config_write(RES_ISSUE, 255);
+    config_write(8 + RES_ISSUE, 255);
+    config_write(RES_STORE, 32);
+    config_write(8 + RES_STORE, 32);
+    wait_config();
+    release_off[0] = 1;
+    release_off[1] = 1;
+    for (int i = 0; i < 7; i++)
+      directed[0].push_back(store_group(0, 4));
+    directed[0].push_back(store_group(0, 2));
+    offer_all_directed(20);
+    settle();
+    new_epoch(16, 3000, start);
+    offer_directed(1, store_group(1, 4), other_gid);
+    offer_directed(0, store_group(0, 2), gid);
+    wait_cycles(60);
+    expect_dispatched(other_gid, 0, "four stores of thread 1 beside 30 held in a pool of 32");
+    expect_dispatched(gid, 0, "two stores of thread 0 under thread 1's claim");
+    new_epoch(16, 3000, finish);
+    bound_expect(0, 0, "pool claim");
+    release_off[0] = 0;
+    release_off[1] = 0;
+    reset_configuration(1);
+    drain();
+    read_counters(1);
+  endtask
+
+  // EPOCH OF 65,535 EDGES
+  // Thread 1 is bound at every edge of an epoch of the greatest length, 65,535 edges, which is also the
+  // largest count that the 16-bit register holds. The count reads 65,535, and reads it again after the
+  // next epoch has run a while, since the thread is still bound.
+  task automatic run_full_bound_epoch();
+    int gid;
+    int start;
+    drain();
+    reset_configuration(1);
+    directed_defaults(2, 4);
+    resp_ready_percent = 100;
+    config_write(8 + RES_ISSUE, 4);
+    wait_config();
+    release_off[1] = 1;
+    offer_directed(1, plain_group(1), gid);
+    settle();
+    offer_directed(1, plain_group(1), gid);
+    wait_cycles(4);
+    new_epoch(16, 65535, start);
+    cycle_limit = cycle + 75000;
+
+    // reads keep the bench's progress watchdog quiet while the head waits
+    while (cycle < start + 65535 + 2) begin
+      config_read('h48);
+      config_read('h49);
+      wait_cycles(200);
+    end
+    bound_expect(0, 65535, "epoch of 65,535 edges bound throughout");
+    wait_cycles(300);
+    bound_expect(0, 65535, "300 edges into the next epoch");
+    release_off[1] = 0;
+    config_write(8 + RES_ISSUE, reset_cap(RES_ISSUE));
+    wait_config();
+    drain();
+    read_counters(1);
+  endtask
+
   // DRAINED STATE
   // Every run ends here. After a drain one thread takes every ROB row, every checkpoint and every free tag,
   // so that one that a commit, walk or flush did not return to its free list shows as a group that is never
@@ -2932,11 +3332,15 @@
         run_pool();
         run_least_caps();
         run_full_issue_pool();
+        run_cap_bound();
       end
       "config": run_config();
       "parity": run_parity();
       "contention": run_contention();
-      "back_to_back": run_back_to_back();
+      "back_to_back": begin
+        run_back_to_back();
+        run_full_bound_epoch();
+      end
       "bank": run_bank();
       "random": run_random();
       "pool": run_pool();
@@ -2946,6 +3350,8 @@
       "sequence_wrap": run_sequence_wrap();
       "named_checkpoints": run_named_checkpoints();
       "issue_pool_full": run_full_issue_pool();
+      "cap_bound": run_cap_bound();
+      "full_bound_epoch": run_full_bound_epoch();
       default: begin
         report_error($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2981,6 +3387,7 @@
       if (latency_worst > 4 || latency_count == 0) report_error("rename latency above 4 or not measured");
       if (restore_worst > 4 || restore_count == 0) report_error("restore latency above 4 or not measured");
     end
+    $display("CHECK %s: %0d, %0d of them above zero", "cap-bound count reads", bound_reads, bound_reads_above_zero);
     $display("CHECK %s: %0d", "thread flushes behind commits", flushes_behind_commits);
     $display("CHECK %s: %0d", "releases beside flushes on purpose", deliberate_releases);
     if (test_name == "flush" || test_name == "workload" || test_name == "flush_behind_commits")
