// Two-entry input queue of one thread, which works out each group's needs and in-group dependencies at push.
module rename_input_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         push_valid,          // decode offers a group of this thread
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
  output logic         ready,

  input  logic         pop,
  input  logic         drop,

  output logic         head_valid,
  output logic [3:0]   head_uop_valid,
  output logic [7:0]   head_src_valid,
  output logic [7:0]   head_src_fp,
  output logic [39:0]  head_src_index,
  output logic [3:0]   head_dst_valid,
  output logic [3:0]   head_dst_fp,
  output logic [19:0]  head_dst_index,
  output logic [3:0]   head_branch,
  output logic [3:0]   head_load,
  output logic [3:0]   head_store,
  output logic [127:0] head_control,
  output logic [11:0]  head_src_bypass,     // slot s, source n: older slots 0..s-1 at [s*(s-1) + n*s +: s]
  output logic [5:0]   head_dst_bypass,     // slot s: older slots 0..s-1 at [s*(s-1)/2 +: s]
  output logic [4:0]   head_rank,           // slot 1 at [0], slot 2 at [2:1], slot 3 at [4:3]
  output logic [3:0]   head_dst_write,      // valid uop with a destination
  output logic [3:0]   head_map_write,      // youngest writer of its register in the group
  output logic [3:0]   head_snapshot_write, // youngest writer of its register up to the branch
  output logic [2:0]   head_int_need,
  output logic [2:0]   head_fp_need,
  output logic [2:0]   head_uop_need,
  output logic [2:0]   head_load_need,
  output logic [2:0]   head_store_need,
  output logic         head_branch_need
);

  localparam int WIDTH = 228 + 12 + 6 + 5 + 4 + 4 + 4 + 15 + 1;

  logic [5:0]       source_entry [8];
  logic [5:0]       destination_entry [4];
  logic [3:0]       dst_write;
  logic [3:0]       branch_write;
  logic [3:0]       up_to_branch;
  logic [11:0]      src_bypass;
  logic [5:0]       dst_bypass;
  logic [4:0]       rank;
  logic [3:0]       map_write;
  logic [3:0]       snapshot_write;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] tail_entry;
  logic [1:0]       valid;
  logic [1:0]       entry_enable;
  logic [1:0]       entry_clock;
  logic             take;
  logic             shift;
  logic             remaining_head;
  logic             remaining_tail;
  logic [1:0]       valid_next;

  // REGISTER NAMES
  for (genvar field = 0; field < 8; field++) begin : g_source
    assign source_entry[field] = {decode_src_fp[field], decode_src_index[field*5 +: 5]};
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_destination
    assign destination_entry[slot] = {decode_dst_fp[slot], decode_dst_index[slot*5 +: 5]};
  end

  assign dst_write = decode_uop_valid & decode_dst_valid;
  assign branch_write = decode_uop_valid & decode_branch;

  // A slot is at or before the branch when the branch is in this slot or a younger one.
  assign up_to_branch[3] = branch_write[3];
  assign up_to_branch[2] = |branch_write[3:2];
  assign up_to_branch[1] = |branch_write[3:1];
  assign up_to_branch[0] = |branch_write[3:0];

  // BYPASS FROM OLDER SLOTS
  for (genvar slot = 1; slot < 4; slot++) begin : g_bypass
    for (genvar source = 0; source < 2; source++) begin : g_source
      for (genvar older = 0; older < slot; older++) begin : g_older
        logic younger_match;
        always_comb begin
          younger_match = 1'b0;
          for (int between = older + 1; between < slot; between++) begin
            if (dst_write[between] && destination_entry[between] == source_entry[2*slot + source]) begin
              younger_match = 1'b1;
            end
          end
        end
        assign src_bypass[slot*(slot-1) + source*slot + older] =
          dst_write[older] && destination_entry[older] == source_entry[2*slot + source] && !younger_match;
      end
    end

    for (genvar older = 0; older < slot; older++) begin : g_old_destination
      logic younger_match;
      always_comb begin
        younger_match = 1'b0;
        for (int between = older + 1; between < slot; between++) begin
          if (dst_write[between] && destination_entry[between] == destination_entry[slot]) begin
            younger_match = 1'b1;
          end
        end
      end
      assign dst_bypass[slot*(slot-1)/2 + older] =
        dst_write[older] && destination_entry[older] == destination_entry[slot] && !younger_match;
    end
  end

  // NEW TAG RANKS AND MAP WRITERS
  always_comb begin
    logic [1:0] same_class;
    rank = '0;
    for (int slot = 1; slot < 4; slot++) begin
      same_class = '0;
      for (int older = 0; older < slot; older++) begin
        if (dst_write[older] && decode_dst_fp[older] == decode_dst_fp[slot]) begin
          same_class = same_class + 2'd1;
        end
      end
      if (slot == 1) begin
        rank[0] = same_class[0];
      end else if (slot == 2) begin
        rank[2:1] = same_class;
      end else begin
        rank[4:3] = same_class;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      map_write[slot] = dst_write[slot];
      snapshot_write[slot] = dst_write[slot] && up_to_branch[slot];
      for (int younger = slot + 1; younger < 4; younger++) begin
        if (dst_write[younger] && destination_entry[younger] == destination_entry[slot]) begin
          map_write[slot] = 1'b0;
          if (up_to_branch[younger]) begin
            snapshot_write[slot] = 1'b0;
          end
        end
      end
    end
  end

  // NEEDS
  function automatic logic [2:0] count_bits(input logic [3:0] bits);
    count_bits = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ENTRY LAYOUT
  assign incoming = {
    decode_uop_valid, decode_src_valid, decode_src_fp, decode_src_index,
    decode_dst_valid, decode_dst_fp, decode_dst_index,
    decode_branch, decode_load, decode_store, decode_control,
    src_bypass, dst_bypass, rank, dst_write, map_write, snapshot_write,
    count_bits(dst_write & ~decode_dst_fp),
    count_bits(dst_write & decode_dst_fp),
    count_bits(decode_uop_valid),
    count_bits(decode_uop_valid & decode_load),
    count_bits(decode_uop_valid & decode_store),
    |branch_write
  };

  assign {
    head_uop_valid, head_src_valid, head_src_fp, head_src_index,
    head_dst_valid, head_dst_fp, head_dst_index,
    head_branch, head_load, head_store, head_control,
    head_src_bypass, head_dst_bypass, head_rank, head_dst_write, head_map_write, head_snapshot_write,
    head_int_need, head_fp_need, head_uop_need, head_load_need, head_store_need, head_branch_need
  } = head_entry;

  assign head_valid = valid[0];

  // QUEUE CONTROL
  // A flush drops every group held before the edge; a group pushed at that edge is kept.
  assign take = push_valid && ready;
  assign shift = pop && valid[1] && !drop;
  assign remaining_head = !drop && (pop ? valid[1] : valid[0]);
  assign remaining_tail = !drop && !pop && valid[1];
  assign valid_next[0] = remaining_head || take;
  assign valid_next[1] = remaining_tail || (remaining_head && take);
  assign entry_enable[0] = shift || (!remaining_head && take);
  assign entry_enable[1] = remaining_head && !remaining_tail && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= 1'b0;
    end else begin
      valid <= valid_next;
      ready <= !valid_next[1];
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
    head_entry <= shift ? tail_entry : incoming;
  end

  always_ff @(posedge entry_clock[1]) begin
    tail_entry <= incoming;
  end

endmodule
