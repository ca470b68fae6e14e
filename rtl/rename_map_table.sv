// Per-thread map of 64 architectural registers onto physical tags, with the group's reads, bypass and writes.
module rename_map_table (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,

  input  logic [95:0]   head_src_entry,      // [t*48 + f*6 +: 6], entry = {fp, index}
  input  logic [47:0]   head_dst_entry,      // [t*24 + s*6 +: 6]
  input  logic [23:0]   head_src_bypass,     // [t*12 +: 12]
  input  logic [11:0]   head_dst_bypass,     // [t*6 +: 6]
  input  logic [9:0]    head_rank,           // [t*5 +: 5]
  input  logic [7:0]    head_dst_fp,         // [t*4 +: 4]
  input  logic [7:0]    head_map_write,      // [t*4 +: 4]
  input  logic [31:0]   int_pick_tag,
  input  logic [27:0]   fp_pick_tag,
  input  logic [1:0]    grant,

  input  logic [1:0]    checkpoint_restore,  // load the thread's map from checkpoint_data at this edge
  input  logic [479:0]  checkpoint_data,     // map layout below
  input  logic [1:0]    retire_restore,      // load the thread's map from retire_next at this edge
  input  logic [959:0]  retire_next,         // [t*480 +: 480]

  output logic [127:0]  src_tag,             // [t*64 + f*8 +: 8]
  output logic [63:0]   old_tag,             // [t*32 + s*8 +: 8]
  output logic [63:0]   new_tag,             // [t*32 + s*8 +: 8]
  output logic [959:0]  map_flat             // [t*480 +: 480]
);

  // A thread's map is 480 bits: integer entry e at [8e +: 8], FP entry e at [256 + 7(e-32) +: 7], since FP tags
  // have bit 7 clear.
  localparam int ENTRIES = 64;

  logic [7:0] current [2][ENTRIES];

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    logic [7:0] slot_tag [4];
    logic [1:0] slot_rank [4];

    // NEW TAGS
    // Slot s takes the pick of its class at its rank, the number of older slots of that class.
    assign slot_rank[0] = 2'd0;
    assign slot_rank[1] = {1'b0, head_rank[thread*5]};
    assign slot_rank[2] = head_rank[thread*5+1 +: 2];
    assign slot_rank[3] = head_rank[thread*5+3 +: 2];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign slot_tag[slot] = head_dst_fp[thread*4 + slot]
                            ? {1'b0, fp_pick_tag[slot_rank[slot]*7 +: 7]}
                            : int_pick_tag[slot_rank[slot]*8 +: 8];
      assign new_tag[thread*32 + slot*8 +: 8] = slot_tag[slot];
    end

    // READS AND BYPASS
    for (genvar field = 0; field < 8; field++) begin : g_source
      localparam int SLOT = field / 2;
      logic [7:0] map_value;

      assign map_value = current[thread][head_src_entry[thread*48 + field*6 +: 6]];

      if (SLOT == 0) begin : g_first
        assign src_tag[thread*64 + field*8 +: 8] = map_value;
      end else begin : g_later
        logic [SLOT-1:0] bypass;
        logic [7:0]      bypass_value;

        assign bypass = head_src_bypass[thread*12 + SLOT*(SLOT-1) + (field%2)*SLOT +: SLOT];

        always_comb begin
          bypass_value = '0;
          for (int older = 0; older < SLOT; older++) begin
            bypass_value = bypass_value | (bypass[older] ? slot_tag[older] : 8'd0);
          end
        end

        assign src_tag[thread*64 + field*8 +: 8] = |bypass ? bypass_value : map_value;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_old
      logic [7:0] map_value;

      assign map_value = current[thread][head_dst_entry[thread*24 + slot*6 +: 6]];

      if (slot == 0) begin : g_first
        assign old_tag[thread*32 +: 8] = map_value;
      end else begin : g_later
        logic [slot-1:0] bypass;
        logic [7:0]      bypass_value;

        assign bypass = head_dst_bypass[thread*6 + slot*(slot-1)/2 +: slot];

        always_comb begin
          bypass_value = '0;
          for (int older = 0; older < slot; older++) begin
            bypass_value = bypass_value | (bypass[older] ? slot_tag[older] : 8'd0);
          end
        end

        assign old_tag[thread*32 + slot*8 +: 8] = |bypass ? bypass_value : map_value;
      end
    end

    // ENTRIES
    // Each entry has its own clock gate. At most one slot of a group writes an entry, so the write data is a
    // plain OR of the slots that hit it.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      localparam int WIDTH = entry < 32 ? 8 : 7;
      localparam int OFFSET = entry < 32 ? 8 * entry : 256 + 7 * (entry - 32);
      localparam logic [7:0] IDENTITY = 8'(32 * thread + entry % 32);

      logic [3:0]       hit;
      logic [7:0]       rename_value;
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] value_next;
      logic             enable;
      logic             gated_clk;

      always_comb begin
        rename_value = '0;
        for (int slot = 0; slot < 4; slot++) begin
          hit[slot] = head_map_write[thread*4 + slot] && head_dst_entry[thread*24 + slot*6 +: 6] == 6'(entry);
          rename_value = rename_value | (hit[slot] ? slot_tag[slot] : 8'd0);
        end
      end

      assign enable = !reset_n || (grant[thread] && |hit) || checkpoint_restore[thread] || retire_restore[thread];

      always_comb begin
        if (!reset_n) begin
          value_next = IDENTITY[WIDTH-1:0];
        end else if (checkpoint_restore[thread]) begin
          value_next = checkpoint_data[OFFSET +: WIDTH];
        end else if (retire_restore[thread]) begin
          value_next = retire_next[thread*480 + OFFSET +: WIDTH];
        end else begin
          value_next = rename_value[WIDTH-1:0];
        end
      end

      rename_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= value_next;
      end

      assign current[thread][entry] = 8'(value);
      assign map_flat[thread*480 + OFFSET +: WIDTH] = value;
    end
  end

  // CHECKS
  no_rename_during_restore: assert property (@(posedge clk) disable iff (!reset_n)
    (grant & (checkpoint_restore | retire_restore)) == 2'b00);

endmodule
