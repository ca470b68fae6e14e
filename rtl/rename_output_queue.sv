// Two-entry output queue shared by both threads, whose head drives the dispatch ports.
module rename_output_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_enable,

  input  logic         push,
  input  logic         push_thread,
  input  logic [5:0]   push_rob_row,
  input  logic         push_checkpoint_valid,
  input  logic [4:0]   push_checkpoint,
  input  logic [3:0]   push_uop_valid,
  input  logic [7:0]   push_src_valid,
  input  logic [7:0]   push_src_fp,
  input  logic [63:0]  push_src_tag,
  input  logic [3:0]   push_dst_valid,
  input  logic [3:0]   push_dst_fp,
  input  logic [31:0]  push_dst_tag,
  input  logic [3:0]   push_branch,
  input  logic [3:0]   push_load,
  input  logic [3:0]   push_store,
  input  logic [127:0] push_control,
  input  logic [2:0]   push_issue_count,
  input  logic [2:0]   push_load_count,
  input  logic [2:0]   push_store_count,
  output logic         room,                 // at most one group held, not counting those being dropped

  input  logic [1:0]   drop,                 // bit t: drop every group of thread t
  output logic [7:0]   dropped_issue,        // [t*4 +: 4], returned one edge after the drop
  output logic [7:0]   dropped_load,
  output logic [7:0]   dropped_store,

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
  output logic [127:0] dispatch_control
);

  localparam int WIDTH = 1 + 6 + 1 + 5 + 4 + 8 + 8 + 64 + 4 + 4 + 32 + 12 + 128;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] tail_entry;
  logic [8:0]       head_counts;        // issue, load and store entries of the group
  logic [8:0]       tail_counts;
  logic [8:0]       incoming_counts;
  logic [1:0]       valid;
  logic [1:0]       entry_thread;
  logic [1:0]       dropped;
  logic             pop;
  logic             kept_head;
  logic             kept_tail;
  logic [1:0]       valid_next;
  logic [1:0]       entry_enable;
  logic [1:0]       entry_clock;
  logic             move_tail;

  assign incoming = {
    push_thread, push_rob_row, push_checkpoint_valid, push_checkpoint,
    push_uop_valid, push_src_valid, push_src_fp, push_src_tag,
    push_dst_valid, push_dst_fp, push_dst_tag,
    push_branch, push_load, push_store, push_control
  };

  assign {
    dispatch_thread, dispatch_rob_row, dispatch_checkpoint_valid, dispatch_checkpoint,
    dispatch_uop_valid, dispatch_src_valid, dispatch_src_fp, dispatch_src_tag,
    dispatch_dst_valid, dispatch_dst_fp, dispatch_dst_tag,
    dispatch_branch, dispatch_load, dispatch_store, dispatch_control
  } = head_entry;

  assign incoming_counts = {push_issue_count, push_load_count, push_store_count};
  assign entry_thread[0] = head_entry[WIDTH-1];
  assign entry_thread[1] = tail_entry[WIDTH-1];

  // QUEUE CONTROL
  // The head of a thread that is being flushed is not offered, so the core can never take a dropped group.
  assign dropped[0] = valid[0] && drop[entry_thread[0]];
  assign dropped[1] = valid[1] && drop[entry_thread[1]];
  assign dispatch_valid = valid[0] && !dropped[0];
  assign pop = dispatch_valid && dispatch_ready;

  assign kept_head = valid[0] && !dropped[0] && !pop;
  assign kept_tail = valid[1] && !dropped[1];
  assign move_tail = !kept_head && kept_tail;
  assign valid_next[0] = kept_head || kept_tail || push;
  assign valid_next[1] = (kept_head && kept_tail) || ((kept_head || kept_tail) && push);
  assign entry_enable[0] = !kept_head && (kept_tail || push);
  assign entry_enable[1] = !(kept_head && kept_tail) && (kept_head || kept_tail) && push;

  // The rename stage may fill the entries of groups that leave at this edge. The room it sees does not
  // depend on dispatch_ready, which stays out of the allocate loop.
  assign room = !(valid[0] && !dropped[0] && valid[1] && !dropped[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < 2; index++) begin : g_entry
    rename_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock[index])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    head_entry <= move_tail ? tail_entry : incoming;
    head_counts <= move_tail ? tail_counts : incoming_counts;
  end

  always_ff @(posedge entry_clock[1]) begin
    tail_entry <= incoming;
    tail_counts <= incoming_counts;
  end

  // RETURNS OF DROPPED GROUPS
  // A dropped group was charged at rename and the core sends no release for it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_issue <= '0;
      dropped_load <= '0;
      dropped_store <= '0;
    end else begin
      for (int thread = 0; thread < 2; thread++) begin
        dropped_issue[thread*4 +: 4] <= '0;
        dropped_load[thread*4 +: 4] <= '0;
        dropped_store[thread*4 +: 4] <= '0;
        if (drop[thread]) begin
          dropped_issue[thread*4 +: 4] <= (dropped[0] ? 4'(head_counts[8:6]) : 4'd0)
                                        + (dropped[1] ? 4'(tail_counts[8:6]) : 4'd0);
          dropped_load[thread*4 +: 4] <= (dropped[0] ? 4'(head_counts[5:3]) : 4'd0)
                                       + (dropped[1] ? 4'(tail_counts[5:3]) : 4'd0);
          dropped_store[thread*4 +: 4] <= (dropped[0] ? 4'(head_counts[2:0]) : 4'd0)
                                        + (dropped[1] ? 4'(tail_counts[2:0]) : 4'd0);
        end
      end
    end
  end

endmodule
