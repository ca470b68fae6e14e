// Commit queue, the shared history-buffer read for commits and walk steps, and the update that follows.
module rename_commit_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        commit_valid,
  input  logic        commit_thread,
  input  logic [5:0]  commit_rob_row,
  input  logic [3:0]  commit_mask,
  output logic        commit_ready,

  input  logic        commit_first,         // a thread flush waits for its queued commits
  output logic [1:0]  queued_commit,        // bit t: the queue holds a commit of thread t
  output logic [63:0] committing,           // rows in the queue or in the read stage as commits

  input  logic        walk_pending,
  input  logic [5:0]  walk_row,
  output logic        walk_issue,

  output logic [5:0]  lookup_row,
  input  logic        lookup_thread,
  input  logic [2:0]  lookup_int,
  input  logic [2:0]  lookup_fp,

  output logic        history_read,
  output logic [5:0]  history_row,
  input  logic [3:0]  history_dst_fp,
  input  logic [3:0]  history_dst_write,
  input  logic [19:0] history_dst_index,
  input  logic [31:0] history_old_tag,
  input  logic [31:0] history_new_tag,
  input  logic        history_parity_ok,

  output logic        update_valid,         // the read row is freed at this edge
  output logic        update_commit,
  output logic        update_thread,
  output logic [5:0]  update_row,
  output logic [2:0]  update_int,
  output logic [2:0]  update_fp,

  output logic [3:0]  free_valid,
  output logic [3:0]  free_fp,
  output logic [31:0] free_tag,

  output logic [3:0]  retire_valid,         // at most one slot for each entry
  output logic [23:0] retire_entry,
  output logic [31:0] retire_tag,

  output logic        commit_apply,
  output logic [2:0]  commit_retired,
  output logic        history_parity_error
);

  // COMMIT QUEUE
  logic [1:0]  queue_valid;
  logic [10:0] head_entry;               // thread, row, mask
  logic [10:0] tail_entry;
  logic        queue_thread [2];
  logic [5:0]  queue_row [2];
  logic [3:0]  queue_mask [2];
  logic        take;
  logic        pop;
  logic        shift;
  logic        remaining_head;
  logic        remaining_tail;
  logic [1:0]  valid_next;
  logic [1:0]  entry_enable;
  logic [1:0]  entry_clock;

  assign take = commit_valid && commit_ready;
  assign shift = pop && queue_valid[1];
  assign remaining_head = pop ? queue_valid[1] : queue_valid[0];
  assign remaining_tail = !pop && queue_valid[1];
  assign valid_next[0] = remaining_head || take;
  assign valid_next[1] = remaining_tail || (remaining_head && take);
  assign entry_enable[0] = shift || (!remaining_head && take);
  assign entry_enable[1] = remaining_head && !remaining_tail && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      commit_ready <= 1'b0;
    end else begin
      queue_valid <= valid_next;
      commit_ready <= !valid_next[1];
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    rename_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock[index])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    head_entry <= shift ? tail_entry : {commit_thread, commit_rob_row, commit_mask};
  end

  always_ff @(posedge entry_clock[1]) begin
    tail_entry <= {commit_thread, commit_rob_row, commit_mask};
  end

  assign {queue_thread[0], queue_row[0], queue_mask[0]} = head_entry;
  assign {queue_thread[1], queue_row[1], queue_mask[1]} = tail_entry;

  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      queued_commit[thread] = (queue_valid[0] && queue_thread[0] == thread[0])
                           || (queue_valid[1] && queue_thread[1] == thread[0]);
    end
  end

  // READ PORT
  // Commits and walk steps take turns when both wait, except that a thread flush's commits go first.
  logic walk_turn;
  logic choose_commit;

  assign choose_commit = queue_valid[0] && (!walk_pending || commit_first || !walk_turn);
  assign walk_issue = walk_pending && !choose_commit;
  assign pop = choose_commit;
  assign history_read = choose_commit || walk_issue;
  assign history_row = choose_commit ? queue_row[0] : walk_row;
  assign lookup_row = history_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_turn <= 1'b0;
    end else if (queue_valid[0] && walk_pending) begin
      walk_turn <= choose_commit;
    end
  end

  // READ STAGE
  logic       read_valid;
  logic       read_commit;
  logic       read_thread;
  logic [5:0] read_row;
  logic [3:0] read_mask;
  logic [2:0] read_int;
  logic [2:0] read_fp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= history_read;
    end
    read_commit <= choose_commit;
    read_thread <= choose_commit ? queue_thread[0] : lookup_thread;
    read_row <= history_row;
    read_mask <= choose_commit ? queue_mask[0] : 4'd0;
    read_int <= lookup_int;
    read_fp <= lookup_fp;
  end

  always_comb begin
    committing = '0;
    for (int row = 0; row < 64; row++) begin
      if ((queue_valid[0] && queue_row[0] == 6'(row)) || (queue_valid[1] && queue_row[1] == 6'(row))
          || (read_valid && read_commit && read_row == 6'(row))) begin
        committing[row] = 1'b1;
      end
    end
  end

  // UPDATE
  // A retired slot frees its old tag and a squashed one its new tag. A row with bad parity frees no tag,
  // but its row and counts return, since they are kept apart from the history buffer.
  assign update_valid = read_valid;
  assign update_commit = read_commit;
  assign update_thread = read_thread;
  assign update_row = read_row;
  assign update_int = read_int;
  assign update_fp = read_fp;

  // Only the youngest retired slot that names a register writes the retirement map, so that no entry sees two
  // writers.
  logic [3:0] retired;
  logic [3:0] overwritten;

  assign retired = history_dst_write & read_mask;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      overwritten[slot] = 1'b0;
      for (int younger = slot + 1; younger < 4; younger++) begin
        if (retired[younger] && retire_entry[younger*6 +: 6] == retire_entry[slot*6 +: 6]) begin
          overwritten[slot] = 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign free_valid[slot] = read_valid && history_parity_ok && history_dst_write[slot];
    assign free_fp[slot] = history_dst_fp[slot];
    assign free_tag[slot*8 +: 8] = read_mask[slot] ? history_old_tag[slot*8 +: 8] : history_new_tag[slot*8 +: 8];
    assign retire_valid[slot] = read_valid && read_commit && history_parity_ok && retired[slot] && !overwritten[slot];
    assign retire_entry[slot*6 +: 6] = {history_dst_fp[slot], history_dst_index[slot*5 +: 5]};
    assign retire_tag[slot*8 +: 8] = history_new_tag[slot*8 +: 8];
  end

  assign commit_apply = read_valid && read_commit;
  assign commit_retired = 3'(read_mask[0]) + 3'(read_mask[1]) + 3'(read_mask[2]) + 3'(read_mask[3]);
  assign history_parity_error = read_valid && !history_parity_ok;

endmodule
