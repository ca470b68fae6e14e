// Rename and allocate unit of a two-thread core, with the fill bus passing through.
module rename_unit #(
  parameter int INT_RENAME_REGS = 112
) (
  input  logic         clk,
  input  logic         rst_n,

  // WEST EDGE
  input  logic         decode_valid,
  input  logic         decode_thread,
  output logic [1:0]   decode_ready,
  input  logic [3:0]   decode_uop_valid,
  input  logic [7:0]   decode_src_valid,
  input  logic [7:0]   decode_src_fp,
  input  logic [39:0]  decode_src_index,
  input  logic [3:0]   decode_dst_valid,
  input  logic [3:0]   decode_dst_fp,
  input  logic [19:0]  decode_dst_index,
  input  logic [3:0]   decode_branch,
  input  logic [3:0]   decode_load,
  input  logic [3:0]   decode_store,
  input  logic [127:0] decode_control,

  input  logic         config_req_valid,
  input  logic [63:0]  config_req_data,
  output logic         config_req_ready,
  output logic         config_resp_valid,
  output logic [63:0]  config_resp_data,
  input  logic         config_resp_ready,
  output logic         config_parity_error,

  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // EAST EDGE
  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic         dispatch_thread,
  output logic [5:0]   dispatch_rob_row,
  output logic         dispatch_checkpoint_valid,
  output logic [4:0]   dispatch_checkpoint,
  output logic [3:0]   dispatch_uop_valid,
  output logic [7:0]   dispatch_src_valid,
  output logic [7:0]   dispatch_src_fp,
  output logic [63:0]  dispatch_src_tag,
  output logic [3:0]   dispatch_dst_valid,
  output logic [3:0]   dispatch_dst_fp,
  output logic [31:0]  dispatch_dst_tag,
  output logic [3:0]   dispatch_branch,
  output logic [3:0]   dispatch_load,
  output logic [3:0]   dispatch_store,
  output logic [127:0] dispatch_control,

  input  logic         commit_valid,
  input  logic         commit_thread,
  input  logic [5:0]   commit_rob_row,
  input  logic [3:0]   commit_mask,
  output logic         commit_ready,

  input  logic         flush_valid,
  input  logic         flush_thread,
  input  logic         flush_kind,
  input  logic [4:0]   flush_checkpoint,
  input  logic [5:0]   flush_rob_row,

  input  logic [5:0]   release_issue,
  input  logic [5:0]   release_load,
  input  logic [5:0]   release_store,
  input  logic [1:0]   release_checkpoint_valid,
  input  logic [9:0]   release_checkpoint,

  // NORTH AND SOUTH EDGES
  input  logic [599:0] fill_in,
  output logic [599:0] fill_out
);

  // RESET
  // The pin reset goes straight to the ready flops and queue valid bits; everything else takes this copy.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT QUEUES
  logic [1:0]   grant;
  logic [1:0]   flush_drop;
  logic [1:0]   head_valid;
  logic [3:0]   head_uop_valid [2];
  logic [7:0]   head_src_valid [2];
  logic [7:0]   head_src_fp [2];
  logic [39:0]  head_src_index [2];
  logic [3:0]   head_dst_valid [2];
  logic [3:0]   head_dst_fp [2];
  logic [19:0]  head_dst_index [2];
  logic [3:0]   head_branch [2];
  logic [3:0]   head_load [2];
  logic [3:0]   head_store [2];
  logic [127:0] head_control [2];
  logic [11:0]  head_src_bypass [2];
  logic [5:0]   head_dst_bypass [2];
  logic [4:0]   head_rank [2];
  logic [3:0]   head_dst_write [2];
  logic [3:0]   head_map_write [2];
  logic [3:0]   head_snapshot_write [2];
  logic [2:0]   head_int_need [2];
  logic [2:0]   head_fp_need [2];
  logic [2:0]   head_uop_need [2];
  logic [2:0]   head_load_need [2];
  logic [2:0]   head_store_need [2];
  logic [1:0]   head_branch_need;
  logic [47:0]  head_src_entry [2];
  logic [23:0]  head_dst_entry [2];

  for (genvar thread = 0; thread < 2; thread++) begin : g_input
    rename_input_queue u_input_queue (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_enable         (scan_enable),
      .push_valid          (decode_valid && decode_thread == thread[0]),
      .decode_uop_valid    (decode_uop_valid),
      .decode_src_valid    (decode_src_valid),
      .decode_src_fp       (decode_src_fp),
      .decode_src_index    (decode_src_index),
      .decode_dst_valid    (decode_dst_valid),
      .decode_dst_fp       (decode_dst_fp),
      .decode_dst_index    (decode_dst_index),
      .decode_branch       (decode_branch),
      .decode_load         (decode_load),
      .decode_store        (decode_store),
      .decode_control      (decode_control),
      .ready               (decode_ready[thread]),
      .pop                 (grant[thread]),
      .drop                (flush_drop[thread]),
      .head_valid          (head_valid[thread]),
      .head_uop_valid      (head_uop_valid[thread]),
      .head_src_valid      (head_src_valid[thread]),
      .head_src_fp         (head_src_fp[thread]),
      .head_src_index      (head_src_index[thread]),
      .head_dst_valid      (head_dst_valid[thread]),
      .head_dst_fp         (head_dst_fp[thread]),
      .head_dst_index      (head_dst_index[thread]),
      .head_branch         (head_branch[thread]),
      .head_load           (head_load[thread]),
      .head_store          (head_store[thread]),
      .head_control        (head_control[thread]),
      .head_src_bypass     (head_src_bypass[thread]),
      .head_dst_bypass     (head_dst_bypass[thread]),
      .head_rank           (head_rank[thread]),
      .head_dst_write      (head_dst_write[thread]),
      .head_map_write      (head_map_write[thread]),
      .head_snapshot_write (head_snapshot_write[thread]),
      .head_int_need       (head_int_need[thread]),
      .head_fp_need        (head_fp_need[thread]),
      .head_uop_need       (head_uop_need[thread]),
      .head_load_need      (head_load_need[thread]),
      .head_store_need     (head_store_need[thread]),
      .head_branch_need    (head_branch_need[thread])
    );

    for (genvar field = 0; field < 8; field++) begin : g_source
      assign head_src_entry[thread][field*6 +: 6] = {head_src_fp[thread][field], head_src_index[thread][field*5 +: 5]};
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_destination
      assign head_dst_entry[thread][slot*6 +: 6] = {head_dst_fp[thread][slot], head_dst_index[thread][slot*5 +: 5]};
    end
  end

  // FREE LISTS
  logic [31:0] int_pick_tag;
  logic [27:0] fp_pick_tag;
  logic [2:0]  int_pick_count;
  logic [2:0]  fp_pick_count;
  logic [3:0]  free_valid;
  logic [3:0]  free_fp;
  logic [31:0] free_tag;
  logic [27:0] free_fp_tag;

  for (genvar slot = 0; slot < 4; slot++) begin : g_free
    assign free_fp_tag[slot*7 +: 7] = free_tag[slot*8 +: 7];
  end

  rename_free_list #(
    .TAGS       (64 + INT_RENAME_REGS),
    .TAG_WIDTH  (8),
    .FIRST_FREE (64)
  ) u_int_free_list (
    .clk        (clk),
    .reset_n    (reset_n),
    .free_valid (free_valid & ~free_fp),
    .free_tag   (free_tag),
    .grant      (grant),
    .need       ({head_int_need[1], head_int_need[0]}),
    .pick_tag   (int_pick_tag),
    .pick_count (int_pick_count)
  );

  rename_free_list #(
    .TAGS       (128),
    .TAG_WIDTH  (7),
    .FIRST_FREE (64)
  ) u_fp_free_list (
    .clk        (clk),
    .reset_n    (reset_n),
    .free_valid (free_valid & free_fp),
    .free_tag   (free_fp_tag),
    .grant      (grant),
    .need       ({head_fp_need[1], head_fp_need[0]}),
    .pick_tag   (fp_pick_tag),
    .pick_count (fp_pick_count)
  );

  // ROB ROWS
  logic        row_prepick_valid;
  logic [5:0]  row_prepick;
  logic [13:0] sequence_now;
  logic        flush_active;
  logic        flush_thread_q;
  logic        flush_all;
  logic [4:0]  flush_checkpoint_q;
  logic [6:0]  flush_sequence;
  logic [63:0] committing;
  logic        walk_pending;
  logic [5:0]  walk_row;
  logic        walk_issue;
  logic        update_valid;
  logic        update_commit;
  logic        update_thread;
  logic [5:0]  update_row;
  logic [2:0]  update_int;
  logic [2:0]  update_fp;
  logic [5:0]  lookup_row;
  logic        lookup_thread;
  logic [2:0]  lookup_int;
  logic [2:0]  lookup_fp;
  logic        select;

  // The granted thread steers every shared write of the rename stage.
  assign select = grant[1];

  rename_rob_rows u_rob_rows (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .prepick_valid   (row_prepick_valid),
    .prepick_row     (row_prepick),
    .sequence_now    (sequence_now),
    .allocate        (|grant),
    .allocate_thread (select),
    .allocate_int    (head_int_need[select]),
    .allocate_fp     (head_fp_need[select]),
    .squash          (flush_active),
    .squash_thread   (flush_thread_q),
    .squash_all      (flush_all),
    .squash_sequence (flush_sequence),
    .committing      (committing),
    .walk_pending    (walk_pending),
    .walk_row        (walk_row),
    .walk_issue      (walk_issue),
    .release_valid   (update_valid),
    .release_row     (update_row),
    .lookup_row      (lookup_row),
    .lookup_thread   (lookup_thread),
    .lookup_int      (lookup_int),
    .lookup_fp       (lookup_fp)
  );

  // MAP TABLE
  logic [127:0]  src_tag;
  logic [63:0]   old_tag;
  logic [63:0]   new_tag;
  logic [959:0]  map_flat;
  logic [959:0]  retire_next;
  logic [479:0]  checkpoint_data;
  logic [1:0]    checkpoint_restore;
  logic [1:0]    retire_restore;

  rename_map_table u_map_table (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .head_src_entry     ({head_src_entry[1], head_src_entry[0]}),
    .head_dst_entry     ({head_dst_entry[1], head_dst_entry[0]}),
    .head_src_bypass    ({head_src_bypass[1], head_src_bypass[0]}),
    .head_dst_bypass    ({head_dst_bypass[1], head_dst_bypass[0]}),
    .head_rank          ({head_rank[1], head_rank[0]}),
    .head_dst_fp        ({head_dst_fp[1], head_dst_fp[0]}),
    .head_map_write     ({head_map_write[1], head_map_write[0]}),
    .int_pick_tag       (int_pick_tag),
    .fp_pick_tag        (fp_pick_tag),
    .grant              (grant),
    .checkpoint_restore (checkpoint_restore),
    .checkpoint_data    (checkpoint_data),
    .retire_restore     (retire_restore),
    .retire_next        (retire_next),
    .src_tag            (src_tag),
    .old_tag            (old_tag),
    .new_tag            (new_tag),
    .map_flat           (map_flat)
  );

  // RETIREMENT MAP
  logic [3:0]  retire_valid;
  logic [23:0] retire_entry;
  logic [31:0] retire_tag;

  rename_retire_map u_retire_map (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .write_valid  (retire_valid),
    .write_thread (update_thread),
    .write_entry  (retire_entry),
    .write_tag    (retire_tag),
    .retire_next  (retire_next)
  );

  // CHECKPOINTS
  logic        checkpoint_prepick_valid;
  logic [4:0]  checkpoint_prepick;
  logic [11:0] checkpoint_squashed;
  logic [1:0]  checkpoint_released;
  logic        checkpoint_owned;
  logic [6:0]  checkpoint_sequence;
  logic        checkpoint_read;
  logic        checkpoint_parity_ok;
  logic        inject_checkpoint;
  logic        inject_checkpoint_done;

  rename_checkpoint_store u_checkpoint_store (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .reset_n                  (reset_n),
    .scan_enable              (scan_enable),
    .prepick_valid            (checkpoint_prepick_valid),
    .prepick_checkpoint       (checkpoint_prepick),
    .allocate                 (|(grant & head_branch_need)),
    .allocate_thread          (select),
    .allocate_sequence        (sequence_now[select*7 +: 7]),
    .map_flat                 (map_flat),
    .snapshot_write           (head_snapshot_write[select]),
    .snapshot_entry           (head_dst_entry[select]),
    .snapshot_tag             (new_tag[select*32 +: 32]),
    .release_checkpoint_valid (release_checkpoint_valid),
    .release_checkpoint       (release_checkpoint),
    .checkpoint_squashed      (checkpoint_squashed),
    .checkpoint_released      (checkpoint_released),
    .request_thread           (flush_thread),
    .request_checkpoint       (flush_checkpoint),
    .request_owned            (checkpoint_owned),
    .request_sequence         (checkpoint_sequence),
    .flush_thread             (flush_thread_q),
    .flush_checkpoint         (flush_checkpoint_q),
    .flush_sequence           (flush_sequence),
    .squash                   (flush_active),
    .squash_all               (flush_all),
    .restore_read             (checkpoint_read),
    .restore_data             (checkpoint_data),
    .restore_parity_ok        (checkpoint_parity_ok),
    .inject_checkpoint        (inject_checkpoint),
    .inject_checkpoint_done   (inject_checkpoint_done)
  );

  // HISTORY BUFFER
  logic        history_read;
  logic [5:0]  history_row;
  logic [3:0]  history_dst_fp;
  logic [3:0]  history_dst_write;
  logic [19:0] history_dst_index;
  logic [31:0] history_old_tag;
  logic [31:0] history_new_tag;
  logic        history_parity_ok;
  logic        inject_history;
  logic [1:0]  inject_history_slot;
  logic        inject_history_done;

  rename_history_buffer u_history_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (reset_n),
    .scan_enable         (scan_enable),
    .write               (|grant),
    .write_row           (row_prepick),
    .write_dst_fp        (head_dst_fp[select]),
    .write_dst_write     (head_dst_write[select]),
    .write_dst_index     (head_dst_index[select]),
    .write_old_tag       (old_tag[select*32 +: 32]),
    .write_new_tag       (new_tag[select*32 +: 32]),
    .read_enable         (history_read),
    .read_row            (history_row),
    .read_dst_fp         (history_dst_fp),
    .read_dst_write      (history_dst_write),
    .read_dst_index      (history_dst_index),
    .read_old_tag        (history_old_tag),
    .read_new_tag        (history_new_tag),
    .read_parity_ok      (history_parity_ok),
    .inject_history      (inject_history),
    .inject_history_slot (inject_history_slot),
    .inject_history_done (inject_history_done)
  );

  // COMMIT AND WALK
  logic       commit_first;
  logic [1:0] queued_commit;
  logic       commit_apply;
  logic [2:0] commit_retired;
  logic       history_parity_error;

  rename_commit_walk u_commit_walk (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .commit_valid         (commit_valid),
    .commit_thread        (commit_thread),
    .commit_rob_row       (commit_rob_row),
    .commit_mask          (commit_mask),
    .commit_ready         (commit_ready),
    .commit_first         (commit_first),
    .queued_commit        (queued_commit),
    .committing           (committing),
    .walk_pending         (walk_pending),
    .walk_row             (walk_row),
    .walk_issue           (walk_issue),
    .lookup_row           (lookup_row),
    .lookup_thread        (lookup_thread),
    .lookup_int           (lookup_int),
    .lookup_fp            (lookup_fp),
    .history_read         (history_read),
    .history_row          (history_row),
    .history_dst_fp       (history_dst_fp),
    .history_dst_write    (history_dst_write),
    .history_dst_index    (history_dst_index),
    .history_old_tag      (history_old_tag),
    .history_new_tag      (history_new_tag),
    .history_parity_ok    (history_parity_ok),
    .update_valid         (update_valid),
    .update_commit        (update_commit),
    .update_thread        (update_thread),
    .update_row           (update_row),
    .update_int           (update_int),
    .update_fp            (update_fp),
    .free_valid           (free_valid),
    .free_fp              (free_fp),
    .free_tag             (free_tag),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .retire_tag           (retire_tag),
    .commit_apply         (commit_apply),
    .commit_retired       (commit_retired),
    .history_parity_error (history_parity_error)
  );

  // FLUSH
  logic [1:0] held;
  logic       checkpoint_parity_error;

  rename_flush_control u_flush_control (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .flush_valid             (flush_valid),
    .flush_thread            (flush_thread),
    .flush_kind              (flush_kind),
    .flush_checkpoint        (flush_checkpoint),
    .flush_rob_row           (flush_rob_row),
    .flush_thread_q          (flush_thread_q),
    .flush_all               (flush_all),
    .flush_checkpoint_q      (flush_checkpoint_q),
    .checkpoint_owned        (checkpoint_owned),
    .checkpoint_sequence     (checkpoint_sequence),
    .flush_sequence          (flush_sequence),
    .flush_active            (flush_active),
    .flush_drop              (flush_drop),
    .checkpoint_read         (checkpoint_read),
    .checkpoint_parity_ok    (checkpoint_parity_ok),
    .queued_commit           (queued_commit),
    .update_valid            (update_valid),
    .update_commit           (update_commit),
    .update_thread           (update_thread),
    .update_row              (update_row),
    .held                    (held),
    .checkpoint_restore      (checkpoint_restore),
    .retire_restore          (retire_restore),
    .commit_first            (commit_first),
    .checkpoint_parity_error (checkpoint_parity_error)
  );

  // ALLOCATION
  logic         output_room;
  logic [7:0]   dropped_issue;
  logic [7:0]   dropped_load;
  logic [7:0]   dropped_store;
  logic [111:0] cap;
  logic [111:0] cap_next;
  logic [23:0]  pool_next;
  logic [111:0] occupancy;

  rename_allocate u_allocate (
    .clk                  (clk),
    .reset_n              (reset_n),
    .head_valid           (head_valid),
    .held                 (held),
    .int_need             ({head_int_need[1], head_int_need[0]}),
    .fp_need              ({head_fp_need[1], head_fp_need[0]}),
    .uop_need             ({head_uop_need[1], head_uop_need[0]}),
    .load_need            ({head_load_need[1], head_load_need[0]}),
    .store_need           ({head_store_need[1], head_store_need[0]}),
    .branch_need          (head_branch_need),
    .int_pick_count       (int_pick_count),
    .fp_pick_count        (fp_pick_count),
    .row_available        (row_prepick_valid),
    .checkpoint_available (checkpoint_prepick_valid),
    .output_room          (output_room),
    .grant                (grant),
    .cap_next             (cap_next),
    .pool_next            (pool_next),
    .occupancy            (occupancy),
    .release_issue        (release_issue),
    .release_load         (release_load),
    .release_store        (release_store),
    .dropped_issue        (dropped_issue),
    .dropped_load         (dropped_load),
    .dropped_store        (dropped_store),
    .update_valid         (update_valid),
    .update_thread        (update_thread),
    .update_int           (update_int),
    .update_fp            (update_fp),
    .checkpoint_squashed  (checkpoint_squashed),
    .checkpoint_released  (checkpoint_released)
  );

  // OUTPUT QUEUE
  rename_output_queue u_output_queue (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .reset_n                   (reset_n),
    .scan_enable               (scan_enable),
    .push                      (|grant),
    .push_thread               (select),
    .push_rob_row              (row_prepick),
    .push_checkpoint_valid     (head_branch_need[select]),
    .push_checkpoint           (checkpoint_prepick),
    .push_uop_valid            (head_uop_valid[select]),
    .push_src_valid            (head_src_valid[select]),
    .push_src_fp               (head_src_fp[select]),
    .push_src_tag              (src_tag[select*64 +: 64]),
    .push_dst_valid            (head_dst_valid[select]),
    .push_dst_fp               (head_dst_fp[select]),
    .push_dst_tag              (new_tag[select*32 +: 32]),
    .push_branch               (head_branch[select]),
    .push_load                 (head_load[select]),
    .push_store                (head_store[select]),
    .push_control              (head_control[select]),
    .push_issue_count          (head_uop_need[select]),
    .push_load_count           (head_load_need[select]),
    .push_store_count          (head_store_need[select]),
    .room                      (output_room),
    .drop                      (flush_drop),
    .dropped_issue             (dropped_issue),
    .dropped_load              (dropped_load),
    .dropped_store             (dropped_store),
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
    .dispatch_control          (dispatch_control)
  );

  // CONFIGURATION AND CAP CONTROLLER
  logic [111:0] floor_level;
  logic [55:0]  delta;
  logic [15:0]  commit_target;
  logic [15:0]  epoch_length;
  logic         controller_enable;
  logic         priority_thread;
  logic [13:0]  cap_update_valid;
  logic [111:0] cap_update_value;
  logic [31:0]  commit_count_running;
  logic [31:0]  commit_count_last;

  rename_config #(
    .INT_RENAME_REGS (INT_RENAME_REGS)
  ) u_config (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reset_n                 (reset_n),
    .scan_enable             (scan_enable),
    .config_req_valid        (config_req_valid),
    .config_req_data         (config_req_data),
    .config_req_ready        (config_req_ready),
    .config_resp_valid       (config_resp_valid),
    .config_resp_data        (config_resp_data),
    .config_resp_ready       (config_resp_ready),
    .config_parity_error     (config_parity_error),
    .cap                     (cap),
    .cap_next                (cap_next),
    .pool_next               (pool_next),
    .floor_level             (floor_level),
    .delta                   (delta),
    .commit_target           (commit_target),
    .epoch_length            (epoch_length),
    .controller_enable       (controller_enable),
    .priority_thread         (priority_thread),
    .inject_checkpoint       (inject_checkpoint),
    .inject_history          (inject_history),
    .inject_history_slot     (inject_history_slot),
    .inject_checkpoint_done  (inject_checkpoint_done),
    .inject_history_done     (inject_history_done),
    .cap_update_valid        (cap_update_valid),
    .cap_update_value        (cap_update_value),
    .occupancy               (occupancy),
    .commit_count_running    (commit_count_running),
    .commit_count_last       (commit_count_last),
    .checkpoint_parity_error (checkpoint_parity_error),
    .history_parity_error    (history_parity_error)
  );

  rename_cap_controller u_cap_controller (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .commit_apply         (commit_apply),
    .commit_thread        (update_thread),
    .commit_retired       (commit_retired),
    .commit_target        (commit_target),
    .epoch_length         (epoch_length),
    .controller_enable    (controller_enable),
    .priority_thread      (priority_thread),
    .cap                  (cap),
    .floor_level          (floor_level),
    .delta                (delta),
    .commit_count_running (commit_count_running),
    .commit_count_last    (commit_count_last),
    .cap_update_valid     (cap_update_valid),
    .cap_update_value     (cap_update_value)
  );

  // FILL BUS
  rename_fill_pipe u_fill_pipe (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_enable),
    .fill_in     (fill_in),
    .fill_out    (fill_out)
  );

endmodule
