// Flush capture, map restore sequencing and the per-thread rename holds.
module rename_flush_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       flush_valid,            // pins
  input  logic       flush_thread,
  input  logic       flush_kind,
  input  logic [4:0] flush_checkpoint,
  input  logic [5:0] flush_rob_row,

  output logic       flush_thread_q,
  output logic       flush_all,              // thread flush
  output logic [4:0] flush_checkpoint_q,
  input  logic       checkpoint_owned,       // the checkpoint at the pins is valid and owned by the thread
  input  logic [6:0] checkpoint_sequence,    // and the sequence number of its group
  output logic [6:0] flush_sequence,
  output logic       flush_active,           // the captured flush takes effect
  output logic [1:0] flush_drop,             // bit t: flush_active for thread t, straight from registers
  output logic       checkpoint_read,

  input  logic       checkpoint_parity_ok,   // one edge after checkpoint_read
  input  logic [1:0] queued_commit,
  input  logic       update_valid,
  input  logic       update_commit,
  input  logic       update_thread,
  input  logic [5:0] update_row,

  output logic [1:0] held,
  output logic [1:0] checkpoint_restore,
  output logic [1:0] retire_restore,
  output logic       commit_first,
  output logic       checkpoint_parity_error
);

  logic       flush_valid_q;
  logic       flush_owned_q;
  logic [1:0] flush_drop_q;
  logic [5:0] flush_row_q;
  logic [1:0] flush_hit;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_valid_q <= 1'b0;
      flush_drop_q <= '0;
    end else begin
      flush_valid_q <= flush_valid;
      flush_drop_q[0] <= flush_valid && !flush_thread && (flush_kind || checkpoint_owned);
      flush_drop_q[1] <= flush_valid && flush_thread && (flush_kind || checkpoint_owned);
    end
    flush_owned_q <= checkpoint_owned;
    flush_sequence <= checkpoint_sequence;
    flush_thread_q <= flush_thread;
    flush_all <= flush_kind;
    flush_checkpoint_q <= flush_checkpoint;
    flush_row_q <= flush_rob_row;
  end

  // A branch flush naming a checkpoint that the thread does not hold is ignored.
  assign flush_active = flush_valid_q && (flush_all || flush_owned_q);
  assign checkpoint_read = flush_active && !flush_all;
  assign flush_hit = flush_drop_q;
  assign flush_drop = flush_drop_q;

  // CHECKPOINT RESTORE
  // The snapshot is read at the edge after the flush and checked and written at the next one, unless a
  // newer flush of the same thread has come in between.
  logic       restore_valid;
  logic       restore_thread;
  logic [5:0] restore_row;
  logic       restore_cancel;
  logic       restore_fail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= checkpoint_read;
    end
    restore_thread <= flush_thread_q;
    restore_row <= flush_row_q;
  end

  assign restore_cancel = flush_hit[restore_thread];
  assign restore_fail = restore_valid && !restore_cancel && !checkpoint_parity_ok;
  assign checkpoint_parity_error = restore_valid && !checkpoint_parity_ok;

  // PARITY HOLD AND THREAD RESTORE
  // After a bad snapshot the thread waits for the branch's row to commit. The retirement map then equals
  // the snapshot, and the map loads it at that commit's update edge.
  logic [1:0] hold_valid;
  logic [5:0] hold_row [2];
  logic [1:0] thread_pending;
  logic [1:0] thread_wait;
  logic [1:0] thread_restore;
  logic [1:0] hold_release;

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    assign checkpoint_restore[thread] = restore_valid && restore_thread == thread[0] && !restore_cancel
                                        && checkpoint_parity_ok;

    assign hold_release[thread] = hold_valid[thread] && update_valid && update_commit
                                  && update_thread == thread[0] && update_row == hold_row[thread];

    // A thread flush waits until the commits it found queued have reached their update edge.
    assign thread_wait[thread] = (flush_hit[thread] && flush_all) || thread_pending[thread];
    assign thread_restore[thread] = thread_wait[thread] && !queued_commit[thread];
    assign retire_restore[thread] = thread_restore[thread] || (hold_release[thread] && !flush_hit[thread]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold_valid[thread] <= 1'b0;
        thread_pending[thread] <= 1'b0;
      end else begin
        thread_pending[thread] <= thread_wait[thread] && !thread_restore[thread];
        if (flush_hit[thread] || hold_release[thread]) begin
          hold_valid[thread] <= 1'b0;
        end else if (restore_fail && restore_thread == thread[0]) begin
          hold_valid[thread] <= 1'b1;
        end
      end
      if (restore_fail && restore_thread == thread[0]) begin
        hold_row[thread] <= restore_row;
      end
    end

    assign held[thread] = flush_hit[thread] || (restore_valid && restore_thread == thread[0])
                          || thread_pending[thread] || hold_valid[thread];
  end

  assign commit_first = |thread_wait;

endmodule
