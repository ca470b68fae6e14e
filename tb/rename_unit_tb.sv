// Self-checking top-level testbench of rename_unit, one test per +test= run.
`timescale 1ns/1ps

module rename_unit_tb;

  import rename_model_pkg::*;

  localparam int MAX_STATES = 256;
  localparam int STALL_LIMIT = 400;
  localparam int MAX_CYCLES = 20000;
  localparam int LONG_RUN_CYCLES = 40000;    // the run with an epoch of 65,535 cycles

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

  // STIMULUS SETTINGS
  string test_name;
  int    seed;
  bit    decode_on [2];
  int    decode_percent;
  int    uop_percent;
  int    dst_percent;
  int    fp_percent;
  int    src_percent;
  int    branch_percent;
  int    memory_percent;
  bit    full_groups;
  bit    bank_drain;
  int    dispatch_percent;
  bit    commit_on;
  int    commit_delay;
  int    release_percent;
  int    resolve_delay;
  int    mispredict_percent;
  int    thread_flush_per_mille;
  int    resp_ready_percent;
  bit    fill_on;
  int    reset_cycles_left;
  bit    release_beyond;
  bit    trace_on;
  int    cycles_out_of_reset;
  bit    first_after_reset;
  int    after_reset_transfers;
  bit    overflow_noted;
  int    states_peak;
  bit    release_beside_flush;
  int    stale_release [2][$];
  int    ready_branches [$];
  int    any_order_percent;
  bit    release_off [2];            // the thread releases no issue, load or store entries
  int    release_limit [2];          // most entries of each kind the thread releases in a cycle
  bit    decode_sticky;              // an offer that is not taken stays offered until taken or withdrawn
  decode_group_t directed [2][$];    // groups that decode offers next, per thread

  // BENCH STATE
  int    cycle;
  int    errors;
  int    next_gid;
  event  cycle_done;
  rename_model states [$];
  rename_model first_state;
  port_sample_t sample;

  typedef struct {
    int         gid;
    int         row;
    int         ckpt;
    int         branch_slot;
    logic [3:0] uop_valid;
    int         taken_cycle;
    int         state;              // 0 unresolved, 1 resolved, 2 flushed at its branch
    int         state_cycle;
  } taken_t;

  taken_t taken [2][$];
  int    outstanding [2][3];
  longint config_requests [$];
  int    expected_reads [$];      // value that each response must carry, -1 when the model alone checks it
  int    forced_flush_kind;
  int    forced_flush_thread;
  int    forced_flush_gid;          // branch flush of this group, or of the oldest unresolved branch when -1
  int    probe_gid;
  bit    probe_flushes;
  int    probe_flush_edge;
  int    probe_thread;
  int    probe_pending;
  int    restore_worst;
  int    restore_count;
  int    last_progress;
  int    dispatch_edge [int];
  logic [63:0] dispatch_sources [int];
  int    decode_edge [int];
  int    window_start;
  int    window_end;
  int    window_uops;
  int    window_groups [2];
  int    latency_worst;
  int    latency_count;
  int    back_to_back_misses;
  bit    back_to_back_check;
  int    bank_target;
  int    latest_tag [2][64];
  int    drain_zero_checks;
  int    value_checks;
  int    cycle_limit;
  int    row_owner [64];            // thread of the last group seen with each ROB row

  // DECODE OFFERS
  bit    held_valid [2];
  decode_group_t held_group [2];
  int    held_generation [2];
  bit    held_directed [2];
  int    offer_generation;          // flushes of the thread seen when the offered group was formed
  bit    offer_is_directed;
  int    directed_gid [2];          // group number of the last directed group taken, per thread
  int    withdrawn_offers;

  // THREAD FLUSH BEHIND COMMITS
  int    flush_after_commits [2];   // commits still to be taken before the thread flush, -1 when none waits
  int    flush_fault_slot [2];
  int    flush_wait [2];
  int    flush_waited_on_ready;     // cycles in which the last commit ahead of a thread flush met commit_ready low
  int    flushes_behind_commits;

  // PORT MONITOR
  // Kept from the ports alone, so that the core and decode drivers are checked against the rules that the
  // unit relies on: commits in rename order and never of a squashed row, no thread flush over a waiting
  // commit, no group formed before a flush taken after it, and no release of a flushed checkpoint.
  typedef struct {
    int row;
    int order;
  } live_row_t;

  live_row_t monitor_rows [2][$];
  int    monitor_ckpt_owner [32];
  int    monitor_ckpt_order [32];
  int    monitor_order;
  int    flush_count [2];
  bit    deliberate_release [2];    // a release beside a flush that the flush run sends on purpose
  int    deliberate_releases;
  int    pool_limit [3];            // bound on the dispatched issue, load and store entries of both threads

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // GROUP GENERATION
  function automatic decode_group_t make_group(int thread);
    decode_group_t g;
    int branch_slot;
    int index;
    g.thread = thread;
    for (int s = 0; s < 4; s++) begin
      g.uop_valid[s] = full_groups ? 1'b1 : chance(uop_percent);
      g.dst_valid[s] = chance(dst_percent);
      g.dst_fp[s] = chance(fp_percent);
      g.dst_index[5 * s +: 5] = $urandom;
      g.load[s] = chance(memory_percent);
      g.store[s] = !g.load[s] && chance(memory_percent);
      g.branch[s] = !g.uop_valid[s] && chance(20);
      g.control[32 * s +: 32] = $urandom;
      for (int n = 0; n < 2; n++) begin
        g.src_valid[2 * s + n] = chance(src_percent);
        g.src_fp[2 * s + n] = chance(fp_percent);
        g.src_index[5 * (2 * s + n) +: 5] = (chance(50) && s > 0) ? g.dst_index[5 * ($urandom % s) +: 5] : $urandom;
      end
    end
    if (chance(branch_percent)) begin
      branch_slot = $urandom % 4;
      if (g.uop_valid[branch_slot])
        g.branch[branch_slot] = 1'b1;
    end
    if (bank_drain) begin
      for (int s = 0; s < 4; s++) begin
        g.uop_valid[s] = 1'b1;
        g.dst_valid[s] = 1'b1;
        g.dst_fp[s] = 1'b0;
        g.branch[s] = 1'b0;
        index = $urandom % 32;
        for (int tries = 0; tries < 32 && latest_tag[thread][index] % 4 == bank_target; tries++)
          index = (index + 1) % 32;
        g.dst_index[5 * s +: 5] = index;
      end
    end
    return g;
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

  function automatic decode_group_t driven_group();
    decode_group_t g;
    g.thread = decode_thread;
    g.uop_valid = decode_uop_valid;
    g.src_valid = decode_src_valid;
    g.src_fp = decode_src_fp;
    g.src_index = decode_src_index;
    g.dst_valid = decode_dst_valid;
    g.dst_fp = decode_dst_fp;
    g.dst_index = decode_dst_index;
    g.branch = decode_branch;
    g.load = decode_load;
    g.store = decode_store;
    g.control = decode_control;
    return g;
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
    if (next.size() > MAX_STATES && !overflow_noted) begin
      $display("cycle %0d: note: %0d model states, kept %0d", cycle, next.size(), kept.size());
      overflow_noted = 1;
    end
    states = kept;
    if (states.size() > states_peak)
      states_peak = states.size();
  endfunction

  // CORE SIDE
  function automatic void record_dispatch();
    taken_t entry;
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
    entry.taken_cycle = cycle;
    entry.state = 0;
    entry.state_cycle = 0;
    taken[t].push_back(entry);
    for (int s = 0; s < 4; s++)
      if (d.uop_valid[s]) begin
        outstanding[t][0]++;
        if (d.load[s]) outstanding[t][1]++;
        if (d.store[s]) outstanding[t][2]++;
        if (d.dst_valid[s] && !d.dst_fp[s])
          latest_tag[t][d.dst_index[5 * s +: 5]] = dispatch_dst_tag[8 * s +: 8];
      end
    for (int k = 0; k < 3; k++)
      if (pool_limit[k] > 0 && outstanding[0][k] + outstanding[1][k] > pool_limit[k])
        report_error($sformatf("%s queue entries held by both threads reach %0d, above the pool of %0d",
                               k == 0 ? "issue" : k == 1 ? "load" : "store", outstanding[0][k] + outstanding[1][k],
                               pool_limit[k]));
    dispatch_edge[entry.gid] = cycle;
    dispatch_sources[entry.gid] = dispatch_src_tag;
    row_owner[entry.row] = t;
    if (decode_edge.exists(entry.gid) && cycle >= window_start && cycle < window_end) begin
      window_uops += count_ones4(d.uop_valid);
      window_groups[t]++;
      if (cycle - decode_edge[entry.gid] > latency_worst)
        latency_worst = cycle - decode_edge[entry.gid];
      latency_count++;
    end
    last_progress = cycle;
  endfunction

  function automatic void apply_branch_flush(int t, int index);
    taken[t][index].state = 2;
    taken[t][index].state_cycle = cycle;
    for (int i = index + 1; i < taken[t].size(); i++)
      if (release_beside_flush && taken[t][i].ckpt >= 0 && taken[t][i].state == 0) begin
        if (!release_checkpoint_valid[t]) begin
          release_checkpoint_valid[t] = 1'b1;
          release_checkpoint[5 * t +: 5] = taken[t][i].ckpt;
          deliberate_release[t] = 1'b1;
        end else
          stale_release[t].push_back(taken[t][i].ckpt);
      end
    while (taken[t].size() > index + 1)
      void'(taken[t].pop_back());
  endfunction

  function automatic void clear_core();
    for (int t = 0; t < 2; t++) begin
      taken[t].delete();
      for (int k = 0; k < 3; k++)
        outstanding[t][k] = 0;
    end
    config_requests.delete();
    expected_reads.delete();
    stale_release[0].delete();
    stale_release[1].delete();
    probe_pending = 0;
    for (int t = 0; t < 2; t++) begin
      held_valid[t] = 0;
      flush_after_commits[t] = -1;
      monitor_rows[t].delete();
      flush_count[t] = 0;
    end
    foreach (monitor_ckpt_owner[c])
      monitor_ckpt_owner[c] = -1;
  endfunction

  // The group that decode offers for thread t: one still held, a directed one, or a new one. A held group
  // formed before a flush of its thread is withdrawn, since it lies on the wrong path.
  function automatic decode_group_t next_offer(int t);
    decode_group_t g;
    if (held_valid[t] && held_generation[t] != flush_count[t]) begin
      held_valid[t] = 0;
      if (held_directed[t] && directed[t].size() > 0)
        void'(directed[t].pop_front());
      withdrawn_offers++;
    end
    if (held_valid[t]) begin
      offer_generation = held_generation[t];
      offer_is_directed = held_directed[t];
      return held_group[t];
    end
    offer_is_directed = directed[t].size() > 0;
    g = offer_is_directed ? directed[t][0] : make_group(t);
    offer_generation = flush_count[t];
    if (decode_sticky || offer_is_directed) begin
      held_valid[t] = 1;
      held_group[t] = g;
      held_generation[t] = offer_generation;
      held_directed[t] = offer_is_directed;
    end
    return g;
  endfunction

  function automatic void raise_thread_flush(int t, bit with_commit);
    flush_valid = 1'b1;
    flush_thread = t;
    flush_kind = 1'b1;
    release_checkpoint_valid[t] = 1'b0;
    stale_release[t].delete();
    while (taken[t].size() > with_commit)
      void'(taken[t].pop_back());
    flush_after_commits[t] = -1;
    flushes_behind_commits++;
    probe_pending = probe_flushes;
    probe_thread = t;
    probe_flush_edge = cycle;
  endfunction

  // ONE CYCLE OF STIMULUS, DRIVEN AT THE FALLING EDGE
  function automatic void drive_cycle();
    decode_group_t g;
    int t;
    int pick;
    int flush_done;
    int resolved;
    int amount;
    bit thread_flushed [2];

    // dispatch is taken ahead of any flush in this cycle
    dispatch_ready = chance(dispatch_percent);
    if (dispatch_valid === 1'b1 && dispatch_ready && states.size() > 0 && states[0].output_queue.size() > 0)
      record_dispatch();

    // reset
    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
      cycles_out_of_reset = 0;
    end else begin
      rst_n = 1'b1;
      cycles_out_of_reset++;
    end
    first_after_reset = cycles_out_of_reset == 2;

    // flush and branch resolution
    flush_valid = 1'b0;
    flush_thread = $urandom;
    flush_kind = $urandom;
    flush_checkpoint = $urandom;
    flush_rob_row = $urandom;
    release_checkpoint_valid = 2'b00;
    release_checkpoint = $urandom;
    deliberate_release[0] = 0;
    deliberate_release[1] = 0;
    thread_flushed[0] = 0;
    thread_flushed[1] = 0;
    flush_done = 0;
    if (forced_flush_kind >= 0) begin
      t = forced_flush_thread;
      if (forced_flush_kind == 1) begin
        flush_done = 1;
      end else begin
        for (int i = 0; i < taken[t].size() && !flush_done; i++)
          if (taken[t][i].ckpt >= 0 && taken[t][i].state == 0 &&
              (forced_flush_gid < 0 || taken[t][i].gid == forced_flush_gid)) begin
            flush_kind = 1'b0;
            flush_checkpoint = taken[t][i].ckpt;
            flush_rob_row = taken[t][i].row;
            apply_branch_flush(t, i);
            flush_done = 2;
          end
        if (!flush_done && forced_flush_gid >= 0)
          forced_flush_kind = -1;
      end
      if (flush_done == 1) begin
        flush_kind = 1'b1;
        taken[t].delete();
      end
      if (flush_done) begin
        flush_valid = 1'b1;
        flush_thread = t;
        thread_flushed[t] = 1;
        forced_flush_kind = -1;
        probe_pending = probe_flushes;
        probe_thread = t;
        probe_flush_edge = cycle;
      end
    end
    // Branches resolve oldest first, or in any order, so that a flush can leave older checkpoints live.
    for (t = 0; t < 2; t++) begin
      ready_branches.delete();
      for (int i = 0; i < taken[t].size(); i++)
        if (taken[t][i].ckpt >= 0 && taken[t][i].state == 0 && cycle - taken[t][i].taken_cycle >= resolve_delay)
          ready_branches.push_back(i);
      if (ready_branches.size() > 1 && chance(any_order_percent))
        ready_branches[0] = ready_branches[$urandom % ready_branches.size()];
      if (ready_branches.size() > 0 && !thread_flushed[t]) begin
        resolved = ready_branches[0];
        if (!flush_valid && chance(mispredict_percent)) begin
          flush_valid = 1'b1;
          flush_thread = t;
          flush_kind = 1'b0;
          flush_checkpoint = taken[t][resolved].ckpt;
          flush_rob_row = taken[t][resolved].row;
          thread_flushed[t] = 1;
          apply_branch_flush(t, resolved);
        end else if (!release_checkpoint_valid[t]) begin
          release_checkpoint_valid[t] = 1'b1;
          release_checkpoint[5 * t +: 5] = taken[t][resolved].ckpt;
          taken[t][resolved].state = 1;
          taken[t][resolved].state_cycle = cycle;
        end
      end
    end
    for (t = 0; t < 2; t++)
      if (stale_release[t].size() > 0 && !thread_flushed[t] && !release_checkpoint_valid[t]) begin
        release_checkpoint_valid[t] = 1'b1;
        release_checkpoint[5 * t +: 5] = stale_release[t].pop_front();
        deliberate_release[t] = 1'b1;
        stale_release[t].delete();
      end
    if (first_after_reset && !flush_valid) begin
      t = $urandom % 2;
      flush_valid = 1'b1;
      flush_thread = t;
      flush_kind = 1'b1;
      thread_flushed[t] = 1;
      taken[t].delete();
    end
    if (!flush_valid && ($urandom % 1000) < thread_flush_per_mille) begin
      t = $urandom % 2;
      flush_valid = 1'b1;
      flush_thread = t;
      flush_kind = 1'b1;
      thread_flushed[t] = 1;
      taken[t].delete();

      // The flush squashes the thread's checkpoints, so this edge releases none of them but on purpose.
      release_checkpoint_valid[t] = deliberate_release[t];
    end

    // releases of issue, load and store entries
    for (t = 0; t < 2; t++)
      for (int k = 0; k < 3; k++) begin
        if (release_percent >= 100) amount = 4;
        else amount = chance(release_percent) ? $urandom % 5 : 0;
        if (amount > outstanding[t][k] && !release_beyond && !first_after_reset) amount = outstanding[t][k];
        if (release_off[t] && !first_after_reset) amount = 0;
        if (amount > release_limit[t] && !first_after_reset) amount = release_limit[t];
        if (k == 0) release_issue[3 * t +: 3] = amount;
        if (k == 1) release_load[3 * t +: 3] = amount;
        if (k == 2) release_store[3 * t +: 3] = amount;
        outstanding[t][k] = outstanding[t][k] > amount ? outstanding[t][k] - amount : 0;
      end

    // commit
    commit_valid = 1'b0;
    commit_thread = $urandom;
    commit_rob_row = $urandom;
    commit_mask = $urandom;
    if (commit_on)
      for (int k = 0; k < 2 && !commit_valid; k++) begin
        t = (cycle + k) % 2;
        if (taken[t].size() > 0 && cycle - taken[t][0].taken_cycle >= commit_delay && flush_after_commits[t] != 0 &&
            (taken[t][0].ckpt < 0 || (taken[t][0].state != 0 && taken[t][0].state_cycle < cycle))) begin
          commit_valid = 1'b1;
          commit_thread = t;
          commit_rob_row = taken[t][0].row;
          commit_mask = taken[t][0].uop_valid;
          if (taken[t][0].state == 2)
            commit_mask = taken[t][0].uop_valid & 4'((1 << (taken[t][0].branch_slot + 1)) - 1);
          if (flush_after_commits[t] == 1)
            commit_mask = commit_mask & 4'((1 << flush_fault_slot[t]) - 1);
        end
      end

    // A thread flush that follows commits goes with the last of them, or later if it is not taken.
    for (t = 0; t < 2; t++)
      if (flush_after_commits[t] >= 0 && !flush_valid) begin
        flush_wait[t]++;
        if (flush_wait[t] > 100)
          flush_after_commits[t] = 0;
        if (flush_after_commits[t] == 0 && !(commit_valid && commit_thread == t))
          raise_thread_flush(t, 0);
        else if (flush_after_commits[t] == 1 && commit_valid && commit_thread == t && commit_ready === 1'b1)
          raise_thread_flush(t, 1);
        else if (flush_after_commits[t] == 1 && commit_valid && commit_thread == t)
          flush_waited_on_ready++;
      end

    // decode
    decode_valid = 1'b0;
    g = make_group($urandom % 2);
    offer_generation = flush_count[g.thread];
    offer_is_directed = 0;
    if (probe_pending == 2 && decode_on[probe_thread]) begin
      g = next_offer(probe_thread);
      decode_valid = 1'b1;
    end else begin
      pick = (cycle % 2 == 0) ? 0 : 1;
      if (!decode_on[pick] || decode_ready[pick] !== 1'b1) pick = 1 - pick;
      if (decode_on[pick] && chance(decode_percent) || first_after_reset) begin
        g = next_offer(pick);
        decode_valid = 1'b1;
      end
    end
    drive_group(g);

    // configuration, fill and scan
    config_req_valid = config_requests.size() > 0;
    config_req_data = config_requests.size() > 0 ? config_requests[0] : {$urandom, $urandom};
    config_resp_ready = chance(resp_ready_percent);
    for (int w = 0; w < 600; w += 32)
      fill_in[w +: 32] = fill_on ? $urandom : 32'd0;
    if (!fill_on) fill_in[576] = 1'b0;
    if (first_after_reset) begin
      fill_in[576] = 1'b1;
      dispatch_ready = 1'b1;
      config_resp_ready = 1'b1;
      if (config_requests.size() == 0) begin
        config_req_valid = 1'b1;
        config_req_data = {1'b0, 7'd0, 8'h2A, 48'd0};
        config_requests.push_back(config_req_data);
        expected_reads.push_back(-1);
      end
    end
    scan_enable = 1'b0;
    scan_in = $urandom;
  endfunction

  // Bookkeeping of the transfers that the edge after this point will make.
  function automatic void note_transfers();
    int t;
    if (rst_n !== 1'b1) begin
      clear_core();
      return;
    end
    monitor_edge();
    if (probe_pending == 2 && decode_valid && decode_thread == probe_thread && decode_ready[probe_thread] === 1'b1) begin
      probe_gid = next_gid;
      probe_pending = 3;
    end else if (probe_pending == 2)
      probe_pending = 0;
    if (probe_pending == 1)
      probe_pending = 2;
    if (first_after_reset)
      after_reset_transfers += (decode_valid && decode_ready[decode_thread] === 1'b1) +
                               (config_req_valid && config_req_ready === 1'b1) + flush_valid + fill_in[576];
    if (decode_valid && decode_ready[decode_thread] === 1'b1) begin
      foreach (states[i])
        if (states[i].oldest_group() <= next_gid - GROUP_RING)
          report_error($sformatf("bench: group %0d still held when its ring entry is reused", next_gid - GROUP_RING));
      group_table[next_gid % GROUP_RING] = driven_group();
      held_valid[decode_thread] = 0;
      if (offer_is_directed) begin
        void'(directed[decode_thread].pop_front());
        directed_gid[decode_thread] = next_gid;
      end
      sample.decode_gid = next_gid;
      decode_edge[next_gid] = cycle;
      next_gid++;
      last_progress = cycle;
    end
    if (commit_valid && commit_ready === 1'b1) begin
      t = commit_thread;
      void'(taken[t].pop_front());
      if (flush_after_commits[t] > 0)
        flush_after_commits[t]--;
      last_progress = cycle;
    end
    if (config_req_valid && config_req_ready === 1'b1) begin
      void'(config_requests.pop_front());
      last_progress = cycle;
    end
    if (config_resp_valid === 1'b1 && config_resp_ready) begin
      if (expected_reads.size() > 0) begin
        if (expected_reads[0] >= 0 && config_resp_data[47:0] !== 48'(expected_reads[0]))
          report_error($sformatf("register %02h reads %0d, expected %0d", config_resp_data[55:48],
                                 config_resp_data[47:0], expected_reads[0]));
        else if (expected_reads[0] == 0)
          drain_zero_checks++;
        else if (expected_reads[0] > 0)
          value_checks++;
        void'(expected_reads.pop_front());
      end
    end
  endfunction

  // Transfers at the coming edge, as the ports show them.
  function automatic void monitor_edge();
    int t;
    int c;
    int order;
    live_row_t entry;
    live_row_t kept [$];

    // commits
    if (commit_valid) begin
      t = commit_thread;
      if (monitor_rows[t].size() == 0 || monitor_rows[t][0].row != commit_rob_row)
        report_error($sformatf("core: commit of thread %0d row %0d, which is not the oldest live row of the thread",
                               t, commit_rob_row));
      if (flush_valid && flush_kind && flush_thread == t && commit_ready !== 1'b1)
        report_error($sformatf("core: thread flush of thread %0d taken while its commit of row %0d waits", t,
                               commit_rob_row));
      if (commit_ready === 1'b1 && monitor_rows[t].size() > 0 && monitor_rows[t][0].row == commit_rob_row)
        void'(monitor_rows[t].pop_front());
    end

    // dispatch
    if (dispatch_valid === 1'b1 && dispatch_ready) begin
      t = dispatch_thread;
      entry.row = dispatch_rob_row;
      entry.order = monitor_order;
      monitor_rows[t].push_back(entry);
      if (dispatch_checkpoint_valid === 1'b1) begin
        monitor_ckpt_owner[dispatch_checkpoint] = t;
        monitor_ckpt_order[dispatch_checkpoint] = monitor_order;
      end
      monitor_order++;
    end

    // decode
    if (decode_valid && decode_ready[decode_thread] === 1'b1 && offer_generation != flush_count[decode_thread])
      report_error($sformatf("decode: group of thread %0d formed before a flush of the thread is taken after it",
                             decode_thread));

    // flush
    if (flush_valid) begin
      t = flush_thread;
      flush_count[t]++;
      order = -1;
      if (!flush_kind) begin
        c = flush_checkpoint;
        if (monitor_ckpt_owner[c] == t)
          order = monitor_ckpt_order[c];
        else
          report_error($sformatf("core: branch flush of thread %0d names checkpoint %0d, which it does not hold",
                                 t, c));
      end
      if (flush_kind || order >= 0) begin
        foreach (monitor_rows[t][i])
          if (!flush_kind && monitor_rows[t][i].order <= order)
            kept.push_back(monitor_rows[t][i]);
        monitor_rows[t] = kept;
        foreach (monitor_ckpt_owner[k])
          if (monitor_ckpt_owner[k] == t && (flush_kind || monitor_ckpt_order[k] >= order))
            monitor_ckpt_owner[k] = -1;
      end
    end

    // checkpoint releases
    for (t = 0; t < 2; t++)
      if (release_checkpoint_valid[t]) begin
        c = release_checkpoint[5 * t +: 5];
        // A deliberate release may name a checkpoint already handed out again, so it leaves the record alone.
        if (deliberate_release[t])
          deliberate_releases++;
        else if (monitor_ckpt_owner[c] != t)
          report_error($sformatf("core: release of checkpoint %0d of thread %0d, which a flush named or squashed or which is not held",
                                 c, t));
        else
          monitor_ckpt_owner[c] = -1;
      end
  endfunction

  function automatic void measure_probe();
    if (probe_pending == 3 && dispatch_valid === 1'b1 && states.size() > 0 && states[0].output_queue.size() > 0 &&
        states[0].output_queue[0] == probe_gid) begin
      if (cycle - 1 - probe_flush_edge > restore_worst)
        restore_worst = cycle - 1 - probe_flush_edge;
      restore_count++;
      probe_pending = 0;
    end
  endfunction

  // MAIN LOOP
  initial begin
    cycle = 0;
    errors = 0;
    next_gid = 0;
    forced_flush_kind = -1;
    forced_flush_gid = -1;
    probe_pending = 0;
    probe_flushes = 1;
    restore_worst = 0;
    restore_count = 0;
    latency_worst = 0;
    latency_count = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_uops = 0;
    window_groups[0] = 0;
    window_groups[1] = 0;
    back_to_back_misses = 0;
    back_to_back_check = 0;
    drain_zero_checks = 0;
    value_checks = 0;
    cycle_limit = MAX_CYCLES;
    bank_target = 0;
    for (int t = 0; t < 2; t++)
      for (int e = 0; e < 64; e++)
        latest_tag[t][e] = 32 * t + (e % 32);
    foreach (row_owner[r])
      row_owner[r] = -1;
    withdrawn_offers = 0;
    flush_waited_on_ready = 0;
    flushes_behind_commits = 0;
    deliberate_releases = 0;
    monitor_order = 0;
    decode_sticky = 0;
    for (int t = 0; t < 2; t++) begin
      release_off[t] = 0;
      release_limit[t] = 4;
      flush_after_commits[t] = -1;
    end
    foreach (pool_limit[k])
      pool_limit[k] = 0;
    first_state = new();
    states.push_back(first_state);
    clear_core();
    rst_n = 1'b0;
    reset_cycles_left = 0;
    forever begin
      @(negedge clk);
      cycle++;
      sample_ports();
      if (!check_states())
        finish_run();
      measure_probe();
      if (back_to_back_check && cycle >= window_start && cycle < window_end && !(dispatch_valid === 1'b1))
        back_to_back_misses++;
      drive_cycle();
      sample_ports();
      if (trace_on)
        trace_cycle();
      note_transfers();
      step_states();
      if (cycle > cycle_limit) begin
        report_error("watchdog: the run did not end");
        finish_run();
      end
      if (cycle - last_progress > STALL_LIMIT && !quiet_now()) begin
        report_error($sformatf("no progress for %0d cycles with work outstanding", STALL_LIMIT));
        finish_run();
      end
      ->cycle_done;
    end
  end

  function automatic void trace_cycle();
    $display("T %0d rst %b | dec %b t%0d rdy %b | disp %b/%b t%0d row %0d | com %b/%b t%0d row %0d m %b | fl %b t%0d k%0d c%0d | rel %b | cfg %b%b %h | states %0d in %0d/%0d out %0d hold %0d/%0d %0d/%0d",
             cycle, rst_n, decode_valid, decode_thread, decode_ready, dispatch_valid, dispatch_ready, dispatch_thread,
             dispatch_rob_row, commit_valid, commit_ready, commit_thread, commit_rob_row, commit_mask, flush_valid,
             flush_thread, flush_kind, flush_checkpoint, release_checkpoint_valid, config_req_valid, config_req_ready, config_req_data[63:48], states.size(),
             states[0].input_queue[0].size(), states[0].input_queue[1].size(), states[0].output_queue.size(),
             states[0].hold_min[0], states[0].hold_max[0], states[0].hold_min[1], states[0].hold_max[1]);
  endfunction

  function automatic bit quiet_now();
    return states[0].quiet() && taken[0].size() == 0 && taken[1].size() == 0;
  endfunction

  // TEST SEQUENCES
  task automatic apply_reset(int cycles);
    reset_cycles_left = cycles;
    wait_cycles(cycles + 1);
  endtask

  task automatic config_write(int address, longint data);
    config_requests.push_back({1'b1, 7'd0, 8'(address), 48'(data)});
    expected_reads.push_back(-1);
  endtask

  task automatic config_write_expect(int address, longint data, int value);
    config_requests.push_back({1'b1, 7'd0, 8'(address), 48'(data)});
    expected_reads.push_back(value);
  endtask

  task automatic config_read(int address, bit expect_zero = 0);
    config_requests.push_back({1'b0, 7'd0, 8'(address), 48'd0});
    expected_reads.push_back(expect_zero ? 0 : -1);
  endtask

  task automatic config_expect(int address, int value);
    config_requests.push_back({1'b0, 7'd0, 8'(address), 48'd0});
    expected_reads.push_back(value);
  endtask

  task automatic wait_config();
    int limit;
    limit = 0;
    while ((config_requests.size() > 0 || expected_reads.size() > 0) && limit < 2000) begin
      wait_cycles(1);
      limit++;
    end
    wait_cycles(4);
  endtask

  task automatic set_caps(int value);
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++)
        config_write(8 * t + r, value);
    wait_config();
  endtask

  task automatic drain();
    int limit;
    decode_on[0] = 0;
    decode_on[1] = 0;
    commit_on = 1;
    dispatch_percent = 100;
    release_percent = 100;
    limit = 0;
    while ((!quiet_now() || outstanding[0][0] + outstanding[0][1] + outstanding[0][2] +
            outstanding[1][0] + outstanding[1][1] + outstanding[1][2] > 0) && limit < 3000) begin
      wait_cycles(1);
      limit++;
    end
    if (limit >= 3000)
      report_error("drain did not finish");
    wait_cycles(8);
  endtask

  task automatic read_occupancies();
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++)
        config_read('h30 + 8 * t + r);
  endtask

  task automatic read_counters(bit expect_zero);
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++)
        config_read('h30 + 8 * t + r, expect_zero);
    for (int a = 'h40; a <= 'h46; a++)
      config_read(a);
    wait_config();
  endtask

  task automatic traffic_defaults();
    decode_on[0] = 1;
    decode_on[1] = 1;
    decode_percent = 90;
    uop_percent = 85;
    dst_percent = 75;
    fp_percent = 25;
    src_percent = 70;
    branch_percent = 25;
    memory_percent = 20;
    full_groups = 0;
    bank_drain = 0;
    dispatch_percent = 85;
    commit_on = 1;
    commit_delay = 6;
    release_percent = 80;
    release_beyond = 0;
    release_beside_flush = 0;
    resolve_delay = 4;
    any_order_percent = 30;
    mispredict_percent = 0;
    thread_flush_per_mille = 0;
    resp_ready_percent = 80;
    fill_on = 1;
  endtask

  // Directed rounds: decode offers only the groups that a round pushes, and every entry is released at once.
  task automatic directed_defaults(int commit_after, int resolve_after);
    traffic_defaults();
    decode_on[0] = 0;
    decode_on[1] = 0;
    dispatch_percent = 100;
    release_percent = 100;
    commit_delay = commit_after;
    resolve_delay = resolve_after;
  endtask

  task automatic force_flush(int kind, int thread, int gid = -1);
    forced_flush_kind = kind;
    forced_flush_thread = thread;
    forced_flush_gid = gid;
    wait_cycles(1);
    while (forced_flush_kind >= 0)
      wait_cycles(1);
    forced_flush_gid = -1;
  endtask

  task automatic run_workload();
    full_groups = 1;
    dst_percent = 80;
    branch_percent = 20;
    dispatch_percent = 100;
    decode_percent = 100;
    release_percent = 100;
    commit_delay = 8;
    resp_ready_percent = 100;
    window_start = cycle + 100;
    window_end = cycle + 2100;
    wait_cycles(2200);
    for (int i = 0; i < 8; i++) begin
      force_flush(i % 2 == 0 ? 0 : 1, (i / 2) % 2);
      wait_cycles(20);
      config_read('h40);
      config_read('h41);
      wait_cycles(20);
    end
    drain();
    read_counters(1);
  endtask

  task automatic run_reset();
    dispatch_percent = 70;
    mispredict_percent = 10;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(150 + round * 37);
      config_read('h30);
      config_read('h2A);
      apply_reset(2 + round);
      wait_cycles(3);
    end
    wait_cycles(200);
    drain();
    read_counters(1);
  endtask

  task automatic run_flush();
    mispredict_percent = 30;
    thread_flush_per_mille = 15;
    branch_percent = 40;
    wait_cycles(600);

    // full output queue with dispatch held low
    mispredict_percent = 0;
    thread_flush_per_mille = 0;
    resolve_delay = 1000;
    dispatch_percent = 100;
    decode_on[1] = 0;
    wait_cycles(30);
    dispatch_percent = 0;
    wait_cycles(8);
    force_flush(0, 0);
    wait_cycles(3);
    dispatch_percent = 100;
    resolve_delay = 4;
    drain();
    read_counters(1);

    // Groups of four loads, then of mixed loads and stores, are dropped from a full output queue. Every entry
    // that dispatch took is released at once, so the occupancy read back is mostly that of the queued groups,
    // and a dropped group that returns a wrong count leaves it off for good.
    traffic_defaults();
    full_groups = 1;
    branch_percent = 60;
    release_percent = 100;
    resolve_delay = 1000;
    for (int i = 0; i < 4; i++) begin
      memory_percent = (i < 2) ? 100 : 50;
      decode_on[i % 2] = 1;
      decode_on[1 - i % 2] = 0;
      dispatch_percent = 100;
      wait_cycles(20);
      dispatch_percent = 0;
      wait_cycles(8);
      read_occupancies();
      force_flush(unresolved_branches(i % 2) > 0 ? i / 2 : 1, i % 2);
      wait_cycles(3);
      read_occupancies();
      dispatch_percent = 100;
      wait_cycles(6);
    end
    resolve_delay = 4;
    drain();
    read_counters(1);

    // thread flush with queued commits during a walk of the other thread
    traffic_defaults();
    resolve_delay = 30;
    commit_delay = 2;
    dispatch_percent = 100;
    wait_cycles(40);
    force_flush(0, 1);
    force_flush(1, 0);
    wait_cycles(20);

    // checkpoint releases beside flushes, two flushes of one thread during a walk
    resolve_delay = 3;
    mispredict_percent = 50;
    branch_percent = 60;
    release_beside_flush = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(30);
      force_flush(0, i % 2);
      force_flush(i % 3 == 0 ? 1 : 0, i % 2);
      wait_cycles(12);
      config_read('h40);
      config_read('h41);
    end
    mispredict_percent = 20;
    thread_flush_per_mille = 10;
    dispatch_percent = 60;
    wait_cycles(500);
    drain();
    read_counters(1);

    run_deep_flushes(16);
    run_row_rounds();
    run_flush_behind_commits();
    run_wrong_path();
    run_sequence_wrap();
    run_named_checkpoints();
  endtask

  function automatic int unresolved_branches(int t);
    int count;
    count = 0;
    foreach (taken[t][i])
      if (taken[t][i].ckpt >= 0 && taken[t][i].state == 0)
        count++;
    return count;
  endfunction

  // Youngest unresolved branch of thread t that is older than group `limit_gid` and has an older unresolved
  // branch of its own, or -1.
  function automatic int branch_before(int t, int limit_gid);
    int older;
    int found;
    older = 0;
    found = -1;
    foreach (taken[t][i])
      if (taken[t][i].ckpt >= 0 && taken[t][i].state == 0 && taken[t][i].gid < limit_gid) begin
        if (older > 0)
          found = taken[t][i].gid;
        older++;
      end
    return found;
  endfunction

  // Each round fills most of the ROB with one thread's groups, then flushes its branches from the youngest
  // down while the oldest stays unresolved, so that every kept row a few groups older than a flushed branch
  // is compared with it. Rounds end at different sequence numbers, so over the rounds the kept and
  // squashed rows differ from the branch in many bits of their sequence numbers.
  task automatic run_deep_flushes(int rounds);
    int t;
    int gid;
    int limit;
    int depth;
    // Rows, tags and checkpoints run out in these rounds, so a flush here says nothing of the restore latency.
    probe_flushes = 0;
    set_caps(255);
    traffic_defaults();
    full_groups = 1;
    dst_percent = 50;
    branch_percent = 40;
    dispatch_percent = 100;
    release_percent = 100;
    for (int round = 0; round < rounds; round++) begin
      t = round % 2;
      decode_on[t] = 1;
      decode_on[1 - t] = 0;
      decode_percent = 100;
      resolve_delay = 1000;
      commit_delay = 1000;
      limit = 0;
      depth = 40 + $urandom % 16;
      while (taken[t].size() < depth && limit < 120) begin
        wait_cycles(1);
        limit++;
      end

      // Flushes walk down the ROB, and new groups take the rows that each walk frees before the next flush,
      // so that a kept row that was freed is handed out again while it is still held.
      gid = branch_before(t, next_gid);
      while (gid >= 0) begin
        force_flush(0, t, gid);
        wait_cycles(6 + $urandom % 4);
        gid = branch_before(t, gid);
      end
      decode_on[t] = 0;
      wait_cycles(8);
      read_occupancies();
      wait_config();

      // the oldest checkpoint is still valid: flush to it, or resolve the branches in any order
      if (round % 4 < 2 && unresolved_branches(t) > 0)
        force_flush(0, t);
      any_order_percent = (round % 4 == 3) ? 70 : 0;
      resolve_delay = 2;
      commit_delay = 2;
      drain();
    end
    read_counters(1);
  endtask

  // Offers `count` groups of thread t, the first with a branch when `first_branch` is set, and waits until
  // decode has taken them.
  task automatic offer_groups(int t, int count, bit first_branch);
    int start;
    int limit;
    start = next_gid;
    limit = 0;
    decode_percent = 100;
    while (next_gid - start < count && limit < 400) begin
      branch_percent = (first_branch && next_gid == start) ? 100 : 0;
      decode_on[t] = 1;
      wait_cycles(1);
      limit++;
    end
    decode_on[t] = 0;
    branch_percent = 0;
  endtask

  task automatic settle();
    int limit;
    limit = 0;
    while ((states[0].input_queue[0].size() > 0 || states[0].input_queue[1].size() > 0 ||
            states[0].output_queue.size() > 0) && limit < 200) begin
      wait_cycles(1);
      limit++;
    end
    wait_cycles(2);
  endtask

  function automatic int lowest_unheld_row();
    bit held [64];
    foreach (held[r])
      held[r] = 0;
    for (int t = 0; t < 2; t++)
      foreach (taken[t][i])
        held[taken[t][i].row] = 1;
    foreach (held[r])
      if (!held[r])
        return r;
    return -1;
  endfunction

  function automatic int youngest_branch(int t);
    int gid;
    gid = -1;
    foreach (taken[t][i])
      if (taken[t][i].ckpt >= 0 && taken[t][i].state == 0)
        gid = taken[t][i].gid;
    return gid;
  endfunction

  // Offers groups of thread t one at a time until the lowest row that no group holds is at least `row`.
  task automatic fill_rows_to(int t, int row);
    int limit;
    limit = 0;
    while (lowest_unheld_row() >= 0 && lowest_unheld_row() < row && limit < 64) begin
      offer_groups(t, 1, 0);
      settle();
      limit++;
    end
  endtask

  task automatic release_everything();
    resolve_delay = 2;
    commit_delay = 2;
    drain();
  endtask

  // Directed rounds on ROB rows, walks and checkpoints. Rows and checkpoints are handed out lowest first in
  // practice, so a count of groups decides which row or checkpoint is picked next, though nothing checked
  // here depends on it.
  task automatic run_row_rounds();
    int t;
    int limit;
    probe_flushes = 0;
    set_caps(255);
    traffic_defaults();
    decode_on[0] = 0;
    decode_on[1] = 0;
    full_groups = 1;
    dst_percent = 25;
    dispatch_percent = 100;
    release_percent = 100;

    // branch flush of the oldest group while the next row is already picked
    for (int round = 0; round < 4; round++) begin
      t = round % 2;
      resolve_delay = 1000;
      commit_delay = 1000;
      offer_groups(t, 13 + round, 1);
      settle();
      force_flush(0, t);
      wait_cycles(10);
      read_occupancies();
      wait_config();
      release_everything();
    end

    // A branch flush of thread 1 squashes rows above a single free row, which is the row picked next.
    // Thread 0's oldest group and thread 1's second hold unresolved branches, so that only thread 1's
    // first group commits.
    resolve_delay = 1000;
    commit_delay = 1000;
    offer_groups(0, 24, 1);
    settle();
    fill_rows_to(0, 33);
    offer_groups(1, 1, 0);
    offer_groups(1, 1, 1);
    offer_groups(1, 12, 0);
    settle();
    commit_delay = 2;
    wait_cycles(8);
    commit_delay = 1000;
    offer_groups(0, 1, 0);
    settle();
    force_flush(0, 1);
    wait_cycles(20);
    read_occupancies();
    wait_config();
    release_everything();
    read_counters(1);

    // every row in use while both threads offer groups of other sizes
    dst_percent = 45;
    fp_percent = 35;
    branch_percent = 20;
    resolve_delay = 1000;
    commit_delay = 1000;
    decode_on[0] = 1;
    decode_on[1] = 1;
    decode_percent = 100;
    limit = 0;
    while (taken[0].size() + taken[1].size() < 64 && limit < 300) begin
      wait_cycles(1);
      limit++;
    end
    wait_cycles(16);
    read_occupancies();
    wait_config();
    if (youngest_branch(0) >= 0)
      force_flush(0, 0, youngest_branch(0));
    wait_cycles(40);
    read_occupancies();
    wait_config();
    release_everything();
    read_counters(1);

    // Thread flush while the next row picked is one that the same thread used before. The thread then
    // takes 62 rows, so that every other row is handed out before the picked one comes round again, and
    // both threads stream until every free tag has been handed out again.
    t = row_owner[60] >= 0 ? row_owner[60] : 0;
    dst_percent = 25;
    fp_percent = 25;
    resolve_delay = 1000;
    commit_delay = 1000;
    offer_groups(t, 46, 0);
    settle();
    fill_rows_to(t, 60);
    force_flush(1, t);
    wait_cycles(30);
    read_occupancies();
    offer_groups(t, 62, 0);
    settle();
    read_occupancies();
    wait_config();
    release_everything();
    dst_percent = 100;
    fp_percent = 30;
    resolve_delay = 2;
    commit_delay = 2;
    decode_on[0] = 1;
    decode_on[1] = 1;
    wait_cycles(300);
    drain();
    read_counters(1);

    // rows of one thread renamed 80 cycles apart, then a branch flush between them
    dst_percent = 50;
    for (t = 0; t < 2; t++) begin
      resolve_delay = 1000;
      commit_delay = 1000;
      offer_groups(t, 1, 1);
      settle();
      wait_cycles(80);
      offer_groups(t, 2, 0);
      settle();
      force_flush(0, t);
      wait_cycles(12);
      read_occupancies();
      wait_config();
      release_everything();
    end
    read_counters(1);

    // A thread flush walks twenty rows while the other thread commits every cycle. The walk takes every
    // other read, so its rows are free well before the reads.
    resolve_delay = 1000;
    commit_delay = 1000;
    offer_groups(0, 20, 1);
    settle();
    commit_delay = 2;
    decode_on[1] = 1;
    decode_percent = 100;
    wait_cycles(30);
    force_flush(1, 0);
    wait_cycles(70);
    read_occupancies();
    wait_config();
    release_everything();
    read_counters(1);

    // thread 1 takes the upper checkpoints while thread 0 holds the lower ones
    resolve_delay = 1000;
    commit_delay = 1000;
    for (int i = 0; i < 20; i++)
      offer_groups(0, 1, 1);
    for (int i = 0; i < 10; i++)
      offer_groups(1, 1, 1);
    settle();
    read_occupancies();
    wait_config();
    any_order_percent = 50;
    release_everything();
    read_counters(1);
  endtask

  task automatic run_caps();
    int alone;
    config_write('h29, 64);
    config_write('h2A, 2);
    for (int r = 0; r < 7; r++)
      config_write(8 + r, 255);
    wait_config();

    // thread 1 streams alone, then beside a thread 0 that is capped out
    decode_on[0] = 0;
    dispatch_percent = 100;
    decode_percent = 100;
    release_percent = 100;
    memory_percent = 30;
    commit_delay = 4;
    window_start = cycle + 20;
    window_end = cycle + 220;
    wait_cycles(230);
    alone = window_groups[1];
    drain();
    window_groups[1] = 0;

    // Thread 0's issue cap is written as 0, which stores 4, and its entries are not released, so that it
    // stops after its first group.
    config_write('h03, 0);
    release_off[0] = 1;
    wait_config();
    decode_on[0] = 1;
    decode_on[1] = 1;
    decode_percent = 100;
    window_start = cycle + 20;
    window_end = cycle + 220;
    wait_cycles(230);
    $display("CHECK %s: %0d alone, %0d beside capped thread 0", "thread 1 groups per window", alone,
             window_groups[1]);
    if (window_groups[1] < alone - 2)
      report_error("thread 1 slowed down beside a capped thread 0");
    config_write('h03, 32);
    release_off[0] = 0;
    wait_config();
    drain();

    // the controller moves caps over several epochs, down to the floors and back
    config_write('h28, 220);
    for (int r = 0; r < 7; r++) begin
      config_write(r, reset_cap_of(r));
      config_write(8 + r, reset_cap_of(r));
      config_write('h20 + r, 1 + r % 3);
      config_write('h10 + r, least_level(r) + r % 2);
      config_write('h18 + r, least_level(r) + 1);
    end
    config_write('h2A, 3);
    wait_config();
    traffic_defaults();
    memory_percent = 30;
    for (int e = 0; e < 8; e++) begin
      wait_cycles(50);
      for (int r = 0; r < 7; r++) begin
        config_read(r);
        config_read(8 + r);
      end
      config_read('h40);
      config_read('h42);
      config_read('h43);
      wait_config();
    end
    config_write('h28, 0);
    wait_cycles(300);
    for (int r = 0; r < 7; r++) begin
      config_read(r);
      config_read(8 + r);
    end

    // thread 0 takes the priority, with a new epoch length in mid-epoch
    config_write('h28, 150);
    config_write('h2A, 1);
    config_write('h29, 48);
    wait_config();
    for (int e = 0; e < 4; e++) begin
      wait_cycles(60);
      for (int r = 0; r < 7; r++) begin
        config_read(r);
        config_read(8 + r);
      end
      config_read('h41);
      config_read('h42);
      wait_config();
    end

    // thread 0 above target with its caps one above their floors, so that its room and not the delta
    // bounds each move
    // The controller is stopped while the caps are written, so that no move of the last epoch overwrites them.
    config_write('h2A, 0);
    config_write('h28, 0);
    wait_config();
    wait_cycles(6);
    for (int r = 0; r < 7; r++)
      config_write(r, least_level(r) + 1 + r % 2);
    config_write('h2A, 1);
    wait_config();
    wait_cycles(110);
    for (int r = 0; r < 7; r++) begin
      config_read(r);
      config_read(8 + r);
    end
    wait_config();

    config_write('h2A, 0);
    for (int r = 0; r < 7; r++) begin
      config_write(r, reset_cap_of(r));
      config_write(8 + r, reset_cap_of(r));
    end
    wait_config();
    drain();
    read_counters(1);
  endtask

  function automatic int reset_cap_of(int r);
    return reset_cap(r);
  endfunction

  task automatic run_config();
    config_write('h29, 5);
    decode_on[0] = 0;
    decode_on[1] = 0;
    resp_ready_percent = 60;
    for (int a = 0; a < 256; a++)
      config_read(a);
    wait_config();
    for (int a = 0; a < 256; a++) begin
      if (a == 'h29)
        continue;
      if (a == 'h2A)
        config_write(a, 'h2);
      else if (a == 'h2B)
        config_write(a, 'hfe);
      else
        config_write(a, {$urandom, $urandom});
      config_read(a);
    end
    wait_config();
    config_write('h2A, 0);
    for (int slot = 0; slot < 4; slot++) begin
      config_write_expect('h2B, 'hf0 + 4 * slot + 3, 4 * slot + 3);
      config_expect('h2B, 4 * slot + 3);
    end
    config_write('h2B, 0);
    config_write('h46, 1);
    config_write('h46, 0);
    config_read('h46);
    config_read('h29);
    wait_config();
    set_caps(255);
    traffic_defaults();
    resp_ready_percent = 30;
    for (int i = 0; i < 40; i++) begin
      config_read($urandom % 'h48);
      config_write('h20 + $urandom % 7, $urandom % 4);
    end
    wait_cycles(200);
    drain();
    read_counters(1);
    release_beyond = 1;
    wait_cycles(6);
    release_beyond = 0;
    read_counters(1);
  endtask

  task automatic run_parity();
    drain();
    config_write('h2B, 1);
    config_read('h2B);
    wait_config();
    traffic_defaults();
    branch_percent = 100;
    resolve_delay = 1000;
    decode_on[1] = 0;
    wait_cycles(12);
    decode_on[0] = 0;
    wait_cycles(10);
    force_flush(0, 0);
    decode_on[0] = 1;
    decode_on[1] = 1;
    resolve_delay = 4;
    branch_percent = 25;
    wait_cycles(100);
    config_read('h2B);
    config_read('h44);
    config_read('h46);
    wait_config();
    drain();
    read_counters(0);

    config_write('h2B, 2);
    wait_config();
    traffic_defaults();
    wait_cycles(100);
    drain();
    read_counters(0);
    config_write('h46, 1);
    config_read('h46);
    wait_config();

    config_write('h2B, 2);
    wait_config();
    traffic_defaults();
    commit_delay = 40;
    wait_cycles(10);
    force_flush(1, 0);
    force_flush(1, 1);
    commit_delay = 6;
    wait_cycles(150);
    drain();
    read_counters(0);

    // error counters and flag after a reset
    apply_reset(2);
    wait_cycles(4);
    for (int a = 'h44; a <= 'h46; a++)
      config_read(a);
    wait_config();
    run_slot_errors();
  endtask

  // HISTORY-BUFFER ERRORS IN EVERY SLOT
  // Each slot gets an error twice, in a row that commits and in a row that a thread flush walks, on
  // alternating threads. The row writes two integer and two FP registers and loses their four tags. The bad
  // commit writes no retirement map entry, so a group after the thread flush must read the reset tags. At the
  // end each thread takes every tag left of one class, and a group that needs one more must wait.
  task automatic run_slot_errors();
    decode_group_t g;
    int t;
    int gid;
    int tag;
    int count;
    int left;
    int need;
    int groups [2];
    int tags_left [2];
    int limit;
    string kind;
    string class_name;
    probe_flushes = 0;
    set_caps(255);
    count = 0;
    for (int slot = 0; slot < 4; slot++)
      for (int walk = 0; walk < 2; walk++) begin
        t = (slot + walk) % 2;
        kind = walk ? "walk" : "commit";
        directed_defaults(walk ? 1000 : 2, 1000);
        config_write_expect('h2B, 4 * slot + 2, 4 * slot + 2);
        config_expect('h2B, 4 * slot + 2);
        wait_config();

        // row with the error, committed or walked
        g = plain_group(t);
        g.dst_valid = 4'b1111;
        g.dst_fp = 4'b1100;
        g.dst_index = {5'd11, 5'd10, 5'd9, 5'd8};
        offer_directed(t, g, gid);
        settle();
        expect_dispatched(gid, 1, "row with a history-buffer error");
        if (walk) begin
          force_flush(1, t);
          release_everything();
        end else begin
          release_everything();
          force_flush(1, t);
        end

        // the map after the flush
        g = plain_group(t);
        g.src_valid = 8'hff;
        g.src_fp = 8'hf0;
        for (int k = 0; k < 8; k++)
          g.src_index[5 * k +: 5] = 5'(8 + k / 2);
        offer_directed(t, g, gid);
        settle();
        expect_dispatched(gid, 1, "group after the flush");
        if (dispatch_sources.exists(gid))
          for (int k = 0; k < 8; k++) begin
            tag = 32 * t + 8 + k / 2;
            if (dispatch_sources[gid][8 * k +: 8] !== 8'(tag))
              report_error($sformatf("slot %0d error, %s: source %0d of thread %0d reads tag %0d, not the reset tag %0d",
                                     slot, kind, k, t, dispatch_sources[gid][8 * k +: 8], tag));
          end
        release_everything();

        // counter, flag and slot bits
        count++;
        config_expect('h2B, 4 * slot);
        config_expect('h44, 0);
        config_expect('h45, count);
        config_expect('h46, 1);
        for (int r = RES_INT; r <= RES_ROB; r++)
          config_expect('h30 + 8 * t + r, 0);
        config_read('h40 + t);
        wait_config();
        if (config_parity_error !== 1'b1)
          report_error($sformatf("slot %0d error, %s: config_parity_error is %b, not set", slot, kind,
                                 config_parity_error));
        config_write('h46, 1);
        config_expect('h46, 0);
        wait_config();
        if (config_parity_error !== 1'b0)
          report_error($sformatf("config_parity_error is %b after the flag was cleared", config_parity_error));
      end

    // every tag left, thread 0 integer and thread 1 FP
    directed_defaults(1000, 1000);
    tags_left[0] = INT_RENAME_REGS - 2 * count;
    tags_left[1] = FP_TAG_COUNT - 64 - 2 * count;
    for (int c = 0; c < 2; c++) begin
      left = tags_left[c];
      groups[c] = 0;
      while (left > 0) begin
        need = left < 4 ? left : 4;
        g = plain_group(c);
        g.dst_valid = 4'((1 << need) - 1);
        g.dst_fp = c == 1 ? 4'b1111 : 4'b0000;
        g.dst_index = $urandom;
        directed[c].push_back(g);
        left -= need;
        groups[c]++;
      end
      g = plain_group(c);
      g.dst_valid = 4'b0001;
      g.dst_fp = c == 1 ? 4'b1111 : 4'b0000;
      directed[c].push_back(g);
    end
    limit = 0;
    while ((directed[0].size() > 0 || directed[1].size() > 0 || taken[0].size() < groups[0] ||
            taken[1].size() < groups[1]) && limit < 300) begin
      for (int c = 0; c < 2; c++)
        decode_on[c] = directed[c].size() > 0;
      wait_cycles(1);
      limit++;
    end
    decode_on[0] = 0;
    decode_on[1] = 0;
    wait_cycles(30);
    for (int c = 0; c < 2; c++) begin
      class_name = c == 0 ? "integer" : "FP";
      if (taken[c].size() != groups[c] || directed[c].size() > 0)
        report_error($sformatf("thread %0d renamed %0d groups, not the %0d that take the %s tags left", c,
                               taken[c].size(), groups[c], class_name));
      config_expect('h30 + 8 * c + (c == 0 ? RES_INT : RES_FP), tags_left[c]);
    end
    wait_config();
    force_flush(1, 0);
    force_flush(1, 1);
    release_everything();
    read_counters(1);
  endtask

  task automatic run_contention();
    branch_percent = 50;
    resolve_delay = 12;
    mispredict_percent = 25;
    commit_delay = 1;
    dispatch_percent = 100;
    release_percent = 100;
    wait_cycles(1200);

    // every checkpoint in use by both threads, resolved in any order
    branch_percent = 100;
    resolve_delay = 60;
    any_order_percent = 70;
    mispredict_percent = 10;
    commit_delay = 4;
    wait_cycles(500);
    drain();
    read_counters(1);
  endtask

  task automatic run_back_to_back();
    set_caps(255);
    config_write('h29, 65535);
    wait_config();
    decode_on[1] = 0;
    full_groups = 1;
    dst_percent = 75;
    decode_percent = 100;
    dispatch_percent = 100;
    release_percent = 100;
    commit_delay = 6;
    branch_percent = 10;
    back_to_back_check = 1;
    window_start = cycle + 10;
    window_end = cycle + 810;
    wait_cycles(820);
    back_to_back_check = 0;

    // Thread 0 goes on committing a group of four every cycle until its count in the epoch of 65,535 cycles
    // stops at 65,535. A short length then ends the epoch at once.
    cycle_limit = LONG_RUN_CYCLES;
    for (int limit = 0; limit < 17000 && states[0].run_low[0] < 65535; limit++)
      wait_cycles(1);
    config_expect('h40, 65535);
    wait_config();
    config_write('h29, 16);
    wait_config();
    config_expect('h42, 65535);
    drain();
    read_counters(1);
  endtask

  task automatic run_bank();
    int in_bank;
    set_caps(255);
    bank_drain = 1;
    bank_target = 0;
    dispatch_percent = 100;
    commit_delay = 2;
    release_percent = 100;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(50);
      in_bank = 0;
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < 32; e++)
          if (latest_tag[t][e] % 4 == bank_target)
            in_bank++;
      if (in_bank >= 48)
        break;
    end
    $display("BANK integer registers mapped into bank %0d: %0d", bank_target, in_bank);
    bank_drain = 0;
    full_groups = 1;
    dst_percent = 100;
    fp_percent = 0;
    wait_cycles(400);

    // every FP rename register in use, then groups of four FP destinations
    fp_percent = 100;
    commit_delay = 40;
    wait_cycles(300);
    commit_delay = 2;
    fp_percent = 60;
    wait_cycles(150);
    drain();
    read_counters(1);
  endtask

  // DIRECTED GROUPS
  function automatic decode_group_t plain_group(int t);
    decode_group_t g;
    g.thread = t;
    g.uop_valid = 4'b1111;
    g.src_valid = '0;
    g.src_fp = '0;
    g.src_index = '0;
    g.dst_valid = '0;
    g.dst_fp = '0;
    g.dst_index = '0;
    g.branch = '0;
    g.load = '0;
    g.store = '0;
    g.control = {$urandom, $urandom, $urandom, $urandom};
    return g;
  endfunction

  function automatic decode_group_t store_group(int t, int stores);
    decode_group_t g;
    g = plain_group(t);
    for (int s = 0; s < stores; s++)
      g.store[s] = 1'b1;
    return g;
  endfunction

  function automatic decode_group_t load_group(int t);
    decode_group_t g;
    g = plain_group(t);
    g.load = 4'b1111;
    return g;
  endfunction

  // Offers group g of thread t and waits until decode has taken it.
  task automatic offer_directed(int t, decode_group_t g, output int gid);
    int limit;
    directed[t].push_back(g);
    decode_on[t] = 1;
    decode_percent = 100;
    limit = 0;
    while (directed[t].size() > 0 && limit < 400) begin
      wait_cycles(1);
      limit++;
    end
    decode_on[t] = 0;
    gid = directed_gid[t];
    if (limit >= 400)
      report_error($sformatf("directed group of thread %0d was not taken by decode", t));
  endtask

  task automatic offer_all_directed(int limit_cycles);
    int limit;
    decode_percent = 100;
    for (int t = 0; t < 2; t++)
      decode_on[t] = directed[t].size() > 0;
    limit = 0;
    while (limit < limit_cycles) begin
      wait_cycles(1);
      for (int t = 0; t < 2; t++)
        decode_on[t] = directed[t].size() > 0;
      limit++;
    end
  endtask

  function automatic int taken_index(int t, int gid);
    foreach (taken[t][i])
      if (taken[t][i].gid == gid)
        return i;
    return -1;
  endfunction

  function automatic void expect_dispatched(int gid, bit dispatched, string what);
    if (dispatch_edge.exists(gid) != dispatched)
      report_error($sformatf("%s: group %0d %s", what, gid, dispatched ? "was not renamed" : "was renamed"));
  endfunction

  task automatic reset_configuration(bit pools = 0);
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++) begin
        config_write(8 * t + r, reset_cap(r));
        config_write('h10 + 8 * t + r, reset_floor(r));
      end
    for (int r = 0; r < 7; r++)
      config_write('h20 + r, 1);
    config_write('h28, 0);
    config_write('h29, 1024);
    config_write('h2A, 0);
    if (pools)
      for (int r = RES_ISSUE; r <= RES_STORE; r++)
        config_write('h2C + r - RES_ISSUE, pool_of(r));
    wait_config();
  endtask

  // The controller moves `delta` of resource `res` from thread 1 to thread 0 at the end of each short epoch,
  // down to thread 1's floor, and is then stopped.
  task automatic move_cap_to_thread0(int res, int delta_value);
    for (int r = 0; r < 7; r++)
      config_write('h20 + r, r == res ? delta_value : 0);
    config_write('h28, 1000);
    config_write('h29, 16);
    config_write('h2A, 1);
    wait_config();
    wait_cycles(60);
    config_write('h2A, 0);
    wait_config();
  endtask

  // QUEUE POOLS
  // A group of four uops of thread t that needs `count` entries of queue resource res.
  function automatic decode_group_t pool_group(int t, int res, int count);
    decode_group_t g;
    g = plain_group(t);
    if (res == RES_ISSUE)
      g.uop_valid = 4'((1 << count) - 1);
    if (res == RES_LOAD)
      g.load = 4'((1 << count) - 1);
    if (res == RES_STORE)
      g.store = 4'((1 << count) - 1);
    return g;
  endfunction

  // Thread 1 fills the pool of resource res to six entries below its size. Two empty groups then stall in
  // the output queue while thread 0's group of four and a second group of four wait behind them, so that
  // when dispatch resumes thread 0's group is renamed at one edge, leaving two entries, and the second group
  // is tried at the next. The second group must wait for releases.
  task automatic pool_after_thread0(int res, int second_thread);
    int size;
    int held;
    int count;
    int first_gid;
    int second_gid;
    decode_group_t g;
    size = pool_of(res);
    release_off[0] = 1;
    release_off[1] = 1;
    held = 0;
    while (held < size - 6) begin
      count = size - 6 - held < 4 ? size - 6 - held : 4;
      directed[1].push_back(pool_group(1, res, count));
      held += count;
    end
    offer_all_directed(size / 4 + 6);
    settle();

    dispatch_percent = 0;
    g = plain_group(1);
    g.uop_valid = 4'b0000;
    directed[1].push_back(g);
    directed[1].push_back(g);
    offer_all_directed(6);
    offer_directed(0, pool_group(0, res, 4), first_gid);
    offer_directed(second_thread, pool_group(second_thread, res, 4), second_gid);
    wait_cycles(2);
    dispatch_percent = 100;
    wait_cycles(12);
    expect_dispatched(first_gid, 1, "thread 0's group that takes the pool to two below its size");
    expect_dispatched(second_gid, 0, "group of four at the edge after thread 0's group, two entries left");
    if (outstanding[0][res - RES_ISSUE] + outstanding[1][res - RES_ISSUE] != size - 2)
      report_error($sformatf("both threads hold %0d entries of resource %0d, expected %0d",
                             outstanding[0][res - RES_ISSUE] + outstanding[1][res - RES_ISSUE], res, size - 2));
    release_off[0] = 0;
    release_off[1] = 0;
    drain();
    expect_dispatched(second_gid, 1, "group of four after the pool's releases");
  endtask

  task automatic run_pool();
    int gid;
    decode_group_t g;
    drain();
    reset_configuration();
    directed_defaults(2, 4);
    for (int k = 0; k < 3; k++)
      pool_limit[k] = pool_of(RES_ISSUE + k);

    // Thread 1 holds its cap of 16 stores, and the controller then moves four store entries to thread 0,
    // so that the caps of 20 and 12 add up to more than the pool of 32.
    release_off[0] = 1;
    release_off[1] = 1;
    for (int i = 0; i < 4; i++)
      offer_directed(1, store_group(1, 4), gid);
    settle();
    config_write('h18 + RES_STORE, 12);
    move_cap_to_thread0(RES_STORE, 1);
    config_read(RES_STORE);
    config_read(8 + RES_STORE);

    // thread 0 takes what the pool leaves, 16 stores, and its last group waits under a cap of 20
    for (int i = 0; i < 5; i++)
      directed[0].push_back(store_group(0, 4));
    offer_all_directed(30);
    gid = directed_gid[0];
    expect_dispatched(gid, 0, "store pool shared with thread 1's 16 stores");
    if (outstanding[0][2] != 16)
      report_error($sformatf("thread 0 holds %0d stores beside thread 1's 16, expected 16", outstanding[0][2]));
    config_read('h30 + RES_STORE);
    config_read('h38 + RES_STORE);
    wait_config();
    release_off[1] = 0;
    wait_cycles(20);
    expect_dispatched(gid, 1, "store pool after thread 1's release");
    release_off[0] = 0;
    drain();

    // programmed caps of 24 and 24 above the store pool, both threads offering six groups of four stores
    reset_configuration();
    config_write(RES_STORE, 24);
    config_write(8 + RES_STORE, 24);
    wait_config();
    release_off[0] = 1;
    release_off[1] = 1;
    for (int i = 0; i < 12; i++)
      directed[i % 2].push_back(store_group(i % 2, 4));
    offer_all_directed(40);
    if (outstanding[0][2] + outstanding[1][2] != 32)
      report_error($sformatf("both threads hold %0d stores under caps of 24, expected the pool of 32",
                             outstanding[0][2] + outstanding[1][2]));
    config_read('h30 + RES_STORE);
    config_read('h38 + RES_STORE);
    wait_config();
    release_off[0] = 0;
    release_off[1] = 0;
    drain();

    // issue queue pool of 64, then load queue pool of 48, with caps of 255
    set_caps(255);
    release_off[0] = 1;
    release_off[1] = 1;
    for (int i = 0; i < 28; i++) begin
      g = plain_group(i % 2);
      if (i % 2)
        g.uop_valid = 4'b0011;
      directed[i % 2].push_back(g);
    end
    offer_all_directed(40);
    if (outstanding[0][0] + outstanding[1][0] < 61)
      report_error($sformatf("both threads hold %0d issue entries, expected the pool of 64 or nearly",
                             outstanding[0][0] + outstanding[1][0]));
    read_occupancies();
    wait_config();
    release_off[0] = 0;
    release_off[1] = 0;
    drain();

    // groups of two uops beside 60 issue entries of a thread that has nothing more to rename
    for (int t = 0; t < 2; t++) begin
      release_off[0] = 1;
      release_off[1] = 1;
      for (int i = 0; i < 15; i++)
        directed[1 - t].push_back(plain_group(1 - t));
      offer_all_directed(30);
      for (int i = 0; i < 3; i++) begin
        g = plain_group(t);
        g.uop_valid = 4'b0011;
        directed[t].push_back(g);
      end
      offer_all_directed(20);
      expect_dispatched(directed_gid[t], 0, "third group of two uops beside 60 issue entries");
      release_off[0] = 0;
      release_off[1] = 0;
      drain();
    end

    release_off[0] = 1;
    release_off[1] = 1;
    for (int i = 0; i < 16; i++)
      directed[i % 2].push_back(load_group(i % 2));
    offer_all_directed(40);
    if (outstanding[0][1] + outstanding[1][1] != 48)
      report_error($sformatf("both threads hold %0d loads, expected the pool of 48",
                             outstanding[0][1] + outstanding[1][1]));
    read_occupancies();
    wait_config();
    release_off[0] = 0;
    release_off[1] = 0;
    drain();

    // A store pool written as 20 below the 32 stores held: no store is taken until the sum is at most 16,
    // while groups without stores go on.
    reset_configuration();
    config_write(RES_STORE, 24);
    wait_config();
    release_off[0] = 1;
    release_off[1] = 1;
    for (int i = 0; i < 8; i++)
      directed[i % 2].push_back(store_group(i % 2, 4));
    offer_all_directed(30);
    config_write('h2E, 20);
    config_read('h2E);
    wait_config();
    offer_directed(0, store_group(0, 4), gid);
    for (int i = 0; i < 3; i++)
      directed[1].push_back(plain_group(1));
    offer_all_directed(20);
    expect_dispatched(gid, 0, "store pool written below the stores held");
    expect_dispatched(directed_gid[1], 1, "group without stores beside a full store pool");
    release_percent = 20;
    release_off[1] = 0;
    for (int limit = 0; limit < 200 && outstanding[1][2] > 0; limit++)
      wait_cycles(1);
    wait_cycles(8);
    expect_dispatched(gid, 1, "store pool written below the stores held, after thread 1's release");
    release_off[0] = 0;
    release_percent = 100;
    drain();

    // pool sizes written below 4 store 4, and a group of four stores and four loads still goes through
    config_write('h2C, 0);
    config_write('h2D, 3);
    config_write('h2E, 1);
    for (int a = 'h2C; a <= 'h2E; a++)
      config_read(a);
    wait_config();
    release_off[0] = 1;
    offer_directed(0, store_group(0, 4), gid);
    settle();
    expect_dispatched(gid, 1, "store pool written as 1");
    offer_directed(0, load_group(0), gid);
    wait_cycles(10);
    expect_dispatched(gid, 0, "issue pool written as 0 beside four issue entries held");
    release_off[0] = 0;
    wait_cycles(10);
    expect_dispatched(gid, 1, "issue pool written as 0 after the release");
    config_write('h2E, 255);
    config_read('h2E);
    reset_configuration(1);
    drain();

    // Thread 0 holds the whole store pool under a cap of 32 and takes each store that returns with a group of
    // one store, while thread 1 waits with a group of two. Thread 1's claim on the pool stops thread 0 for an
    // edge, so that two entries come free.
    config_write(RES_STORE, 32);
    config_write(8 + RES_STORE, 32);
    wait_config();
    g = plain_group(0);
    g.uop_valid = 4'b0001;
    g.store = 4'b0001;
    for (int i = 0; i < 100; i++)
      directed[0].push_back(g);
    release_off[0] = 1;
    decode_on[0] = 1;
    decode_percent = 100;
    for (int limit = 0; limit < 100 && outstanding[0][2] < 32; limit++)
      wait_cycles(1);
    release_limit[0] = 1;
    release_off[0] = 0;
    wait_cycles(10);
    g = plain_group(1);
    g.uop_valid = 4'b0011;
    g.store = 4'b0011;
    offer_directed(1, g, gid);
    wait_cycles(20);
    expect_dispatched(gid, 1, "two stores beside a thread that takes each returned store");
    if (dispatch_edge.exists(gid))
      $display("CHECK %s: %0d", "cycles from decode to dispatch of the two-store group beside the stream",
               dispatch_edge[gid] - decode_edge[gid]);
    if (directed[0].size() == 0)
      report_error("bench: thread 0's stream of one-store groups ran out");
    directed[0].delete();
    decode_on[0] = 0;
    release_limit[0] = 4;
    reset_configuration(1);
    drain();

    // pool space at the edge after a group of thread 0, with caps above every pool
    set_caps(255);
    for (int r = RES_ISSUE; r <= RES_STORE; r++)
      for (int second = 1; second >= 0; second--)
        pool_after_thread0(r, second);
    reset_configuration(1);
    foreach (pool_limit[k])
      pool_limit[k] = 0;
    drain();
    read_counters(1);
  endtask

  // CAPS AND FLOORS BELOW ONE GROUP'S NEED
  task automatic run_least_caps();
    int gid;
    int first;
    drain();
    reset_configuration();
    directed_defaults(2, 4);

    // every cap and floor written below its least value
    for (int t = 0; t < 2; t++)
      for (int r = 0; r < 7; r++) begin
        config_write(8 * t + r, (t + r) % 4);
        config_read(8 * t + r);
        config_write('h10 + 8 * t + r, 3 - (t + r) % 4);
        config_read('h10 + 8 * t + r);
      end
    config_write(RES_INT, 'h103);
    config_read(RES_INT);
    reset_configuration();

    // Thread 1's store floor and cap written as 2 store 4, and the controller lowers the cap to that floor.
    config_write('h18 + RES_STORE, 2);
    config_write(8 + RES_STORE, 2);
    config_read(8 + RES_STORE);
    config_write(8 + RES_STORE, 16);
    wait_config();
    move_cap_to_thread0(RES_STORE, 20);
    config_read(RES_STORE);
    config_read(8 + RES_STORE);
    wait_config();

    // a group of four stores waits for thread 1's two held stores, then goes through
    release_off[1] = 1;
    offer_directed(1, store_group(1, 2), gid);
    offer_directed(1, store_group(1, 4), gid);
    wait_cycles(20);
    expect_dispatched(gid, 0, "four stores beside two held under a store cap of 4");
    release_off[1] = 0;
    wait_cycles(10);
    expect_dispatched(gid, 1, "four stores under a store cap of 4 after the release");

    // A cap written below what the thread holds stops only groups that need that resource.
    release_off[0] = 1;
    offer_directed(0, load_group(0), gid);
    offer_directed(0, load_group(0), gid);
    settle();
    config_write(RES_LOAD, 4);
    config_read('h30 + RES_LOAD);
    wait_config();
    offer_directed(0, plain_group(0), gid);
    wait_cycles(8);
    expect_dispatched(gid, 1, "group without loads under a load cap below the loads held");
    offer_directed(0, load_group(0), gid);
    wait_cycles(8);
    expect_dispatched(gid, 0, "four loads under a load cap below the loads held");
    release_off[0] = 0;
    wait_cycles(10);
    expect_dispatched(gid, 1, "four loads after the release");
    config_write(RES_LOAD, reset_cap(RES_LOAD));
    wait_config();

    // checkpoint and ROB caps written as 0 store 1
    full_groups = 1;
    resolve_delay = 1000;
    config_write(8 + RES_CKPT, 0);
    config_read(8 + RES_CKPT);
    wait_config();
    offer_groups(1, 1, 1);
    first = next_gid - 1;
    offer_groups(1, 1, 1);
    gid = next_gid - 1;
    wait_cycles(20);
    expect_dispatched(first, 1, "branch under a checkpoint cap written as 0");
    expect_dispatched(gid, 0, "second branch under a checkpoint cap of 1");
    resolve_delay = 2;
    wait_cycles(20);
    expect_dispatched(gid, 1, "second branch after the first resolved");
    config_write(8 + RES_ROB, 0);
    config_read(8 + RES_ROB);
    wait_config();
    offer_groups(1, 6, 0);
    settle();
    expect_dispatched(next_gid - 1, 1, "groups under a ROB cap written as 0");
    reset_configuration();
    drain();
    read_counters(1);
  endtask

  // ISSUE POOL OF 255
  // Thread 0 keeps every issue entry while it renames and commits groups of four uops under an issue pool and
  // an issue cap of 255. After 63 groups it holds 252 entries, and its next group, which would take the count
  // past 255, waits for releases.
  task automatic run_full_issue_pool();
    int gid;
    drain();
    reset_configuration();
    config_write('h2C, 255);
    config_write(RES_ISSUE, 255);
    wait_config();
    directed_defaults(2, 4);
    release_off[0] = 1;
    for (int i = 0; i < 64; i++)
      directed[0].push_back(plain_group(0));
    offer_all_directed(90);
    gid = directed_gid[0];
    expect_dispatched(gid, 0, "group of four beside 252 issue entries under an issue cap of 255");
    if (outstanding[0][0] != 252)
      report_error($sformatf("thread 0 holds %0d issue entries after 63 groups of four, expected 252",
                             outstanding[0][0]));
    config_expect('h30 + RES_ISSUE, 252);
    wait_config();
    release_off[0] = 0;
    wait_cycles(10);
    expect_dispatched(gid, 1, "group of four after thread 0's issue entries were released");
    reset_configuration(1);
    drain();
    read_counters(1);
  endtask

  // THREAD FLUSH BEHIND COMMITS
  // A branch flush of one thread starts a walk, so the other thread's commits take turns with it and meet
  // commit_ready low. That thread then commits a few rows, the last of them a faulting row with a partial
  // mask, and raises a thread flush with the last commit, or as soon after as it is taken.
  task automatic run_flush_behind_commits();
    int walker;
    int flusher;
    int waited;
    int limit;
    probe_flushes = 1;
    waited = flush_waited_on_ready;
    drain();
    reset_configuration();
    for (int round = 0; round < 6; round++) begin
      walker = round % 2;
      flusher = 1 - walker;
      traffic_defaults();
      decode_on[0] = 0;
      decode_on[1] = 0;
      full_groups = 1;
      dst_percent = 40;
      dispatch_percent = 100;
      release_percent = 100;
      resolve_delay = 1000;
      commit_delay = 1000;
      offer_groups(walker, 20, 1);
      offer_groups(flusher, 16, 0);
      settle();
      commit_delay = 2;
      force_flush(0, walker);
      flush_fault_slot[flusher] = 1 + $urandom % 4;
      flush_wait[flusher] = 0;
      flush_after_commits[flusher] = 2 + round;
      decode_on[flusher] = 1;
      limit = 0;
      while (flush_after_commits[flusher] >= 0 && limit < 200) begin
        wait_cycles(1);
        limit++;
      end
      wait_cycles(20);
      decode_on[flusher] = 0;
      release_everything();
    end
    $display("CHECK %s: %0d", "cycles a last commit ahead of a thread flush met commit_ready low",
             flush_waited_on_ready - waited);
    if (flush_waited_on_ready == waited)
      report_error("no commit ahead of a thread flush met commit_ready low");
    read_counters(1);
  endtask

  // WRONG-PATH GROUP AT DECODE
  // Thread t's input queue is full behind a full output queue, and decode holds a wrong-path group when the
  // branch flush comes. Decode withdraws it, and the corrected group reads every register that the branch
  // row's younger slots and the wrong path wrote.
  task automatic run_wrong_path();
    decode_group_t g;
    int branch_gid;
    int gid;
    int limit;
    int withdrawn;
    withdrawn = withdrawn_offers;
    drain();
    reset_configuration();
    for (int round = 0; round < 4; round++) begin
      int t;
      t = round % 2;
      traffic_defaults();
      decode_on[0] = 0;
      decode_on[1] = 0;
      dispatch_percent = 100;
      release_percent = 100;
      resolve_delay = 1000;
      commit_delay = 1000;
      g = plain_group(t);
      g.dst_valid = 4'b1101;
      g.dst_index = {5'd3, 5'd2, 5'd0, 5'd1};
      g.branch[1] = 1'b1;
      offer_directed(t, g, branch_gid);
      settle();
      dispatch_percent = 0;
      for (int i = 0; i < 4; i++) begin
        g = plain_group(t);
        g.dst_valid = 4'b1111;
        g.dst_fp = 4'(round);
        for (int s = 0; s < 4; s++)
          g.dst_index[5 * s +: 5] = 5'(1 + (i + s) % 7);
        offer_directed(t, g, gid);
      end
      g = plain_group(t);
      g.dst_valid = 4'b1111;
      g.dst_index = {5'd7, 5'd6, 5'd5, 5'd4};
      directed[t].push_back(g);
      decode_on[t] = 1;
      wait_cycles(4);
      if (decode_ready[t] !== 1'b0 || directed[t].size() != 1)
        report_error("bench: the wrong-path group is not waiting at a full input queue");
      force_flush(0, t, branch_gid);
      g = plain_group(t);
      g.src_valid = 8'hff;
      g.src_fp = {4'(round), 4'(round)};
      for (int k = 0; k < 8; k++)
        g.src_index[5 * k +: 5] = 5'(k);
      directed[t].push_back(g);
      dispatch_percent = 100;
      limit = 0;
      while (directed[t].size() > 0 && limit < 100) begin
        wait_cycles(1);
        limit++;
      end
      decode_on[t] = 0;
      settle();
      expect_dispatched(directed_gid[t], 1, "corrected group after the flush");
      release_everything();
    end
    $display("CHECK %s: %0d", "wrong-path offers withdrawn", withdrawn_offers - withdrawn);
    if (withdrawn_offers - withdrawn < 4)
      report_error("decode withdrew fewer wrong-path groups than flushes");
    read_counters(1);
  endtask

  // SEQUENCE NUMBERS BEHIND A STALLED ROW
  // A load row of thread t stays uncommitted while six branch flushes pass, each with 20 wrong-path rows
  // behind the branch and five kept rows ahead of it. Done four times on thread 0 and twice on thread 1,
  // so that the rows of a round lie at many places of the sequence number range.
  task automatic run_sequence_wrap();
    decode_group_t g;
    int t;
    int gid;
    drain();
    reset_configuration();
    for (int pass = 0; pass < 6; pass++) begin
      t = pass < 4 ? 0 : 1;
      traffic_defaults();
      decode_on[0] = 0;
      decode_on[1] = 0;
      full_groups = 1;
      dst_percent = 10;
      dispatch_percent = 100;
      release_percent = 100;
      resolve_delay = 1000;
      commit_delay = 1000;
      config_write(8 * t + RES_ROB, 64);
      wait_config();
      g = plain_group(t);
      g.load[0] = 1'b1;
      g.dst_valid = 4'b0011;
      g.dst_index = {5'd0, 5'd0, 5'd9, 5'd8};
      offer_directed(t, g, gid);
      for (int round = 0; round < 6; round++) begin
        offer_groups(t, 1, 1);
        offer_groups(t, 4, 0);
        offer_groups(t, 1, 1);
        gid = next_gid - 1;
        offer_groups(t, 20, 0);
        settle();
        if (taken_index(t, gid) < 0)
          report_error($sformatf("branch group %0d of thread %0d was not renamed behind the stalled row", gid, t));
        force_flush(0, t, gid);
        wait_cycles(4);
      end
      read_occupancies();
      wait_config();
      release_everything();
    end
    reset_configuration();
    read_counters(1);
  endtask

  // NAMED CHECKPOINTS
  // Twenty mispredicted branches in a row under a checkpoint cap of 16, then a checkpoint freed by a flush
  // that is the only free one, so that the next branch of the thread takes it and a flush restores that
  // branch's map.
  task automatic run_named_checkpoints();
    int t;
    int other;
    int gid;
    int index;
    int named;
    drain();
    reset_configuration();
    for (int pass = 0; pass < 2; pass++) begin
      t = pass;
      other = 1 - t;
      traffic_defaults();
      decode_on[0] = 0;
      decode_on[1] = 0;
      full_groups = 1;
      dst_percent = 30;
      dispatch_percent = 100;
      release_percent = 100;
      resolve_delay = 1000;
      commit_delay = 2;
      for (int round = 0; round < 20; round++) begin
        offer_groups(t, 1, 1);
        gid = next_gid - 1;
        for (int i = 0; i < round % 3; i++)
          offer_groups(t, 1, $urandom % 2);
        settle();
        if (taken_index(t, gid) < 0)
          report_error($sformatf("branch %0d of thread %0d, mispredicted branch %0d in a row, was not renamed", gid,
                                 t, round + 1));
        force_flush(0, t, gid);
        wait_cycles(2);
      end
      config_read('h30 + 8 * t + RES_CKPT);
      wait_config();
      release_everything();

      resolve_delay = 1000;
      commit_delay = 1000;
      for (int i = 0; i < 16; i++)
        offer_groups(other, 1, 1);
      for (int i = 0; i < 16; i++)
        offer_groups(t, 1, 1);
      gid = next_gid - 1;
      settle();
      index = taken_index(t, gid);
      named = index >= 0 ? taken[t][index].ckpt : -1;
      force_flush(0, t, gid);
      dst_percent = 100;
      offer_groups(t, 2, 0);
      dst_percent = 30;
      offer_groups(t, 1, 1);
      gid = next_gid - 1;
      settle();
      index = taken_index(t, gid);
      if (index < 0 || taken[t][index].ckpt != named)
        report_error($sformatf("branch %0d of thread %0d did not take checkpoint %0d, the only free one", gid, t,
                               named));
      dst_percent = 100;
      offer_groups(t, 3, 0);
      settle();
      force_flush(0, t, gid);
      src_percent = 100;
      offer_groups(t, 2, 0);
      settle();
      read_occupancies();
      wait_config();
      release_everything();
    end
    read_counters(1);
  endtask

  task automatic run_random();
    for (int phase = 0; phase < 5; phase++) begin
      decode_percent = 40 + $urandom % 61;
      uop_percent = 50 + $urandom % 51;
      dst_percent = 30 + $urandom % 71;
      fp_percent = $urandom % 60;
      branch_percent = $urandom % 60;
      memory_percent = $urandom % 40;
      dispatch_percent = 30 + $urandom % 71;
      commit_delay = 1 + $urandom % 20;
      release_percent = 30 + $urandom % 71;
      resolve_delay = 1 + $urandom % 20;
      mispredict_percent = $urandom % 40;
      thread_flush_per_mille = $urandom % 20;
      resp_ready_percent = 30 + $urandom % 71;
      any_order_percent = $urandom % 80;
      decode_sticky = chance(50);
      if (chance(50))
        config_write($urandom % 16, 8 + $urandom % 60);
      if (chance(40)) begin
        config_write('h29, 16 + $urandom % 80);
        config_write('h28, $urandom % 300);
        config_write('h2A, 1 + 2 * ($urandom % 2));
      end
      config_read($urandom % 'h48);
      if (chance(30))
        config_write('h2B, 4 * ($urandom % 4) + 1 + $urandom % 2);
      if (chance(20))
        apply_reset(1 + $urandom % 3);
      wait_cycles(200 + $urandom % 200);
    end
    drain();
    read_counters(1);
  endtask

  // DRAINED STATE
  // Every run ends here. After a drain one thread takes every ROB row, every checkpoint and every free tag,
  // so that one that a commit, walk or flush did not return to its free list shows as a group that is never
  // renamed. A thread flush gives them back, and after the next drain every occupancy must read zero.
  task automatic check_drained();
    int t;
    int free_int;
    int free_fp;
    int free_rows;
    int free_checkpoints;
    int int_left;
    int fp_left;
    int count;
    int limit;
    decode_group_t g;
    release_everything();

    // plain offers and releases
    decode_sticky = 0;
    held_valid[0] = 0;
    held_valid[1] = 0;
    release_off[0] = 0;
    release_off[1] = 0;
    release_limit[0] = 4;
    release_limit[1] = 4;
    probe_flushes = 0;
    resp_ready_percent = 100;

    // The controller is stopped before the caps are written, so that no move of its last epoch overwrites them.
    config_write('h2A, 0);
    config_write('h2B, 0);
    wait_config();
    t = $urandom % 2;
    for (int r = RES_ISSUE; r <= RES_STORE; r++)
      config_write('h2C + r - RES_ISSUE, pool_of(r));
    for (int r = 0; r < 7; r++)
      config_write(8 * t + r, 255);
    wait_config();

    // Free lists as the model has them. Only history-buffer parity errors may have lost tags, and those of a
    // group dropped before dispatch showed them are counted as taken without a number.
    free_int = -states[0].unknown_int;
    free_fp = -states[0].unknown_fp;
    free_rows = -states[0].unknown_row;
    free_checkpoints = -states[0].unknown_ckpt;
    for (int tag = 0; tag < INT_TAG_COUNT; tag++)
      free_int += !states[0].tag_live[0][tag];
    for (int tag = 0; tag < FP_TAG_COUNT; tag++)
      free_fp += !states[0].tag_live[1][tag];
    for (int r = 0; r < 64; r++)
      free_rows += !states[0].row_live[r];
    for (int c = 0; c < 32; c++)
      free_checkpoints += !states[0].ckpt_live[c];
    $display("CHECK %s: %0d integer tags, %0d FP tags, %0d rows, %0d checkpoints", "free after the drain", free_int,
             free_fp, free_rows, free_checkpoints);
    if (free_rows != 64 || free_checkpoints != 32 ||
        (states[0].hb_errors == 0 && (free_int != INT_RENAME_REGS || free_fp != FP_TAG_COUNT - 64)))
      report_error("bench: the model's free lists after the drain differ from those after reset");

    // integer destinations first, then FP, and a branch in every other group
    directed_defaults(1000, 1000);
    decode_percent = 100;
    int_left = free_int;
    fp_left = free_fp;
    for (int i = 0; i < free_rows; i++) begin
      g = plain_group(t);
      g.src_valid = $urandom;
      g.src_fp = $urandom;
      g.src_index = {$urandom, $urandom};
      g.dst_index = $urandom;
      count = int_left > 0 ? int_left : fp_left;
      if (count > 4)
        count = 4;
      g.dst_valid = 4'((1 << count) - 1);
      g.dst_fp = int_left > 0 ? 4'b0000 : 4'b1111;
      if (int_left > 0)
        int_left -= count;
      else
        fp_left -= count;
      if (i % 2 == 0 && i < 2 * free_checkpoints)
        g.branch[$urandom % 4] = 1'b1;
      directed[t].push_back(g);
    end
    limit = 0;
    while (taken[t].size() < free_rows && limit < 4 * free_rows) begin
      decode_on[t] = directed[t].size() > 0;
      wait_cycles(1);
      limit++;
    end
    decode_on[t] = 0;
    if (taken[t].size() < free_rows)
      report_error($sformatf("drained: thread %0d renamed %0d of the %0d groups that take every free row, tag and checkpoint",
                             t, taken[t].size(), free_rows));
    config_expect('h30 + 8 * t + RES_INT, free_int);
    config_expect('h30 + 8 * t + RES_FP, free_fp);
    config_expect('h30 + 8 * t + RES_ROB, free_rows);
    config_expect('h30 + 8 * t + RES_CKPT, free_checkpoints);
    wait_config();

    directed[t].delete();
    force_flush(1, t);
    release_everything();
    read_counters(1);
  endtask

  // RUN CONTROL
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    traffic_defaults();
    decode_on[0] = 0;
    decode_on[1] = 0;
    reset_cycles_left = 4;
    wait_cycles(8);
    traffic_defaults();
    case (test_name)
      "workload": run_workload();
      "reset": run_reset();
      "flush": run_flush();
      "caps": begin
        run_caps();
        run_pool();
        run_least_caps();
        run_full_issue_pool();
      end
      "config": run_config();
      "parity": run_parity();
      "contention": run_contention();
      "back_to_back": run_back_to_back();
      "bank": run_bank();
      "random": run_random();
      "pool": run_pool();
      "least_caps": run_least_caps();
      "flush_behind_commits": run_flush_behind_commits();
      "wrong_path": run_wrong_path();
      "sequence_wrap": run_sequence_wrap();
      "named_checkpoints": run_named_checkpoints();
      "issue_pool_full": run_full_issue_pool();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    check_drained();
    finish_run();
  end


  function automatic void finish_run();
    real rate;
    string names [CAT_COUNT];
    names[CAT_READY] = "readies and valids";
    names[CAT_DISPATCH] = "dispatch groups";
    names[CAT_ALLOCATION] = "tag, row and checkpoint picks";
    names[CAT_CONFIG] = "configuration responses";
    names[CAT_PARITY] = "parity error flag";
    names[CAT_FILL] = "fill bus";
    names[CAT_RESET] = "outputs in reset";
    if (states.size() > 0)
      for (int c = 0; c < CAT_COUNT; c++)
        $display("CHECK %s: %0d", names[c], states[0].checks[c]);
    $display("CHECK %s: %0d", "drained counters at zero", drain_zero_checks);
    $display("CHECK %s: %0d", "register reads at an expected value", value_checks);
    $display("NOTE model hypotheses at most %0d", states_peak);
    if (test_name == "workload") begin
      rate = real'(window_uops) / real'(window_end - window_start);
      $display("FIGURE uops_per_cycle %0.3f", rate);
      $display("FIGURE rename_latency_cycles %0d", latency_worst);
      $display("FIGURE restore_latency_cycles %0d", restore_worst);
      if (rate < 3.8) report_error($sformatf("renamed %0.3f uops per cycle, below 3.8", rate));
      if (latency_worst > 4 || latency_count == 0) report_error("rename latency above 4 or not measured");
      if (restore_worst > 4 || restore_count == 0) report_error("restore latency above 4 or not measured");
    end
    $display("CHECK %s: %0d", "thread flushes behind commits", flushes_behind_commits);
    $display("CHECK %s: %0d", "releases beside flushes on purpose", deliberate_releases);
    if (test_name == "flush" || test_name == "workload" || test_name == "flush_behind_commits")
      $display("CHECK %s: %0d (worst %0d)", "restore latency probes", restore_count, restore_worst);
    if ((test_name == "flush" || test_name == "flush_behind_commits") && restore_worst > 4)
      report_error($sformatf("restore latency %0d above 4", restore_worst));
    if (test_name == "back_to_back") begin
      $display("CHECK %s: %0d missed cycles", "one group per cycle", back_to_back_misses);
      if (back_to_back_misses > 0) report_error("thread 0 did not dispatch a group every cycle");
    end
    if (test_name == "reset")
      $display("CHECK %s: %0d", "transfers just after reset", after_reset_transfers);
    if (test_name == "caps")
      $display("CHECK %s: %0d groups of thread 1 in the last window", "capped thread beside stream", window_groups[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
