// Directed testbench of rename_unit for request orders that the main testbench's traffic reaches too rarely.
`timescale 1ns/1ps

module rename_directed_tb;

  import rename_model_pkg::*;

  localparam int MAX_STATES = 256;
  localparam int MAX_CYCLES = 20000;
  localparam int STALL_LIMIT = 400;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         decode_valid;
  logic         decode_thread;
  logic [1:0]   decode_ready;
  logic [3:0]   decode_uop_valid;
  logic [7:0]   decode_src_valid;
  logic [7:0]   decode_src_fp;
  logic [39:0]  decode_src_index;
  logic [3:0]   decode_dst_valid;
  logic [3:0]   decode_dst_fp;
  logic [19:0]  decode_dst_index;
  logic [3:0]   decode_branch;
  logic [3:0]   decode_load;
  logic [3:0]   decode_store;
  logic [127:0] decode_control;
  logic         config_req_valid;
  logic [63:0]  config_req_data;
  logic         config_req_ready;
  logic         config_resp_valid;
  logic [63:0]  config_resp_data;
  logic         config_resp_ready;
  logic         config_parity_error;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         dispatch_valid;
  logic         dispatch_ready;
  logic         dispatch_thread;
  logic [5:0]   dispatch_rob_row;
  logic         dispatch_checkpoint_valid;
  logic [4:0]   dispatch_checkpoint;
  logic [3:0]   dispatch_uop_valid;
  logic [7:0]   dispatch_src_valid;
  logic [7:0]   dispatch_src_fp;
  logic [63:0]  dispatch_src_tag;
  logic [3:0]   dispatch_dst_valid;
  logic [3:0]   dispatch_dst_fp;
  logic [31:0]  dispatch_dst_tag;
  logic [3:0]   dispatch_branch;
  logic [3:0]   dispatch_load;
  logic [3:0]   dispatch_store;
  logic [127:0] dispatch_control;
  logic         commit_valid;
  logic         commit_thread;
  logic [5:0]   commit_rob_row;
  logic [3:0]   commit_mask;
  logic         commit_ready;
  logic         flush_valid;
  logic         flush_thread;
  logic         flush_kind;
  logic [4:0]   flush_checkpoint;
  logic [5:0]   flush_rob_row;
  logic [5:0]   release_issue;
  logic [5:0]   release_load;
  logic [5:0]   release_store;
  logic [1:0]   release_checkpoint_valid;
  logic [9:0]   release_checkpoint;
  logic [599:0] fill_in;
  logic [599:0] fill_out;

  rename_unit dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .decode_valid              (decode_valid),
    .decode_thread             (decode_thread),
    .decode_ready              (decode_ready),
    .decode_uop_valid          (decode_uop_valid),
    .decode_src_valid          (decode_src_valid),
    .decode_src_fp             (decode_src_fp),
    .decode_src_index          (decode_src_index),
    .decode_dst_valid          (decode_dst_valid),
    .decode_dst_fp             (decode_dst_fp),
    .decode_dst_index          (decode_dst_index),
    .decode_branch             (decode_branch),
    .decode_load               (decode_load),
    .decode_store              (decode_store),
    .decode_control            (decode_control),
    .config_req_valid          (config_req_valid),
    .config_req_data           (config_req_data),
    .config_req_ready          (config_req_ready),
    .config_resp_valid         (config_resp_valid),
    .config_resp_data          (config_resp_data),
    .config_resp_ready         (config_resp_ready),
    .config_parity_error       (config_parity_error),
    .scan_enable               (scan_enable),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out),
    .dispatch_valid            (dispatch_valid),
    .dispatch_ready            (dispatch_ready),
    .dispatch_thread           (dispatch_thread),
    .dispatch_rob_row          (dispatch_rob_row),
    .dispatch_checkpoint_valid (dispatch_checkpoint_valid),
    .dispatch_checkpoint       (dispatch_checkpoint),
    .dispatch_uop_valid        (dispatch_uop_valid),
    .dispatch_src_valid        (dispatch_src_valid),
    .dispatch_src_fp           (dispatch_src_fp),
    .dispatch_src_tag          (dispatch_src_tag),
    .dispatch_dst_valid        (dispatch_dst_valid),
    .dispatch_dst_fp           (dispatch_dst_fp),
    .dispatch_dst_tag          (dispatch_dst_tag),
    .dispatch_branch           (dispatch_branch),
    .dispatch_load             (dispatch_load),
    .dispatch_store            (dispatch_store),
    .dispatch_control          (dispatch_control),
    .commit_valid              (commit_valid),
    .commit_thread             (commit_thread),
    .commit_rob_row            (commit_rob_row),
    .commit_mask               (commit_mask),
    .commit_ready              (commit_ready),
    .flush_valid               (flush_valid),
    .flush_thread              (flush_thread),
    .flush_kind                (flush_kind),
    .flush_checkpoint          (flush_checkpoint),
    .flush_rob_row             (flush_rob_row),
    .release_issue             (release_issue),
    .release_load              (release_load),
    .release_store             (release_store),
    .release_checkpoint_valid  (release_checkpoint_valid),
    .release_checkpoint        (release_checkpoint),
    .fill_in                   (fill_in),
    .fill_out                  (fill_out)
  );

  // BENCH STATE
  typedef struct {
    int         gid;
    int         row;
    int         ckpt;
    int         branch_slot;
    logic [3:0] uop_valid;
    bit         flushed;            // branch row of a branch flush, committed up to its branch
  } row_t;

  string         test_name;
  int            seed;
  int            cycle;
  int            errors;
  int            next_gid;
  int            last_progress;
  int            reset_cycles_left;
  int            states_peak;
  event          cycle_done;
  rename_model   states [$];
  rename_model   first_state;
  port_sample_t  sample;
  decode_group_t offers [2][$];     // groups that decode offers next, per thread
  row_t          taken [2][$];      // rows taken at dispatch and not yet committed, oldest first
  int            outstanding [2][3];
  bit            commit_on [2];
  int            branch_flush_thread;   // requests that the next cycle carries out, -1 when none
  int            branch_flush_index;
  int            thread_flush_thread;
  int            flush_with_commit;     // thread whose thread flush goes with its last commit, -1 when none
  int            last_commit_thread;
  int            prior_commit_thread;
  longint        config_requests [$];
  int            expected_reads [$];
  int            zero_reads;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // GROUPS
  function automatic decode_group_t plain_group(int t, bit with_branch);
    decode_group_t g;
    g.thread = t;
    g.uop_valid = 4'b1111;
    g.branch = '0;
    g.load = '0;
    g.store = '0;
    g.control = {$urandom, $urandom, $urandom, $urandom};
    for (int s = 0; s < 4; s++) begin
      g.dst_valid[s] = $urandom % 2;
      g.dst_fp[s] = ($urandom % 4) == 0;
      g.dst_index[5 * s +: 5] = $urandom;
      g.load[s] = ($urandom % 8) == 0;
      g.store[s] = !g.load[s] && ($urandom % 8) == 0;
    end
    for (int k = 0; k < 8; k++) begin
      g.src_valid[k] = ($urandom % 4) != 0;
      g.src_fp[k] = ($urandom % 4) == 0;
      g.src_index[5 * k +: 5] = $urandom;
    end
    if (with_branch)
      g.branch[$urandom % 4] = 1'b1;
    return g;
  endfunction

  // Writes integer registers base to base + 3, one in each slot.
  function automatic decode_group_t writing_group(int t, int base);
    decode_group_t g;
    g = plain_group(t, 0);
    g.dst_valid = 4'b1111;
    g.dst_fp = 4'b0000;
    for (int s = 0; s < 4; s++)
      g.dst_index[5 * s +: 5] = 5'(base + s);
    return g;
  endfunction

  // Reads integer registers base to base + 3 with every source.
  function automatic decode_group_t reading_group(int t, int base);
    decode_group_t g;
    g = plain_group(t, 0);
    g.src_valid = 8'hff;
    g.src_fp = 8'h00;
    for (int k = 0; k < 8; k++)
      g.src_index[5 * k +: 5] = 5'(base + k % 4);
    return g;
  endfunction

  // MODEL STATES
  function automatic bit check_states();
    rename_model alive [$];
    string first;
    first = "";
    foreach (states[i])
      if (states[i].check(sample))
        alive.push_back(states[i]);
      else if (first == "")
        first = states[i].message;
    if (alive.size() == 0) begin
      report_error($sformatf("mismatch against the model: %s", first));
      return 0;
    end
    states = alive;
    return 1;
  endfunction

  function automatic void step_states();
    rename_model next [$];
    rename_model kept [$];
    int seen [$];
    int key;
    bit duplicate;
    foreach (states[i])
      states[i].step(sample, next);
    foreach (next[i]) begin
      key = next[i].signature();
      duplicate = 0;
      foreach (seen[j])
        if (seen[j] == key)
          duplicate = 1;
      if (!duplicate && kept.size() < MAX_STATES) begin
        seen.push_back(key);
        kept.push_back(next[i]);
      end
    end
    states = kept;
    if (states.size() > states_peak)
      states_peak = states.size();
  endfunction

  // SAMPLING
  function automatic void sample_ports();
    sample.rst_n = rst_n;
    sample.decode_valid = decode_valid;
    sample.decode_thread = decode_thread;
    sample.decode_ready = decode_ready;
    sample.decode_uop_valid = decode_uop_valid;
    sample.decode_src_valid = decode_src_valid;
    sample.decode_src_fp = decode_src_fp;
    sample.decode_src_index = decode_src_index;
    sample.decode_dst_valid = decode_dst_valid;
    sample.decode_dst_fp = decode_dst_fp;
    sample.decode_dst_index = decode_dst_index;
    sample.decode_branch = decode_branch;
    sample.decode_load = decode_load;
    sample.decode_store = decode_store;
    sample.decode_control = decode_control;
    sample.config_req_valid = config_req_valid;
    sample.config_req_data = config_req_data;
    sample.config_req_ready = config_req_ready;
    sample.config_resp_valid = config_resp_valid;
    sample.config_resp_data = config_resp_data;
    sample.config_resp_ready = config_resp_ready;
    sample.config_parity_error = config_parity_error;
    sample.dispatch_valid = dispatch_valid;
    sample.dispatch_ready = dispatch_ready;
    sample.dispatch_thread = dispatch_thread;
    sample.dispatch_rob_row = dispatch_rob_row;
    sample.dispatch_checkpoint_valid = dispatch_checkpoint_valid;
    sample.dispatch_checkpoint = dispatch_checkpoint;
    sample.dispatch_uop_valid = dispatch_uop_valid;
    sample.dispatch_src_valid = dispatch_src_valid;
    sample.dispatch_src_fp = dispatch_src_fp;
    sample.dispatch_src_tag = dispatch_src_tag;
    sample.dispatch_dst_valid = dispatch_dst_valid;
    sample.dispatch_dst_fp = dispatch_dst_fp;
    sample.dispatch_dst_tag = dispatch_dst_tag;
    sample.dispatch_branch = dispatch_branch;
    sample.dispatch_load = dispatch_load;
    sample.dispatch_store = dispatch_store;
    sample.dispatch_control = dispatch_control;
    sample.commit_valid = commit_valid;
    sample.commit_thread = commit_thread;
    sample.commit_rob_row = commit_rob_row;
    sample.commit_mask = commit_mask;
    sample.commit_ready = commit_ready;
    sample.flush_valid = flush_valid;
    sample.flush_thread = flush_thread;
    sample.flush_kind = flush_kind;
    sample.flush_checkpoint = flush_checkpoint;
    sample.flush_rob_row = flush_rob_row;
    sample.release_issue = release_issue;
    sample.release_load = release_load;
    sample.release_store = release_store;
    sample.release_checkpoint_valid = release_checkpoint_valid;
    sample.release_checkpoint = release_checkpoint;
    sample.fill_in = fill_in;
    sample.fill_out = fill_out;
    sample.decode_gid = -1;
  endfunction

  // CORE SIDE
  function automatic void record_dispatch();
    row_t entry;
    decode_group_t d;
    int t;
    entry.gid = states[0].output_queue[0];
    d = group_table[entry.gid % GROUP_RING];
    t = d.thread;
    entry.row = dispatch_rob_row;
    entry.ckpt = dispatch_checkpoint_valid ? int'(dispatch_checkpoint) : -1;
    entry.branch_slot = -1;
    for (int s = 3; s >= 0; s--)
      if (d.uop_valid[s] && d.branch[s])
        entry.branch_slot = s;
    entry.uop_valid = d.uop_valid;
    entry.flushed = 0;
    taken[t].push_back(entry);
    for (int s = 0; s < 4; s++)
      if (d.uop_valid[s]) begin
        outstanding[t][0]++;
        if (d.load[s]) outstanding[t][1]++;
        if (d.store[s]) outstanding[t][2]++;
      end
    last_progress = cycle;
  endfunction

  // One cycle of stimulus, driven at the falling edge.
  function automatic void drive_cycle();
    int t;
    int amount;
    row_t entry;

    // dispatch
    dispatch_ready = 1'b1;
    if (dispatch_valid === 1'b1 && states.size() > 0 && states[0].output_queue.size() > 0)
      record_dispatch();

    // reset
    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else
      rst_n = 1'b1;

    // flushes
    flush_valid = 1'b0;
    flush_thread = $urandom;
    flush_kind = $urandom;
    flush_checkpoint = $urandom;
    flush_rob_row = $urandom;
    if (branch_flush_thread >= 0) begin
      t = branch_flush_thread;
      entry = taken[t][branch_flush_index];
      flush_valid = 1'b1;
      flush_thread = t;
      flush_kind = 1'b0;
      flush_checkpoint = entry.ckpt;
      flush_rob_row = entry.row;
      taken[t][branch_flush_index].flushed = 1;
      while (taken[t].size() > branch_flush_index + 1)
        void'(taken[t].pop_back());
      branch_flush_thread = -1;
    end else if (thread_flush_thread >= 0) begin
      t = thread_flush_thread;
      if (taken[t].size() > 0)
        report_error($sformatf("bench: thread flush of thread %0d with rows still to commit", t));
      flush_valid = 1'b1;
      flush_thread = t;
      flush_kind = 1'b1;
      thread_flush_thread = -1;
    end

    // releases
    for (t = 0; t < 2; t++)
      for (int k = 0; k < 3; k++) begin
        amount = outstanding[t][k] > 4 ? 4 : outstanding[t][k];
        outstanding[t][k] -= amount;
        if (k == 0) release_issue[3 * t +: 3] = amount;
        if (k == 1) release_load[3 * t +: 3] = amount;
        if (k == 2) release_store[3 * t +: 3] = amount;
      end
    release_checkpoint_valid = 2'b00;
    release_checkpoint = $urandom;

    // commits, alternating between the threads
    commit_valid = 1'b0;
    commit_thread = $urandom;
    commit_rob_row = $urandom;
    commit_mask = $urandom;
    for (int k = 0; k < 2 && !commit_valid; k++) begin
      t = (cycle + k) % 2;
      if (commit_on[t] && taken[t].size() > 0 && !(flush_valid && flush_thread == t)) begin
        entry = taken[t][0];
        commit_valid = 1'b1;
        commit_thread = t;
        commit_rob_row = entry.row;
        commit_mask = entry.uop_valid;
        if (entry.flushed)
          commit_mask = entry.uop_valid & 4'((1 << (entry.branch_slot + 1)) - 1);
      end
    end

    // A thread flush that goes with the thread's last commit, once commit_ready takes it.
    if (flush_with_commit >= 0 && !flush_valid && commit_valid && commit_thread == flush_with_commit &&
        taken[flush_with_commit].size() == 1 && commit_ready === 1'b1) begin
      flush_valid = 1'b1;
      flush_thread = flush_with_commit;
      flush_kind = 1'b1;
      flush_with_commit = -1;
    end

    // decode
    decode_valid = 1'b0;
    for (int k = 0; k < 2 && !decode_valid; k++) begin
      t = (cycle + k) % 2;
      if (offers[t].size() > 0 && decode_ready[t] === 1'b1) begin
        decode_valid = 1'b1;
        drive_group(offers[t][0]);
      end
    end
    if (!decode_valid)
      drive_group(plain_group($urandom % 2, $urandom % 2));

    // configuration, fill and scan
    config_req_valid = config_requests.size() > 0;
    config_req_data = config_requests.size() > 0 ? config_requests[0] : {$urandom, $urandom};
    config_resp_ready = 1'b1;
    fill_in = '0;
    scan_enable = 1'b0;
    scan_in = $urandom;
  endfunction

  function automatic void drive_group(decode_group_t g);
    decode_thread = g.thread;
    decode_uop_valid = g.uop_valid;
    decode_src_valid = g.src_valid;
    decode_src_fp = g.src_fp;
    decode_src_index = g.src_index;
    decode_dst_valid = g.dst_valid;
    decode_dst_fp = g.dst_fp;
    decode_dst_index = g.dst_index;
    decode_branch = g.branch;
    decode_load = g.load;
    decode_store = g.store;
    decode_control = g.control;
  endfunction

  // Bookkeeping of the transfers that the coming edge makes.
  function automatic void note_transfers();
    int t;
    if (rst_n !== 1'b1)
      return;
    if (decode_valid && decode_ready[decode_thread] === 1'b1) begin
      t = decode_thread;
      group_table[next_gid % GROUP_RING] = offers[t].pop_front();
      sample.decode_gid = next_gid;
      next_gid++;
      last_progress = cycle;
    end
    if (commit_valid && commit_ready === 1'b1) begin
      t = commit_thread;
      void'(taken[t].pop_front());
      prior_commit_thread = last_commit_thread;
      last_commit_thread = t;
      last_progress = cycle;
    end
    if (config_req_valid && config_req_ready === 1'b1) begin
      void'(config_requests.pop_front());
      last_progress = cycle;
    end
    if (config_resp_valid === 1'b1 && config_resp_ready && expected_reads.size() > 0) begin
      if (expected_reads[0] >= 0 && config_resp_data[47:0] !== 48'(expected_reads[0]))
        report_error($sformatf("register %02h reads %0d, expected %0d", config_resp_data[55:48],
                               config_resp_data[47:0], expected_reads[0]));
      else if (expected_reads[0] == 0)
        zero_reads++;
      void'(expected_reads.pop_front());
    end
  endfunction

  // MAIN LOOP
  initial begin
    cycle = 0;
    errors = 0;
    next_gid = 0;
    last_progress = 0;
    states_peak = 0;
    zero_reads = 0;
    branch_flush_thread = -1;
    thread_flush_thread = -1;
    flush_with_commit = -1;
    last_commit_thread = -1;
    prior_commit_thread = -1;
    for (int t = 0; t < 2; t++) begin
      commit_on[t] = 0;
      for (int k = 0; k < 3; k++)
        outstanding[t][k] = 0;
    end
    first_state = new();
    states.push_back(first_state);
    rst_n = 1'b0;
    reset_cycles_left = 4;
    forever begin
      @(negedge clk);
      cycle++;
      sample_ports();
      if (!check_states())
        finish_run();
      drive_cycle();
      sample_ports();
      note_transfers();
      step_states();
      if (cycle > MAX_CYCLES) begin
        report_error("watchdog: the run did not end");
        finish_run();
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        report_error($sformatf("no progress for %0d cycles", STALL_LIMIT));
        finish_run();
      end
      ->cycle_done;
    end
  end

  // SEQUENCE HELPERS
  // Waits until decode has taken every offer and the unit has renamed and dispatched every group.
  task automatic settle();
    int limit;
    limit = 0;
    while ((offers[0].size() > 0 || offers[1].size() > 0 || states[0].input_queue[0].size() > 0 ||
            states[0].input_queue[1].size() > 0 || states[0].output_queue.size() > 0) && limit < 300) begin
      wait_cycles(1);
      limit++;
    end
    if (limit >= 300)
      report_error("bench: groups still waiting after 300 cycles");
    wait_cycles(2);
  endtask

  // Commits every row and waits until the walks, frees and releases are done.
  task automatic drain();
    int limit;
    commit_on[0] = 1;
    commit_on[1] = 1;
    settle();
    limit = 0;
    while ((taken[0].size() > 0 || taken[1].size() > 0 || !states[0].quiet() ||
            outstanding[0][0] + outstanding[0][1] + outstanding[0][2] +
            outstanding[1][0] + outstanding[1][1] + outstanding[1][2] > 0) && limit < 1000) begin
      wait_cycles(1);
      limit++;
    end
    if (limit >= 1000)
      report_error("bench: drain did not finish");
    wait_cycles(8);
  endtask

  task automatic branch_flush(int t, int index);
    if (index >= taken[t].size() || taken[t][index].ckpt < 0) begin
      report_error($sformatf("bench: row %0d of thread %0d holds no branch", index, t));
      return;
    end
    branch_flush_thread = t;
    branch_flush_index = index;
    while (branch_flush_thread >= 0)
      wait_cycles(1);
  endtask

  task automatic thread_flush(int t);
    thread_flush_thread = t;
    while (thread_flush_thread >= 0)
      wait_cycles(1);
  endtask

  task automatic read_occupancies_zero();
    int limit;
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++) begin
        config_requests.push_back({1'b0, 7'd0, 8'('h30 + 8 * t + r), 48'd0});
        expected_reads.push_back(0);
      end
    limit = 0;
    while ((config_requests.size() > 0 || expected_reads.size() > 0) && limit < 200) begin
      wait_cycles(1);
      limit++;
    end
    if (limit >= 200)
      report_error("bench: configuration reads did not finish");
  endtask

  // THREAD FLUSH AND THE OTHER THREAD'S QUEUED COMMITS
  // A walk of thread u takes the history buffer's read port every other edge, so the commit queue fills with
  // commits of both threads. Two kinds of round, each on both threads:
  //  - own commit behind: thread t's last commit, which retires four integer registers, goes with t's thread
  //    flush, which can leave a commit of u at the queue's head with t's behind it. The map must be loaded
  //    from the retirement map with t's commit applied, so a group of t taken from decode just after the
  //    flush reads that commit's tags.
  //  - other's commits only: t has no row, and its thread flush finds two commits of u queued. No commit of
  //    t is queued or being read, so a group of t taken from decode just after the flush is offered from
  //    edge f + 2.
  // The model checks every source tag and the edge at which each group is offered. The ports show the queue
  // full after the flush edge as commit_ready low in the cycle after it, and the threads of the last two
  // commits taken name its entries. Each kind must reach that state at least once on each thread.
  task automatic run_flush_queue_order();
    int t;
    int u;
    int kind;
    int older;
    int rows;
    int phase;
    int base;
    int limit;
    int reached [2][2];
    int tried [2][2];
    bit full_after;
    string what;
    foreach (reached[k, i]) begin
      reached[k][i] = 0;
      tried[k][i] = 0;
    end
    // Kind 0 takes 2 to 5 rows of u ahead of the branch, 1 to 3 rows of t and two starting phases on each
    // thread, kind 1 the same rows of u and phases.
    for (int round = 0; round < 64; round++) begin
      kind = round < 48 ? 0 : 1;
      t = round % 2;
      u = 1 - t;
      older = 2 + (round / 2) % 4;
      rows = 1 + (round / 8) % 3;
      phase = kind == 0 ? round / 24 : (round - 48) / 8;
      base = 1 + 4 * (round % 7);
      commit_on[0] = 0;
      commit_on[1] = 0;

      // rows of u ahead of its branch, the branch, and the wrong path that the walk frees
      for (int i = 0; i < older; i++)
        offers[u].push_back(plain_group(u, 0));
      offers[u].push_back(plain_group(u, 1));
      for (int i = 0; i < 16; i++)
        offers[u].push_back(plain_group(u, 0));
      if (kind == 0) begin
        for (int i = 0; i < rows - 1; i++)
          offers[t].push_back(plain_group(t, 0));
        offers[t].push_back(writing_group(t, base));
      end
      settle();
      branch_flush(u, older);
      wait_cycles(phase);
      commit_on[0] = 1;
      commit_on[1] = 1;

      if (kind == 0) begin
        flush_with_commit = t;
        limit = 0;
        while (flush_with_commit >= 0 && limit < 200) begin
          wait_cycles(1);
          limit++;
        end
        if (limit >= 200)
          report_error($sformatf("bench: thread %0d's flush did not go with its last commit", t));
      end else begin
        limit = 0;
        while (commit_ready !== 1'b0 && limit < 40) begin
          wait_cycles(1);
          limit++;
        end
        thread_flush(t);
      end
      offers[t].push_back(reading_group(t, base));
      wait_cycles(1);
      if (kind == 0)
        full_after = commit_ready === 1'b0 && last_commit_thread == t && prior_commit_thread == u;
      else
        full_after = commit_ready === 1'b0 && last_commit_thread == u && prior_commit_thread == u;
      tried[kind][t]++;
      if (full_after)
        reached[kind][t]++;
      drain();
    end

    for (kind = 0; kind < 2; kind++)
      for (int i = 0; i < 2; i++) begin
        if (kind == 0)
          what = "thread flush with its own commit behind the other thread's";
        else
          what = "thread flush with only the other thread's commits queued";
        $display("CHECK %s, queue full after it, thread %0d: %0d of %0d rounds", what, i, reached[kind][i],
                 tried[kind][i]);
        if (reached[kind][i] == 0)
          report_error($sformatf("no round of kind %0d on thread %0d left the commit queue full after the flush",
                                 kind, i));
      end
    read_occupancies_zero();
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flush_queue_order";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    wait_cycles(8);
    case (test_name)
      "flush_queue_order": run_flush_queue_order();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("CHECK occupancies read as zero after the drain: %0d", zero_reads);
    $display("NOTE model hypotheses at most %0d", states_peak);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
