// Reference model of rename_unit, stepped once per clock edge by the testbench as its scoreboard.
`timescale 1ns/1ps
package rename_model_pkg;

  localparam int INT_RENAME_REGS = 112;
  localparam int INT_TAG_COUNT = 64 + INT_RENAME_REGS;
  localparam int FP_TAG_COUNT = 128;
  localparam int GROUP_RING = 1024;
  localparam int FAR = 32'h3fff_ffff;

  localparam int RES_INT = 0;
  localparam int RES_FP = 1;
  localparam int RES_ROB = 2;
  localparam int RES_ISSUE = 3;
  localparam int RES_LOAD = 4;
  localparam int RES_STORE = 5;
  localparam int RES_CKPT = 6;

  // pending kinds beyond the seven occupancies
  localparam int PEND_UNKNOWN_INT = 10;
  localparam int PEND_UNKNOWN_FP = 11;
  localparam int PEND_UNKNOWN_ROW = 12;
  localparam int PEND_UNKNOWN_CKPT = 13;
  localparam int PEND_COMMIT_COUNT = 20;
  localparam int PEND_CKPT_ERROR = 30;
  localparam int PEND_HB_ERROR = 31;

  // CHECK CATEGORIES
  localparam int CAT_READY = 0;
  localparam int CAT_DISPATCH = 1;
  localparam int CAT_ALLOCATION = 2;
  localparam int CAT_CONFIG = 3;
  localparam int CAT_PARITY = 4;
  localparam int CAT_FILL = 5;
  localparam int CAT_RESET = 6;
  localparam int CAT_COUNT = 7;

  // PORT SAMPLE
  typedef struct {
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
    int           decode_gid;        // group number given by the bench to a decode transfer
  } port_sample_t;

  // DECODED GROUPS
  typedef struct {
    bit           thread;
    logic [3:0]   uop_valid;
    logic [7:0]   src_valid;
    logic [7:0]   src_fp;
    logic [39:0]  src_index;
    logic [3:0]   dst_valid;
    logic [3:0]   dst_fp;
    logic [19:0]  dst_index;
    logic [3:0]   branch;
    logic [3:0]   load;
    logic [3:0]   store;
    logic [127:0] control;
  } decode_group_t;

  decode_group_t group_table [GROUP_RING];

  typedef struct {
    int kind;
    int thread;
    int amount;
    int earliest;
    int deadline;
    bit straddle;
    bit from_commit;
  } pending_t;

  typedef struct {
    bit renamed;
    bit observed;
    bit dropped;
    bit squashed;
    bit committed;
    bit hb_bad;
    bit ckpt_bad;
    bit has_branch;
    int branch_slot;
    int thread;
    int seq;
    int rename_edge;
    int row;
    int ckpt;
    int need[7];
    int src_ref[8];
    int dst_tag[4];
    int old_ref[4];
    int snapshot[64];
  } group_state_t;

  typedef struct {
    int      address;
    bit      is_write;
    longint  write_data;
    bit      error;
    longint  low;
    longint  high;
  } response_t;

  function automatic int count_ones4(logic [3:0] value);
    int total = 0;
    for (int i = 0; i < 4; i++)
      if (value[i] === 1'b1)
        total++;
    return total;
  endfunction

  function automatic int group_ref(int gid, int slot);
    return -(1 + (gid % GROUP_RING) * 4 + slot);
  endfunction

  function automatic int pool_of(int res);
    if (res == RES_INT) return 3000;
    if (res == RES_FP) return 64;
    if (res == RES_ROB) return 64;
    if (res == RES_ISSUE) return 64;
    if (res == RES_LOAD) return 48;
    if (res == RES_STORE) return 32;
    return 32;
  endfunction

  function automatic int reset_cap(int res);
    if (res == RES_INT) return INT_RENAME_REGS / 2;
    return pool_of(res) / 2;
  endfunction

  function automatic int reset_floor(int res);
    if (res == RES_INT) return INT_RENAME_REGS / 8;
    return pool_of(res) / 8;
  endfunction

  // Smallest cap or floor that a write stores: one group's largest need.
  function automatic int least_level(int res);
    return (res == RES_ROB || res == RES_CKPT) ? 1 : 4;
  endfunction

  function automatic int at_least(longint data, int minimum);
    return (data & 'hff) < minimum ? minimum : int'(data & 'hff);
  endfunction

  class rename_model;

    // BOOKKEEPING
    int    edge_no;
    string message;
    int    checks [CAT_COUNT];
    bit    warned_overflow;

    // RESET
    bit    in_reset;
    bit    seen_reset;
    int    reset_start;
    int    reset_end;

    // QUEUES AND GROUPS
    int    input_queue [2][$];
    int    output_queue [$];
    bit    hide_head;
    bit    flush_full_queue [2];    // the queue held two groups when a flush dropped them
    int    renamed_now;          // groups a flush dropped from the output queue at the last edge
    int    rename_seq;
    group_state_t groups [GROUP_RING];

    // MAPS AND FREE SETS
    int    map [2][64];
    int    retire_map [2][64];
    bit    tag_live [2][256];
    int    tag_free_early [2][256];
    int    tag_free_late [2][256];
    bit    row_live [64];
    int    row_gid [64];
    int    row_free_early [64];
    int    row_free_late [64];
    bit    ckpt_live [32];
    int    ckpt_gid [32];
    int    ckpt_owner [32];
    int    ckpt_free_early [32];
    int    ckpt_free_late [32];
    int    unknown_int;
    int    unknown_fp;
    int    unknown_row;
    int    unknown_ckpt;

    // OCCUPANCY AND RETURNS
    int    occupancy [2][7];
    pending_t pending [$];
    int    release_issue_next [2];
    int    release_load_next [2];
    int    release_store_next [2];

    // HOLDS AFTER A FLUSH
    int    hold_min [2];
    int    hold_max [2];
    int    hold_await [2];

    // COMMIT QUEUE AND WALK
    int    commit_low;
    int    commit_high;
    int    commit_done_by [2];    // last edge by which every commit of the thread taken so far is applied
    bit    adding_commit;
    int    walk_until;

    // ROUND ROBIN AND POOL CLAIMS
    int    rr_last;
    int    claim_mask;           // pools 3 to 5 (bits 0 to 2) claimed at the last edge
    int    claim_thread;         // the thread that claimed them
    int    claim_next;

    // REGISTERS
    int    cap [2][7];
    int    floor_level [2][7];
    int    queue_pool [3];       // pool sizes of the issue, load and store queues
    int    delta [7];
    int    target;
    int    epoch_length;
    int    control;
    int    inject;
    bit    status_flag;
    int    ckpt_errors;
    int    hb_errors;
    int    run_low [2];
    int    run_high [2];
    int    last_low [2];
    int    last_high [2];

    // EPOCH
    int    epoch_left;
    int    epoch_elapsed;
    int    epoch_active_length;
    int    forced_count;
    bit    move_valid;
    int    move_edge;
    int    move_cap [2][7];
    bit    move_write [7];

    // CONFIGURATION PORT
    response_t response_queue [$];
    bit    inflight_valid;
    response_t inflight;
    int    written_cap_edge [2][7];

    // FILL PIPE
    logic [23:0]  fill_ctrl1;
    logic [23:0]  fill_ctrl2;
    logic [575:0] fill_data1;
    logic [575:0] fill_data2;
    bit    fill_known1;
    bit    fill_known2;
    int    fill_ctrl_from;

    // EXPECTED OUTPUTS FOR THE NEXT CYCLE
    bit    expect_defined;
    int    expect_decode_ready [2];
    int    expect_commit_ready;
    bit    expect_config_req_ready;
    bit    expect_dispatch_valid;
    bit    expect_config_resp_valid;
    int    expect_parity;
    int    expect_head;

    function new();
      edge_no = 0;
      expect_defined = 0;
      seen_reset = 0;
      in_reset = 0;
      fill_known1 = 0;
      fill_known2 = 0;
      fill_ctrl_from = FAR;
      message = "";
      foreach (checks[i]) checks[i] = 0;
    endfunction

    function rename_model copy();
      rename_model twin;
      twin = new this;
      return twin;
    endfunction

    // RESET VALUES
    function void reset_state();
      input_queue[0].delete();
      input_queue[1].delete();
      output_queue.delete();
      hide_head = 0;
      rename_seq = 0;
      foreach (groups[g]) begin
        groups[g].renamed = 0;
        groups[g].observed = 0;
        groups[g].dropped = 0;
      end
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < 64; e++) begin
          map[t][e] = 32 * t + (e % 32);
          retire_map[t][e] = 32 * t + (e % 32);
        end
      for (int c = 0; c < 2; c++)
        for (int tag = 0; tag < 256; tag++) begin
          tag_live[c][tag] = (tag < 64) || (c == 0 && tag >= INT_TAG_COUNT) || (c == 1 && tag >= FP_TAG_COUNT);
          tag_free_early[c][tag] = -FAR;
          tag_free_late[c][tag] = -FAR;
        end
      for (int r = 0; r < 64; r++) begin
        row_live[r] = 0;
        row_gid[r] = -1;
        row_free_early[r] = -FAR;
        row_free_late[r] = -FAR;
      end
      for (int c = 0; c < 32; c++) begin
        ckpt_live[c] = 0;
        ckpt_gid[c] = -1;
        ckpt_owner[c] = -1;
        ckpt_free_early[c] = -FAR;
        ckpt_free_late[c] = -FAR;
      end
      unknown_int = 0;
      unknown_fp = 0;
      unknown_row = 0;
      unknown_ckpt = 0;
      flush_full_queue[0] = 0;
      flush_full_queue[1] = 0;
      pending.delete();
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < 7; r++) begin
          occupancy[t][r] = 0;
          cap[t][r] = reset_cap(r);
          floor_level[t][r] = reset_floor(r);
          written_cap_edge[t][r] = -FAR;
        end
        release_issue_next[t] = 0;
        release_load_next[t] = 0;
        release_store_next[t] = 0;
        hold_min[t] = -FAR;
        hold_max[t] = -FAR;
        hold_await[t] = -1;
        run_low[t] = 0;
        run_high[t] = 0;
        last_low[t] = 0;
        last_high[t] = 0;
      end
      for (int r = 0; r < 7; r++)
        delta[r] = 1;
      for (int r = RES_ISSUE; r <= RES_STORE; r++)
        queue_pool[r - RES_ISSUE] = pool_of(r);
      commit_low = 0;
      commit_high = 0;
      commit_done_by[0] = -FAR;
      commit_done_by[1] = -FAR;
      adding_commit = 0;
      walk_until = -FAR;
      rr_last = 1;
      claim_mask = 0;
      claim_thread = 0;
      target = 0;
      epoch_length = 1024;
      epoch_active_length = 1024;
      epoch_elapsed = 0;
      control = 0;
      inject = 0;
      status_flag = 0;
      ckpt_errors = 0;
      hb_errors = 0;
      move_valid = 0;
      forced_count = -1;
      response_queue.delete();
      inflight_valid = 0;
    endfunction

    // REFERENCES TO TAGS NOT YET SEEN
    function int resolve(int value);
      int index;
      if (value >= 0)
        return value;
      index = -value - 1;
      // A group renamed behind a hidden head is not seen yet, so its tags stay references.
      if (groups[index / 4].dst_tag[index % 4] < 0)
        return value;
      return groups[index / 4].dst_tag[index % 4];
    endfunction

    function int pending_sum(int kind, int thread, int by_edge, bit use_deadline);
      int total = 0;
      foreach (pending[i])
        if (pending[i].kind == kind && (thread < 0 || pending[i].thread == thread))
          if ((use_deadline ? pending[i].deadline : pending[i].earliest) <= by_edge)
            total += pending[i].amount;
      return total;
    endfunction

    function void add_pending(int kind, int thread, int amount, int earliest, int deadline);
      pending_t item;
      if (amount == 0)
        return;
      item.kind = kind;
      item.thread = thread;
      item.amount = amount;
      item.earliest = earliest;
      item.deadline = deadline;
      item.straddle = 0;
      item.from_commit = adding_commit;
      pending.push_back(item);
    endfunction

    // Occupancy range seen by a decision at edge m (the register after edge m - 1).
    function void occupancy_range(int thread, int res, int m, output int low, output int high);
      high = occupancy[thread][res];
      low = high - pending_sum(res, thread, m - 1, 0);
      if (low < 0)
        low = 0;
    endfunction

    // 0: cannot, 1: may, 2: must
    function int pool_status(int kind, int need, int m);
      int sure;
      int maybe;
      int unknown_sure;
      int unknown_maybe;
      int bank_sure [4];
      int class_index;
      if (need == 0)
        return 2;
      sure = 0;
      maybe = 0;
      foreach (bank_sure[b]) bank_sure[b] = 0;
      if (kind == RES_INT || kind == RES_FP) begin
        class_index = (kind == RES_INT) ? 0 : 1;
        for (int tag = 0; tag < 256; tag++)
          if (!tag_live[class_index][tag]) begin
            if (tag_free_late[class_index][tag] + 2 <= m) begin
              sure++;
              bank_sure[tag % 4]++;
            end
            if (tag_free_early[class_index][tag] + 2 <= m)
              maybe++;
          end
        unknown_sure = (kind == RES_INT) ? unknown_int : unknown_fp;
        unknown_maybe = unknown_sure;
        foreach (pending[i])
          if (pending[i].kind == (kind == RES_INT ? PEND_UNKNOWN_INT : PEND_UNKNOWN_FP)) begin
            if (pending[i].deadline + 2 > m) unknown_sure += pending[i].amount;
            if (pending[i].earliest + 2 > m) unknown_maybe += pending[i].amount;
          end
        if (maybe - unknown_maybe < need)
          return 0;
        for (int b = 0; b < 4; b++)
          if (bank_sure[b] - unknown_sure < 5)
            return 1;
        return 2;
      end
      if (kind == RES_ROB) begin
        for (int r = 0; r < 64; r++)
          if (!row_live[r]) begin
            if (row_free_late[r] + 2 <= m) sure++;
            if (row_free_early[r] + 2 <= m) maybe++;
          end
        unknown_sure = unknown_row;
        unknown_maybe = unknown_row;
        foreach (pending[i])
          if (pending[i].kind == PEND_UNKNOWN_ROW) begin
            if (pending[i].deadline + 2 > m) unknown_sure += pending[i].amount;
            if (pending[i].earliest + 2 > m) unknown_maybe += pending[i].amount;
          end
      end else begin
        for (int c = 0; c < 32; c++)
          if (!ckpt_live[c]) begin
            if (ckpt_free_late[c] + 2 <= m) sure++;
            if (ckpt_free_early[c] + 2 <= m) maybe++;
          end
        unknown_sure = unknown_ckpt;
        unknown_maybe = unknown_ckpt;
        foreach (pending[i])
          if (pending[i].kind == PEND_UNKNOWN_CKPT) begin
            if (pending[i].deadline + 2 > m) unknown_sure += pending[i].amount;
            if (pending[i].earliest + 2 > m) unknown_maybe += pending[i].amount;
          end
      end
      if (maybe - unknown_maybe < need)
        return 0;
      if (sure - unknown_sure < need)
        return 1;
      return 2;
    endfunction

    function void group_needs(int gid, output int need [7]);
      decode_group_t d;
      d = group_table[gid % GROUP_RING];
      foreach (need[r]) need[r] = 0;
      need[RES_ROB] = 1;
      for (int s = 0; s < 4; s++)
        if (d.uop_valid[s]) begin
          need[RES_ISSUE]++;
          if (d.dst_valid[s] && !d.dst_fp[s]) need[RES_INT]++;
          if (d.dst_valid[s] && d.dst_fp[s]) need[RES_FP]++;
          if (d.load[s]) need[RES_LOAD]++;
          if (d.store[s]) need[RES_STORE]++;
          if (d.branch[s]) need[RES_CKPT] = 1;
        end
    endfunction

    // Can the head of thread t be renamed at edge m? 0 no, 1 maybe, 2 yes.
    function int rename_status(int t, int m);
      int gid;
      int need [7];
      int result;
      int low;
      int high;
      int other_low;
      int other_high;
      int headroom_low;
      int headroom_high;
      int status;
      if (input_queue[t].size() == 0)
        return 0;
      if (hold_await[t] >= 0 || m < hold_min[t])
        return 0;
      result = (m < hold_max[t]) ? 1 : 2;
      if (output_queue.size() >= 2)
        return 0;
      gid = input_queue[t][0];
      group_needs(gid, need);
      for (int r = 0; r < 7; r++)
        if (need[r] > 0) begin
          occupancy_range(t, r, m, low, high);
          headroom_high = cap[t][r] - low;
          headroom_low = cap[t][r] - high;
          if (need[r] > headroom_high)
            return 0;
          if (need[r] > headroom_low)
            result = 1;
        end

      // both threads together stay within the issue, load and store pools, and keep off a pool that the other
      // thread claimed at the last edge
      for (int r = RES_ISSUE; r <= RES_STORE; r++)
        if (need[r] > 0 && claim_thread != t && claim_mask[r - RES_ISSUE])
          return 0;
      for (int r = RES_ISSUE; r <= RES_STORE; r++)
        if (need[r] > 0) begin
          occupancy_range(t, r, m, low, high);
          occupancy_range(1 - t, r, m, other_low, other_high);
          headroom_high = queue_pool[r - RES_ISSUE] - low - other_low;
          headroom_low = queue_pool[r - RES_ISSUE] - high - other_high;
          if (need[r] > headroom_high)
            return 0;
          if (need[r] > headroom_low)
            result = 1;
        end
      status = pool_status(RES_INT, need[RES_INT], m);
      if (status == 0) return 0;
      if (status == 1) result = 1;
      status = pool_status(RES_FP, need[RES_FP], m);
      if (status == 0) return 0;
      if (status == 1) result = 1;
      status = pool_status(RES_ROB, 1, m);
      if (status == 0) return 0;
      if (status == 1) result = 1;
      status = pool_status(RES_CKPT, need[RES_CKPT], m);
      if (status == 0) return 0;
      if (status == 1) result = 1;
      return result;
    endfunction

    // Pools that the thread with the first claim may claim at edge m: the masks that the occupancy ranges
    // and the hold allow.
    function void claim_options(int m, ref int options [$]);
      int t;
      int need [7];
      int low;
      int high;
      int other_low;
      int other_high;
      int fits;
      int sure_mask;
      int maybe_mask;
      t = 1 - rr_last;
      options.delete();
      if (input_queue[t].size() == 0 || hold_await[t] >= 0 || m < hold_min[t]) begin
        options.push_back(0);
        return;
      end
      fits = (m < hold_max[t]) ? 1 : 2;
      group_needs(input_queue[t][0], need);
      for (int r = 0; r < 7; r++)
        if (need[r] > 0) begin
          occupancy_range(t, r, m, low, high);
          if (need[r] > cap[t][r] - low) begin
            options.push_back(0);
            return;
          end
          if (need[r] > cap[t][r] - high)
            fits = 1;
        end
      sure_mask = 0;
      maybe_mask = 0;
      for (int r = RES_ISSUE; r <= RES_STORE; r++)
        if (need[r] > 0) begin
          occupancy_range(t, r, m, low, high);
          occupancy_range(1 - t, r, m, other_low, other_high);
          if (need[r] > queue_pool[r - RES_ISSUE] - low - other_low)
            sure_mask |= 1 << (r - RES_ISSUE);
          else if (need[r] > queue_pool[r - RES_ISSUE] - high - other_high)
            maybe_mask |= 1 << (r - RES_ISSUE);
        end
      if (fits == 1 && sure_mask != 0)
        options.push_back(0);
      for (int mask = 0; mask < 8; mask++)
        if ((mask & sure_mask) == sure_mask && (mask & ~(sure_mask | maybe_mask)) == 0)
          options.push_back(mask);
    endfunction

    // OUTPUT CHECKS
    function bit fail(string text);
      if (message == "")
        message = text;
      return 0;
    endfunction

    function bit check(port_sample_t p);
      if (message != "")
        return 0;
      if (!expect_defined)
        return 1;
      for (int t = 0; t < 2; t++)
        if (expect_decode_ready[t] >= 0 ? p.decode_ready[t] !== expect_decode_ready[t][0] : $isunknown(p.decode_ready[t]))
          return fail($sformatf("decode_ready[%0d] is %b, expected %0d", t, p.decode_ready[t], expect_decode_ready[t]));
      checks[CAT_READY]++;
      if (expect_commit_ready >= 0 && p.commit_ready !== expect_commit_ready[0])
        return fail($sformatf("commit_ready is %b, expected %0d", p.commit_ready, expect_commit_ready));
      if (p.commit_ready === 1'b1 && commit_high > 1) commit_high = 1;
      if (p.commit_ready === 1'b0 && commit_low < 2) commit_low = 2;
      if (p.commit_ready !== 1'b0 && p.commit_ready !== 1'b1)
        return fail("commit_ready is unknown");
      if (p.config_req_ready !== expect_config_req_ready)
        return fail($sformatf("config_req_ready is %b, expected %b", p.config_req_ready, expect_config_req_ready));
      if (p.dispatch_valid !== expect_dispatch_valid)
        return fail($sformatf("dispatch_valid is %b, expected %b (head group %0d)", p.dispatch_valid,
                              expect_dispatch_valid, expect_head));
      if (p.config_resp_valid !== expect_config_resp_valid)
        return fail($sformatf("config_resp_valid is %b, expected %b", p.config_resp_valid, expect_config_resp_valid));
      checks[CAT_READY]++;
      if (in_reset)
        checks[CAT_RESET]++;
      if (expect_parity >= 0) begin
        if (p.config_parity_error !== expect_parity[0])
          return fail($sformatf("config_parity_error is %b, expected %0d", p.config_parity_error, expect_parity));
        checks[CAT_PARITY]++;
      end else if (p.config_parity_error !== 1'b0 && p.config_parity_error !== 1'b1 && edge_no >= reset_start + 2)
        return fail("config_parity_error is unknown");
      if (!check_fill(p))
        return 0;
      if (expect_dispatch_valid && !check_dispatch(p))
        return 0;
      if (expect_config_resp_valid && !check_response(p))
        return 0;
      return 1;
    endfunction

    function bit check_fill(port_sample_t p);
      if (edge_no >= fill_ctrl_from) begin
        if (p.fill_out[599:576] !== fill_ctrl2)
          return fail($sformatf("fill_out control is %h, expected %h", p.fill_out[599:576], fill_ctrl2));
        checks[CAT_FILL]++;
      end
      if (fill_known2) begin
        if (p.fill_out[575:0] !== fill_data2)
          return fail("fill_out data or check bits differ from the last valid beat");
        checks[CAT_FILL]++;
      end
      return 1;
    endfunction

    function bit check_response(port_sample_t p);
      response_t r;
      longint value;
      r = response_queue[0];
      if (p.config_resp_data[63] !== r.error || p.config_resp_data[62:56] !== 7'd0 ||
          p.config_resp_data[55:48] !== r.address[7:0])
        return fail($sformatf("config response %h for address %02h, expected error %0b", p.config_resp_data,
                              r.address, r.error));
      value = longint'(p.config_resp_data[47:0]);
      if ($isunknown(p.config_resp_data[47:0]) || value < r.low || value > r.high)
        return fail($sformatf("config response for address %02h holds %0d, expected %0d to %0d", r.address,
                              p.config_resp_data[47:0], r.low, r.high));
      checks[CAT_CONFIG]++;
      return 1;
    endfunction

    // The head group is checked field by field; its tags, row and checkpoint are learnt on first sight.
    function bit check_dispatch(port_sample_t p);
      int gid;
      int slot;
      decode_group_t d;
      int tag;
      int expected;
      int class_index;
      gid = output_queue[0];
      d = group_table[gid % GROUP_RING];
      if (p.dispatch_thread !== d.thread)
        return fail($sformatf("dispatch_thread is %b, expected %0d for group %0d", p.dispatch_thread, d.thread, gid));
      if (p.dispatch_uop_valid !== d.uop_valid || p.dispatch_src_valid !== d.src_valid ||
          p.dispatch_src_fp !== d.src_fp || p.dispatch_dst_valid !== d.dst_valid || p.dispatch_dst_fp !== d.dst_fp ||
          p.dispatch_branch !== d.branch || p.dispatch_load !== d.load || p.dispatch_store !== d.store)
        return fail($sformatf("dispatch flags of group %0d differ from decode", gid));
      if (p.dispatch_control !== d.control)
        return fail($sformatf("dispatch_control of group %0d is %h, expected %h", gid, p.dispatch_control, d.control));
      if (p.dispatch_checkpoint_valid !== groups[gid % GROUP_RING].has_branch)
        return fail($sformatf("dispatch_checkpoint_valid of group %0d is %b", gid, p.dispatch_checkpoint_valid));
      if (!groups[gid % GROUP_RING].observed && !learn_group(p, gid))
        return 0;
      if (p.dispatch_rob_row !== groups[gid % GROUP_RING].row[5:0])
        return fail($sformatf("dispatch_rob_row of group %0d changed while offered", gid));
      if (groups[gid % GROUP_RING].has_branch && p.dispatch_checkpoint !== groups[gid % GROUP_RING].ckpt[4:0])
        return fail($sformatf("dispatch_checkpoint of group %0d changed while offered", gid));
      for (slot = 0; slot < 4; slot++)
        if (d.uop_valid[slot]) begin
          for (int n = 0; n < 2; n++)
            if (d.src_valid[2 * slot + n]) begin
              expected = resolve(groups[gid % GROUP_RING].src_ref[2 * slot + n]);
              if (p.dispatch_src_tag[16 * slot + 8 * n +: 8] !== expected[7:0])
                return fail($sformatf("group %0d slot %0d source %0d tag is %0d, expected %0d", gid, slot, n,
                                      p.dispatch_src_tag[16 * slot + 8 * n +: 8], expected));
            end
          if (d.dst_valid[slot] && p.dispatch_dst_tag[8 * slot +: 8] !== groups[gid % GROUP_RING].dst_tag[slot][7:0])
            return fail($sformatf("group %0d slot %0d destination tag changed while offered", gid, slot));
        end
      checks[CAT_DISPATCH]++;
      return 1;
    endfunction

    function bit learn_group(port_sample_t p, int gid);
      int index;
      int tag;
      int class_index;
      int row;
      int ckpt;
      decode_group_t d;
      index = gid % GROUP_RING;
      d = group_table[index];
      if ($isunknown(p.dispatch_rob_row) || $isunknown(p.dispatch_dst_tag) || $isunknown(p.dispatch_src_tag))
        return fail($sformatf("unknown tag or row bits in group %0d", gid));
      row = p.dispatch_rob_row;
      if (row_live[row] || row_free_early[row] + 2 > groups[index].rename_edge)
        return fail($sformatf("group %0d got ROB row %0d, which is not free", gid, row));
      row_live[row] = 1;
      row_gid[row] = gid;
      groups[index].row = row;
      unknown_row--;
      if (groups[index].has_branch) begin
        if ($isunknown(p.dispatch_checkpoint))
          return fail($sformatf("unknown checkpoint in group %0d", gid));
        ckpt = p.dispatch_checkpoint;
        if (ckpt_live[ckpt] || ckpt_free_early[ckpt] + 2 > groups[index].rename_edge)
          return fail($sformatf("group %0d got checkpoint %0d, which is not free", gid, ckpt));
        ckpt_live[ckpt] = 1;
        ckpt_gid[ckpt] = gid;
        ckpt_owner[ckpt] = d.thread;
        groups[index].ckpt = ckpt;
        unknown_ckpt--;
      end
      for (int slot = 0; slot < 4; slot++)
        if (d.uop_valid[slot] && d.dst_valid[slot]) begin
          tag = p.dispatch_dst_tag[8 * slot +: 8];
          class_index = d.dst_fp[slot] ? 1 : 0;
          if (tag_live[class_index][tag] || tag_free_early[class_index][tag] + 2 > groups[index].rename_edge)
            return fail($sformatf("group %0d slot %0d got %s tag %0d, which is live or out of range", gid, slot,
                                  class_index ? "FP" : "integer", tag));
          tag_live[class_index][tag] = 1;
          groups[index].dst_tag[slot] = tag;
          if (class_index) unknown_fp--;
          else unknown_int--;
        end
      groups[index].observed = 1;
      checks[CAT_ALLOCATION]++;
      for (int k = 0; k < 8; k++)
        groups[index].src_ref[k] = resolve(groups[index].src_ref[k]);
      for (int slot = 0; slot < 4; slot++)
        groups[index].old_ref[slot] = resolve(groups[index].old_ref[slot]);
      if (groups[index].has_branch)
        for (int e = 0; e < 64; e++)
          groups[index].snapshot[e] = resolve(groups[index].snapshot[e]);
      for (int e = 0; e < 64; e++)
        map[d.thread][e] = resolve(map[d.thread][e]);
      return 1;
    endfunction

    // STEP
    // Successor states for one clock edge; more than one where the specification leaves the outcome open.
    function void step(port_sample_t p, ref rename_model successors [$]);
      rename_model next_bases [$];
      int status [2];
      int claims [$];
      int m;
      m = edge_no + 1;
      if (p.rst_n !== 1'b1 || in_reset || !seen_reset) begin
        if (p.rst_n === 1'b1 && in_reset) begin
          finish_reset(p);
          successors.push_back(this);
        end else begin
          reset_edge(p);
          successors.push_back(this);
        end
        return;
      end
      fork_epoch_end(next_bases);
      foreach (next_bases[b]) begin
        status[0] = next_bases[b].rename_status(0, m);
        status[1] = next_bases[b].rename_status(1, m);
        next_bases[b].claim_options(m, claims);
        next_bases[b].fork_rename(p, status, claims, successors);
      end
    endfunction

    function void fork_epoch_end(ref rename_model out [$]);
      int low;
      int high;
      int favoured;
      int outcomes [$];
      int key;
      rename_model twin;
      bit seen;
      if (epoch_left != 1 || !control[0]) begin
        out.push_back(this);
        return;
      end
      favoured = control[1];
      low = run_low[favoured] + pending_sum(PEND_COMMIT_COUNT, favoured, edge_no + 1, 1);
      high = run_high[favoured] + pending_sum(PEND_COMMIT_COUNT, favoured, edge_no + 1, 0);
      if (high > 65535) high = 65535;
      if (low == high) begin
        out.push_back(this);
        return;
      end
      for (int c = low; c <= high; c++) begin
        key = move_key(c);
        seen = 0;
        foreach (outcomes[i]) if (outcomes[i] == key) seen = 1;
        if (!seen) begin
          outcomes.push_back(key);
          twin = copy();
          twin.forced_count = c;
          out.push_back(twin);
        end
      end
    endfunction

    function int move_key(int count);
      if (count < target)
        return 1 + ((10 * (target - count)) / target > 9 ? 9 : (10 * (target - count)) / target);
      return 0;
    endfunction

    function void fork_rename(port_sample_t p, int status [2], int claims [$], ref rename_model successors [$]);
      int choice [$];
      int pick;
      bit seen;
      rename_model twin;
      int count;
      for (int can0 = 0; can0 < 2; can0++)
        for (int can1 = 0; can1 < 2; can1++) begin
          if (can0 == 1 && status[0] == 0) continue;
          if (can0 == 0 && status[0] == 2) continue;
          if (can1 == 1 && status[1] == 0) continue;
          if (can1 == 0 && status[1] == 2) continue;
          if (can0 && can1) pick = 1 - rr_last;
          else if (can0) pick = 0;
          else if (can1) pick = 1;
          else pick = -1;
          seen = 0;
          foreach (choice[i])
            if (choice[i] == pick)
              seen = 1;
          if (!seen)
            choice.push_back(pick);
        end
      count = choice.size() * claims.size();
      for (int i = 0; i < count; i++) begin
        twin = (i == count - 1) ? this : copy();
        twin.claim_next = claims[i % claims.size()];
        twin.claim_thread = 1 - twin.rr_last;
        twin.apply_edge(p, choice[i / claims.size()]);
        successors.push_back(twin);
      end
    endfunction

    // RESET EDGES
    function void reset_edge(port_sample_t p);
      edge_no++;
      if (p.rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_start = edge_no;
        end
        seen_reset = 1;
        reset_state();
        fill_ctrl1 = '0;
        if (reset_start == edge_no)
          fill_ctrl_from = edge_no + 2;
        fill_known1 = 0;
        fill_known2 = 0;
        expect_defined = 1;
        expect_decode_ready[0] = 0;
        expect_decode_ready[1] = 0;
        expect_commit_ready = 0;
        expect_config_req_ready = 0;
        expect_dispatch_valid = 0;
        expect_config_resp_valid = 0;
        expect_parity = (edge_no >= reset_start + 2) ? 0 : -1;
        expect_head = -1;
        advance_fill_ctrl_only();
      end
    endfunction

    function void advance_fill_ctrl_only();
      fill_ctrl2 = fill_ctrl1;
      fill_ctrl1 = '0;
    endfunction

    function void finish_reset(port_sample_t p);
      edge_no++;
      in_reset = 0;
      reset_end = edge_no;
      reset_state();
      advance_fill_ctrl_only();
      epoch_left = epoch_active_length;
      epoch_elapsed = 0;
      predict();
      expect_parity = (edge_no >= reset_start + 2) ? 0 : -1;
    endfunction

    // ONE FUNCTIONAL EDGE
    function void apply_edge(port_sample_t p, int choice);
      int m;
      int t;
      m = edge_no + 1;
      edge_no = m;
      hide_head = 0;
      renamed_now = -1;

      // dispatch
      if (p.dispatch_valid === 1'b1 && p.dispatch_ready === 1'b1 && output_queue.size() > 0)
        void'(output_queue.pop_front());

      // rename
      if (choice >= 0) begin
        rename_group(choice, m);
        rr_last = choice;
      end
      claim_mask = claim_next;

      // decode
      if (p.decode_valid === 1'b1 && p.decode_ready[p.decode_thread] === 1'b1)
        input_queue[p.decode_thread].push_back(p.decode_gid);

      // releases sampled at the last edge
      for (t = 0; t < 2; t++) begin
        occupancy[t][RES_ISSUE] = clip(occupancy[t][RES_ISSUE] - release_issue_next[t]);
        occupancy[t][RES_LOAD] = clip(occupancy[t][RES_LOAD] - release_load_next[t]);
        occupancy[t][RES_STORE] = clip(occupancy[t][RES_STORE] - release_store_next[t]);
        release_issue_next[t] = p.release_issue[3 * t +: 3];
        release_load_next[t] = p.release_load[3 * t +: 3];
        release_store_next[t] = p.release_store[3 * t +: 3];
      end

      // returns whose last edge has come
      settle(m);

      // configuration and the cap controller
      epoch_tick(m);
      if (move_valid && m == move_edge) begin
        move_valid = 0;
        for (int i = 0; i < 2; i++)
          for (int r = 0; r < 7; r++)
            if (move_write[r])
              cap[i][r] = move_cap[i][r];
      end
      config_edge(p, m);

      // Error injection acts on the row written at the next edge. A parity bit inverted in any slot fails the
      // whole row, so the model keeps no slot.
      if (renamed_now >= 0) begin
        if (inject[1]) begin
          groups[renamed_now % GROUP_RING].hb_bad = 1;
          inject[1] = 0;
        end
        if (inject[0] && groups[renamed_now % GROUP_RING].has_branch) begin
          groups[renamed_now % GROUP_RING].ckpt_bad = 1;
          inject[0] = 0;
        end
      end

      // commit, flush and checkpoint releases
      if (p.commit_valid === 1'b1 && p.commit_ready === 1'b1)
        take_commit(p, m);
      else
        advance_commit_queue(0, m);
      if (p.flush_valid === 1'b1)
        take_flush(p, m);
      for (t = 0; t < 2; t++)
        if (p.release_checkpoint_valid[t] === 1'b1)
          release_checkpoint(t, p.release_checkpoint[5 * t +: 5], m);

      fill_edge(p);
      if (inflight_valid && !inflight.is_write)
        finish_read(m);
      predict();
    endfunction

    function int clip(int value);
      return value < 0 ? 0 : value;
    endfunction

    function void settle(int m);
      pending_t keep [$];
      foreach (pending[i]) begin
        if (pending[i].deadline <= m) begin
          case (pending[i].kind)
            PEND_UNKNOWN_INT, PEND_UNKNOWN_FP, PEND_UNKNOWN_ROW, PEND_UNKNOWN_CKPT: ;
            PEND_COMMIT_COUNT: begin
              if (!pending[i].straddle)
                run_low[pending[i].thread] = saturate(run_low[pending[i].thread] + pending[i].amount);
              run_high[pending[i].thread] = saturate(run_high[pending[i].thread] + pending[i].amount);
            end
            PEND_CKPT_ERROR: begin
              ckpt_errors = saturate(ckpt_errors + 1);
              status_flag = 1;
            end
            PEND_HB_ERROR: begin
              hb_errors = saturate(hb_errors + 1);
              status_flag = 1;
            end
            default: occupancy[pending[i].thread][pending[i].kind] =
                       clip(occupancy[pending[i].thread][pending[i].kind] - pending[i].amount);
          endcase
        end else
          keep.push_back(pending[i]);
      end
      pending = keep;
    endfunction

    function int saturate(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    // RENAME
    function void rename_group(int t, int m);
      int gid;
      int index;
      decode_group_t d;
      int working [64];
      int entry;
      gid = input_queue[t].pop_front();
      index = gid % GROUP_RING;
      d = group_table[index];
      groups[index].renamed = 1;
      groups[index].observed = 0;
      groups[index].dropped = 0;
      groups[index].squashed = 0;
      groups[index].committed = 0;
      groups[index].hb_bad = 0;
      groups[index].ckpt_bad = 0;
      groups[index].has_branch = 0;
      groups[index].branch_slot = -1;
      groups[index].thread = t;
      groups[index].seq = rename_seq++;
      groups[index].rename_edge = m;
      groups[index].row = -1;
      groups[index].ckpt = -1;
      group_needs(gid, groups[index].need);
      for (int e = 0; e < 64; e++)
        working[e] = map[t][e];
      for (int s = 0; s < 4; s++) begin
        groups[index].dst_tag[s] = -1;
        groups[index].old_ref[s] = -1;
        groups[index].src_ref[2 * s] = -1;
        groups[index].src_ref[2 * s + 1] = -1;
        if (d.uop_valid[s]) begin
          for (int n = 0; n < 2; n++)
            if (d.src_valid[2 * s + n]) begin
              entry = 32 * d.src_fp[2 * s + n] + d.src_index[5 * (2 * s + n) +: 5];
              groups[index].src_ref[2 * s + n] = working[entry];
            end
          if (d.dst_valid[s]) begin
            entry = 32 * d.dst_fp[s] + d.dst_index[5 * s +: 5];
            groups[index].old_ref[s] = working[entry];
            working[entry] = group_ref(gid, s);
          end
          if (d.branch[s] && !groups[index].has_branch) begin
            groups[index].has_branch = 1;
            groups[index].branch_slot = s;
            for (int e = 0; e < 64; e++)
              groups[index].snapshot[e] = working[e];
          end
        end
      end
      for (int e = 0; e < 64; e++)
        map[t][e] = working[e];
      for (int r = 0; r < 7; r++)
        occupancy[t][r] += groups[index].need[r];
      unknown_int += groups[index].need[RES_INT];
      unknown_fp += groups[index].need[RES_FP];
      unknown_row += 1;
      unknown_ckpt += groups[index].need[RES_CKPT];
      renamed_now = gid;
      output_queue.push_back(gid);
    endfunction

    // COMMIT
    function void advance_commit_queue(int push, int m);
      bit walking;
      walking = m < walk_until;
      commit_low = clip(commit_low - 1) + push;
      commit_high = (walking ? commit_high : clip(commit_high - 1)) + push;
      if (commit_high > 2) commit_high = 2;
      if (commit_low > commit_high) commit_low = commit_high;
    endfunction

    function void free_tag(int class_index, int tag, int early, int late);
      if (tag < 0 || tag > 255)
        return;
      if (!tag_live[class_index][tag] && message == "")
        message = $sformatf("model: freeing %s tag %0d that is not live", class_index ? "FP" : "integer", tag);
      tag_live[class_index][tag] = 0;
      tag_free_early[class_index][tag] = early;
      tag_free_late[class_index][tag] = late;
    endfunction

    function void take_commit(port_sample_t p, int m);
      int t;
      int row;
      int gid;
      int index;
      int deadline;
      int retired;
      bit walking;
      decode_group_t d;
      t = p.commit_thread;
      row = p.commit_rob_row;
      walking = m < walk_until;
      advance_commit_queue(1, m);
      deadline = walking ? m + 4 + 2 * commit_high : m + 2 + commit_high;
      if (deadline > commit_done_by[t])
        commit_done_by[t] = deadline;
      if (!row_live[row] || row_gid[row] < 0) begin
        if (message == "")
          message = $sformatf("bench: commit of row %0d, which holds no group", row);
        return;
      end
      gid = row_gid[row];
      index = gid % GROUP_RING;
      d = group_table[index];
      retired = 0;
      for (int s = 0; s < 4; s++)
        if (d.uop_valid[s] && p.commit_mask[s])
          retired++;
      adding_commit = 1;
      if (!groups[index].hb_bad) begin
        for (int s = 0; s < 4; s++)
          if (d.uop_valid[s] && d.dst_valid[s]) begin
            if (p.commit_mask[s]) begin
              free_tag(d.dst_fp[s], resolve(groups[index].old_ref[s]), m + 2, deadline);
              retire_map[t][32 * d.dst_fp[s] + d.dst_index[5 * s +: 5]] = groups[index].dst_tag[s];
            end else
              free_tag(d.dst_fp[s], groups[index].dst_tag[s], m + 2, deadline);
          end
      end else
        add_pending(PEND_HB_ERROR, t, 1, m + 2, deadline + 1);
      add_pending(RES_INT, t, groups[index].need[RES_INT], m + 2, deadline);
      add_pending(RES_FP, t, groups[index].need[RES_FP], m + 2, deadline);
      add_pending(RES_ROB, t, 1, m + 2, deadline);
      add_pending(PEND_COMMIT_COUNT, t, retired, m + 2, deadline);
      adding_commit = 0;
      row_live[row] = 0;
      row_gid[row] = -1;
      row_free_early[row] = m + 2;
      row_free_late[row] = deadline;
      groups[index].committed = 1;
      if (hold_await[t] == gid) begin
        hold_await[t] = -1;
        for (int e = 0; e < 64; e++)
          map[t][e] = retire_map[t][e];
        hold_min[t] = m + 3;
        hold_max[t] = deadline + 3;
      end
    endfunction

    // FLUSH
    function void take_flush(port_sample_t p, int m);
      int t;
      int kind;
      int ckpt;
      int branch_gid;
      int branch_seq;
      int rows;
      int index;
      int keep [$];
      int earliest;
      t = p.flush_thread;
      kind = p.flush_kind;
      ckpt = p.flush_checkpoint;
      branch_seq = -1;
      if (kind == 0) begin
        if (!ckpt_live[ckpt] || ckpt_owner[ckpt] != t)
          return;
        branch_gid = ckpt_gid[ckpt];
        branch_seq = groups[branch_gid % GROUP_RING].seq;
      end

      delay_commits(m);

      // drop the thread's groups from both queues
      flush_full_queue[t] = input_queue[t].size() >= 2;
      input_queue[t].delete();
      if (output_queue.size() > 0 && groups[output_queue[0] % GROUP_RING].thread == t)
        hide_head = 1;
      foreach (output_queue[i]) begin
        index = output_queue[i] % GROUP_RING;
        if (groups[index].thread == t) begin
          groups[index].dropped = 1;
          add_pending(RES_ISSUE, t, groups[index].need[RES_ISSUE], m + 2, m + 2);
          add_pending(RES_LOAD, t, groups[index].need[RES_LOAD], m + 2, m + 2);
          add_pending(RES_STORE, t, groups[index].need[RES_STORE], m + 2, m + 2);
        end else
          keep.push_back(output_queue[i]);
      end
      output_queue = keep;

      // squash rows and checkpoints
      rows = 0;
      foreach (groups[g])
        if (groups[g].renamed && groups[g].thread == t && !groups[g].squashed && !groups[g].committed &&
            groups[g].seq > branch_seq)
          rows++;
      earliest = m + 2;
      if (walk_until < m + 2)
        walk_until = m + 2;
      walk_until = walk_until + 2 * rows + 4;
      foreach (groups[g])
        if (groups[g].renamed && groups[g].thread == t && !groups[g].committed && groups[g].seq > branch_seq &&
            !groups[g].squashed)
          squash_group(g, m, earliest, walk_until);
      if (kind == 0)
        free_checkpoint(ckpt, m);
      for (int c = 0; c < 32; c++)
        if (ckpt_live[c] && ckpt_owner[c] == t && groups[ckpt_gid[c] % GROUP_RING].seq > branch_seq)
          free_checkpoint(c, m);

      // restore
      hold_await[t] = -1;
      if (kind == 1) begin
        for (int e = 0; e < 64; e++)
          map[t][e] = retire_map[t][e];
        hold_min[t] = m + 2;
        hold_max[t] = (commit_done_by[t] <= m) ? m + 2 : m + 4;
      end else if (groups[branch_gid % GROUP_RING].ckpt_bad) begin
        add_pending(PEND_CKPT_ERROR, t, 1, m + 2, m + 3);
        hold_await[t] = branch_gid;
        hold_min[t] = FAR;
        hold_max[t] = FAR;
      end else begin
        for (int e = 0; e < 64; e++)
          map[t][e] = resolve(groups[branch_gid % GROUP_RING].snapshot[e]);
        hold_min[t] = m + 3;
        hold_max[t] = m + 3;
      end
    endfunction

    // Commits already queued take turns with the walk that this flush starts, so each can finish up to two
    // history-buffer reads later than its bound at take.
    function void delay_commits(int m);
      foreach (pending[i])
        if (pending[i].from_commit && pending[i].deadline > m)
          pending[i].deadline += 2;
      for (int c = 0; c < 2; c++)
        for (int tag = 0; tag < 256; tag++)
          if (!tag_live[c][tag] && tag_free_late[c][tag] > m)
            tag_free_late[c][tag] += 2;
      for (int r = 0; r < 64; r++)
        if (!row_live[r] && row_free_late[r] > m)
          row_free_late[r] += 2;
      for (int t = 0; t < 2; t++)
        if (commit_done_by[t] > m)
          commit_done_by[t] += 2;
    endfunction

    function void free_checkpoint(int c, int m);
      ckpt_live[c] = 0;
      ckpt_free_early[c] = m;
      ckpt_free_late[c] = m + 1;
      add_pending(RES_CKPT, ckpt_owner[c], 1, m + 1, m + 2);
      ckpt_gid[c] = -1;
      ckpt_owner[c] = -1;
    endfunction

    function void squash_group(int g, int m, int earliest, int deadline);
      decode_group_t d;
      int t;
      d = group_table[g];
      t = groups[g].thread;
      groups[g].squashed = 1;
      add_pending(RES_INT, t, groups[g].need[RES_INT], earliest, deadline);
      add_pending(RES_FP, t, groups[g].need[RES_FP], earliest, deadline);
      add_pending(RES_ROB, t, 1, earliest, deadline);
      if (groups[g].hb_bad)
        add_pending(PEND_HB_ERROR, t, 1, earliest, deadline + 1);
      if (groups[g].observed) begin
        if (!groups[g].hb_bad)
          for (int s = 0; s < 4; s++)
            if (d.uop_valid[s] && d.dst_valid[s])
              free_tag(d.dst_fp[s], groups[g].dst_tag[s], earliest, deadline);
        row_live[groups[g].row] = 0;
        row_gid[groups[g].row] = -1;
        row_free_early[groups[g].row] = earliest;
        row_free_late[groups[g].row] = deadline;
      end else begin
        unknown_row -= 1;
        unknown_ckpt -= groups[g].need[RES_CKPT];
        // Tags of a row with bad parity are never returned, so they stay counted as taken.
        if (!groups[g].hb_bad) begin
          unknown_int -= groups[g].need[RES_INT];
          unknown_fp -= groups[g].need[RES_FP];
          add_pending(PEND_UNKNOWN_INT, t, groups[g].need[RES_INT], earliest, deadline);
          add_pending(PEND_UNKNOWN_FP, t, groups[g].need[RES_FP], earliest, deadline);
        end
        add_pending(PEND_UNKNOWN_ROW, t, 1, earliest, deadline);
        if (groups[g].need[RES_CKPT] > 0) begin
          add_pending(PEND_UNKNOWN_CKPT, t, 1, m, m + 1);
          add_pending(RES_CKPT, t, 1, m + 1, m + 2);
        end
      end
    endfunction

    function void release_checkpoint(int t, int c, int m);
      if (!ckpt_live[c] || ckpt_owner[c] != t)
        return;
      // Like every release, this one is applied one edge after it is sampled.
      ckpt_live[c] = 0;
      ckpt_free_early[c] = m + 1;
      ckpt_free_late[c] = m + 1;
      add_pending(RES_CKPT, t, 1, m + 1, m + 1);
      ckpt_gid[c] = -1;
      ckpt_owner[c] = -1;
    endfunction

    // CAP CONTROLLER
    function void epoch_tick(int m);
      int favoured;
      int other;
      int count;
      int low;
      int high;
      int k;
      int amount;
      epoch_elapsed++;
      epoch_left--;
      if (epoch_left > 0)
        return;
      for (int t = 0; t < 2; t++) begin
        last_low[t] = run_low[t];
        last_high[t] = saturate(run_high[t] + pending_sum(PEND_COMMIT_COUNT, t, m, 0));
        run_low[t] = 0;
        run_high[t] = 0;
      end
      foreach (pending[i])
        if (pending[i].kind == PEND_COMMIT_COUNT && pending[i].earliest <= m)
          pending[i].straddle = 1;
      epoch_active_length = epoch_length < 16 ? 16 : epoch_length;
      epoch_left = epoch_active_length;
      epoch_elapsed = 0;
      if (!control[0])
        return;
      favoured = control[1];
      other = 1 - favoured;
      count = (forced_count >= 0) ? forced_count : last_low[favoured];
      forced_count = -1;
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 7; r++)
          move_cap[t][r] = cap[t][r];
      foreach (move_write[r])
        move_write[r] = 0;
      if (count < target) begin
        k = 1 + (10 * (target - count)) / target;
        if (k > 10) k = 10;
        for (int r = 0; r < 7; r++)
          if (cap[other][r] > floor_level[other][r]) begin
            amount = k * delta[r];
            if (amount > cap[other][r] - floor_level[other][r])
              amount = cap[other][r] - floor_level[other][r];
            move_cap[other][r] = cap[other][r] - amount;
            move_cap[favoured][r] = cap[favoured][r] + amount > 255 ? 255 : cap[favoured][r] + amount;
            move_write[r] = amount != 0;
          end
      end else begin
        for (int r = 0; r < 7; r++)
          if (cap[favoured][r] > floor_level[favoured][r]) begin
            amount = delta[r];
            if (amount > cap[favoured][r] - floor_level[favoured][r])
              amount = cap[favoured][r] - floor_level[favoured][r];
            move_cap[favoured][r] = cap[favoured][r] - amount;
            move_cap[other][r] = cap[other][r] + amount > 255 ? 255 : cap[other][r] + amount;
            move_write[r] = amount != 0;
          end
      end
      move_valid = 1;
      move_edge = m + 4;
    endfunction

    // Epoch edges still to come before the next epoch ends, for the bench.
    function int next_epoch_end();
      return edge_no + epoch_left;
    endfunction

    // CONFIGURATION
    function bit register_exists(int address);
      if (address < 'h20) return (address % 8) < 7;
      if (address < 'h27) return 1;
      if (address >= 'h28 && address <= 'h2E) return 1;
      if (address >= 'h30 && address < 'h40) return (address % 8) < 7;
      if (address >= 'h40 && address <= 'h46) return 1;
      return 0;
    endfunction

    function bit register_writable(int address);
      return register_exists(address) && (address < 'h30 || address == 'h46);
    endfunction

    function void register_value(int address, int m, output longint low, output longint high);
      int t;
      int r;
      int lo;
      int hi;
      low = 0;
      high = 0;
      if (address < 'h10) begin
        low = cap[address / 8][address % 8];
      end else if (address < 'h20) begin
        low = floor_level[(address - 'h10) / 8][address % 8];
      end else if (address < 'h27) begin
        low = delta[address - 'h20];
      end else if (address == 'h28) low = target;
      else if (address == 'h29) low = epoch_length;
      else if (address == 'h2A) low = control;
      else if (address == 'h2B) low = inject;
      else if (address >= 'h2C && address <= 'h2E) low = queue_pool[address - 'h2C];
      else if (address >= 'h30 && address < 'h40) begin
        t = (address - 'h30) / 8;
        r = address % 8;
        occupancy_range(t, r, m + 1, lo, hi);
        low = lo;
        high = hi;
        return;
      end else if (address == 'h40 || address == 'h41) begin
        t = address - 'h40;
        low = run_low[t];
        high = saturate(run_high[t] + pending_sum(PEND_COMMIT_COUNT, t, m, 0));
        return;
      end else if (address == 'h42 || address == 'h43) begin
        low = last_low[address - 'h42];
        high = last_high[address - 'h42];
        return;
      end else if (address == 'h44) begin
        low = ckpt_errors;
        high = saturate(ckpt_errors + pending_sum(PEND_CKPT_ERROR, -1, m, 0));
        return;
      end else if (address == 'h45) begin
        low = hb_errors;
        high = saturate(hb_errors + pending_sum(PEND_HB_ERROR, -1, m, 0));
        return;
      end else if (address == 'h46) begin
        low = status_flag;
        high = (status_flag || pending_sum(PEND_CKPT_ERROR, -1, m, 0) + pending_sum(PEND_HB_ERROR, -1, m, 0) > 0);
        return;
      end
      high = low;
    endfunction

    function void write_register(int address, longint data, int m);
      if (address < 'h10) begin
        cap[address / 8][address % 8] = at_least(data, least_level(address % 8));
        written_cap_edge[address / 8][address % 8] = m;
      end else if (address < 'h20)
        floor_level[(address - 'h10) / 8][address % 8] = at_least(data, least_level(address % 8));
      else if (address < 'h27) delta[address - 'h20] = data & 'hff;
      else if (address == 'h28) target = data & 'hffff;
      else if (address == 'h29) begin
        epoch_length = data & 'hffff;
        epoch_active_length = epoch_length < 16 ? 16 : epoch_length;
        epoch_left = epoch_active_length - epoch_elapsed;
        if (epoch_left < 1) epoch_left = 1;
      end else if (address == 'h2A) control = data & 3;
      else if (address == 'h2B) inject = data & 'hf;
      else if (address >= 'h2C && address <= 'h2E) queue_pool[address - 'h2C] = at_least(data, 4);
      else if (address == 'h46 && data[0]) status_flag = 0;
    endfunction

    function void config_edge(port_sample_t p, int m);
      response_t entry;
      int address;
      if (p.config_resp_valid === 1'b1 && p.config_resp_ready === 1'b1 && response_queue.size() > 0)
        void'(response_queue.pop_front());
      if (inflight_valid) begin
        entry = inflight;
        if (entry.is_write) begin
          if (register_writable(entry.address)) begin
            write_register(entry.address, entry.write_data, m);
            register_value(entry.address, m, entry.low, entry.high);
            entry.error = 0;
          end else begin
            entry.error = 1;
            entry.low = 0;
            entry.high = 0;
          end
        end
        response_queue.push_back(entry);
        inflight_valid = 0;
      end
      if (p.config_req_valid === 1'b1 && p.config_req_ready === 1'b1) begin
        address = p.config_req_data[55:48];
        inflight.address = address;
        inflight.is_write = p.config_req_data[63];
        inflight.write_data = longint'(p.config_req_data[47:0]);
        inflight.error = !register_exists(address) || (inflight.is_write && !register_writable(address));
        inflight.low = 0;
        inflight.high = 0;
        inflight_valid = 1;
      end
    endfunction

    function void finish_read(int m);
      if (!inflight.error)
        register_value(inflight.address, m, inflight.low, inflight.high);
    endfunction

    // FILL PIPE
    function void fill_edge(port_sample_t p);
      if (fill_ctrl1[0]) begin
        fill_data2 = fill_data1;
        fill_known2 = fill_known1;
      end
      fill_ctrl2 = fill_ctrl1;
      fill_ctrl1 = p.fill_in[599:576];
      if (p.fill_in[576] === 1'b1) begin
        fill_data1 = p.fill_in[575:0];
        fill_known1 = 1;
      end
    endfunction

    // PREDICTION FOR THE NEXT CYCLE
    function void predict();
      int maybe;
      expect_defined = 1;
      for (int t = 0; t < 2; t++) begin
        expect_decode_ready[t] = input_queue[t].size() <= 1 && !flush_full_queue[t];
        flush_full_queue[t] = 0;
      end
      if (commit_high <= 1) expect_commit_ready = 1;
      else if (commit_low >= 2) expect_commit_ready = 0;
      else expect_commit_ready = -1;
      expect_config_req_ready = (response_queue.size() + inflight_valid) <= 1;
      expect_dispatch_valid = output_queue.size() > 0 && !hide_head;
      expect_head = output_queue.size() > 0 ? output_queue[0] : -1;
      expect_config_resp_valid = response_queue.size() > 0;
      maybe = pending_sum(PEND_CKPT_ERROR, -1, edge_no, 0) + pending_sum(PEND_HB_ERROR, -1, edge_no, 0);
      if (status_flag) expect_parity = 1;
      else if (maybe > 0) expect_parity = -1;
      else expect_parity = 0;
      if (edge_no < reset_start + 2)
        expect_parity = -1;
    endfunction

    // QUERIES FOR THE BENCH
    function bit quiet();
      return pending.size() == 0 && output_queue.size() == 0 && input_queue[0].size() == 0 &&
             input_queue[1].size() == 0 && commit_high == 0 && !inflight_valid && response_queue.size() == 0 &&
             edge_no >= walk_until;
    endfunction

    function int oldest_group();
      int oldest;
      oldest = FAR;
      for (int t = 0; t < 2; t++)
        if (input_queue[t].size() > 0 && input_queue[t][0] < oldest)
          oldest = input_queue[t][0];
      if (output_queue.size() > 0 && output_queue[0] < oldest)
        oldest = output_queue[0];
      for (int r = 0; r < 64; r++)
        if (row_live[r] && row_gid[r] >= 0 && row_gid[r] < oldest)
          oldest = row_gid[r];
      for (int c = 0; c < 32; c++)
        if (ckpt_live[c] && ckpt_gid[c] >= 0 && ckpt_gid[c] < oldest)
          oldest = ckpt_gid[c];
      return oldest;
    endfunction

    function bit checkpoint_free_for_sure(int t, int c);
      return !ckpt_live[c] && unknown_ckpt == 0;
    endfunction

    function int signature();
      int value;
      value = edge_no;
      for (int i = 0; i < input_queue[0].size(); i++)
        value = value * 31 + input_queue[0][i];
      for (int i = 0; i < input_queue[1].size(); i++)
        value = value * 37 + input_queue[1][i];
      foreach (output_queue[i])
        value = value * 31 + output_queue[i] * 7 + groups[output_queue[i] % GROUP_RING].rename_edge +
                groups[output_queue[i] % GROUP_RING].hb_bad * 3 + groups[output_queue[i] % GROUP_RING].ckpt_bad * 5;
      foreach (response_queue[i])
        value = value * 29 + int'(response_queue[i].low) * 3 + int'(response_queue[i].high);
      if (inflight_valid)
        value = value * 29 + int'(inflight.low) * 3 + int'(inflight.high);
      for (int t = 0; t < 2; t++)
        for (int r = 0; r < 7; r++)
          value = value * 17 + occupancy[t][r] * 3 + cap[t][r];
      foreach (queue_pool[i])
        value = value * 5 + queue_pool[i];
      foreach (pending[i])
        value = value * 13 + pending[i].kind * 101 + pending[i].amount * 7 + pending[i].deadline + pending[i].earliest;
      value = value * 11 + commit_low * 3 + commit_high;
      value = value * 11 + hold_min[0] + 3 * hold_min[1] + 5 * hold_max[0] + 7 * hold_max[1] + hold_await[0] +
              hold_await[1];
      value = value * 11 + rr_last;
      value = value * 11 + claim_mask * 2 + claim_thread;
      value = value * 11 + epoch_left;
      value = value * 11 + unknown_int + unknown_fp * 3 + unknown_row * 5 + unknown_ckpt * 7;
      value = value * 11 + status_flag + inject * 2 + response_queue.size() * 5 + inflight_valid * 7;
      value = value * 11 + (move_valid ? move_edge : 0) + flush_full_queue[0] + flush_full_queue[1] * 2;
      for (int t = 0; t < 2; t++)
        value = value * 7 + run_low[t] * 5 + run_high[t] * 3 + last_low[t] * 11 + last_high[t] + commit_done_by[t];
      value = value * 7 + ckpt_errors * 3 + hb_errors;
      if (move_valid)
        for (int r = 0; r < 7; r++)
          value = value * 7 + move_cap[0][r] * 3 + move_cap[1][r] + move_write[r];

      // Twins that differ only in which tags are live or in a row's injected error go apart once the
      // rows have committed, so these are part of the state too.
      for (int c = 0; c < 2; c++)
        for (int tag = 0; tag < 256; tag++)
          value = value * 3 + tag_live[c][tag];
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < 64; e++)
          value = value * 5 + retire_map[t][e];
      for (int r = 0; r < 64; r++)
        if (row_live[r] && row_gid[r] >= 0)
          value = value * 5 + groups[row_gid[r] % GROUP_RING].hb_bad * 2 + groups[row_gid[r] % GROUP_RING].ckpt_bad;
      return value;
    endfunction

  endclass

endpackage
