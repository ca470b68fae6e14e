// Checkpoint store: 32 map snapshots with parity in twelve register files, and the checkpoints' owners.
module rename_checkpoint_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reset_n,
  input  logic          scan_enable,

  output logic          prepick_valid,
  output logic [4:0]    prepick_checkpoint,

  input  logic          allocate,            // the group renamed at this edge holds a branch
  input  logic          allocate_thread,
  input  logic [6:0]    allocate_sequence,
  input  logic [959:0]  map_flat,            // [t*480 +: 480] in the map table's layout
  input  logic [3:0]    snapshot_write,      // slots up to the branch that write the snapshot
  input  logic [23:0]   snapshot_entry,      // [s*6 +: 6]
  input  logic [31:0]   snapshot_tag,        // [s*8 +: 8]

  input  logic [1:0]    release_checkpoint_valid,   // pins
  input  logic [9:0]    release_checkpoint,
  output logic [11:0]   checkpoint_squashed,        // [t*6 +: 6], squashed checkpoints freed one edge earlier
  output logic [1:0]    checkpoint_released,        // bit t: a release frees a checkpoint at this edge

  input  logic          request_thread,      // flush pins
  input  logic [4:0]    request_checkpoint,
  output logic          request_owned,       // the checkpoint is valid and owned by the thread after this edge
  output logic [6:0]    request_sequence,    // sequence number of the checkpoint's group

  input  logic          flush_thread,        // the captured flush
  input  logic [4:0]    flush_checkpoint,
  input  logic [6:0]    flush_sequence,
  input  logic          squash,              // squash the thread's checkpoints from the named one on
  input  logic          squash_all,          // squash every checkpoint of the thread

  input  logic          restore_read,        // read the named checkpoint at this edge
  output logic [479:0]  restore_data,        // one edge after the read, in the map table's layout
  output logic          restore_parity_ok,

  input  logic          inject_checkpoint,
  output logic          inject_checkpoint_done
);

  localparam int CHECKPOINTS = 32;
  localparam int MACROS = 12;

  logic [CHECKPOINTS-1:0] valid;
  logic [CHECKPOINTS-1:0] owner;
  logic [6:0]             checkpoint_sequence [CHECKPOINTS];
  logic [CHECKPOINTS-1:0] prepick_mask;
  logic [CHECKPOINTS-1:0] candidate;
  logic [4:0]             lowest_checkpoint;
  logic                   any_candidate;
  logic                   reload;
  logic [CHECKPOINTS-1:0] allocate_mask;
  logic [CHECKPOINTS-1:0] release_mask;
  logic [CHECKPOINTS-1:0] squash_mask;
  logic [CHECKPOINTS-1:0] entry_clock;
  logic [1:0]             release_valid_q;
  logic [9:0]             release_checkpoint_q;
  logic [1:0]             release_hit;
  logic [5:0]             squash_count;
  logic [5:0]             squash_count_q;
  logic                   squash_thread_q;

  // PRE-PICKED CHECKPOINT
  always_comb begin
    logic seen;
    for (int checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin
      prepick_mask[checkpoint] = prepick_valid && prepick_checkpoint == 5'(checkpoint);
      allocate_mask[checkpoint] = allocate && prepick_checkpoint == 5'(checkpoint);
    end
    candidate = ~valid & ~prepick_mask;
    seen = 1'b0;
    lowest_checkpoint = '0;
    for (int checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin
      if (candidate[checkpoint] && !seen) begin
        lowest_checkpoint = 5'(checkpoint);
      end
      seen = seen || candidate[checkpoint];
    end
    any_candidate = seen;
  end

  assign reload = allocate || !prepick_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepick_valid <= 1'b1;
      prepick_checkpoint <= '0;
    end else if (reload) begin
      prepick_valid <= any_candidate;
      prepick_checkpoint <= lowest_checkpoint;
    end
  end

  // OWNERS
  for (genvar checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin : g_owner
    rename_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_mask[checkpoint]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock[checkpoint])
    );

    logic       owner_value;
    logic [6:0] sequence_value;

    always_ff @(posedge entry_clock[checkpoint]) begin
      owner_value <= allocate_thread;
      sequence_value <= allocate_sequence;
    end

    assign owner[checkpoint] = owner_value;
    assign checkpoint_sequence[checkpoint] = sequence_value;
  end

  // RELEASES AND SQUASHES
  // A checkpoint is freed once: a release and a squash of the same checkpoint at one edge count as the
  // release, and the squash count that lowers the occupancy one edge later leaves it out.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid_q <= '0;
    end else begin
      release_valid_q <= release_checkpoint_valid;
    end
    release_checkpoint_q <= release_checkpoint;
  end

  always_comb begin
    logic [6:0] distance;
    release_mask = '0;
    for (int thread = 0; thread < 2; thread++) begin
      release_hit[thread] = 1'b0;
      for (int checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin
        if (release_valid_q[thread] && release_checkpoint_q[thread*5 +: 5] == 5'(checkpoint)
            && valid[checkpoint] && owner[checkpoint] == thread[0]) begin
          release_hit[thread] = 1'b1;
          release_mask[checkpoint] = 1'b1;
        end
      end
    end

    for (int checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin
      distance = checkpoint_sequence[checkpoint] - flush_sequence;
      squash_mask[checkpoint] = squash && valid[checkpoint] && owner[checkpoint] == flush_thread
                                && (squash_all || distance < 7'd64);
    end

    squash_count = '0;
    for (int checkpoint = 0; checkpoint < CHECKPOINTS; checkpoint++) begin
      squash_count = squash_count + 6'(squash_mask[checkpoint] && !release_mask[checkpoint]);
    end
  end

  // The flush pins are looked up ahead of the edge that captures them, against the state after that edge, so
  // that the dispatch ports and the squash compares start from registers.
  logic [CHECKPOINTS-1:0] kept;

  assign kept = valid & ~release_mask & ~squash_mask;
  assign request_owned = kept[request_checkpoint] && owner[request_checkpoint] == request_thread;
  assign request_sequence = checkpoint_sequence[request_checkpoint];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      squash_count_q <= '0;
    end else begin
      valid <= (valid | allocate_mask) & ~release_mask & ~squash_mask;
      squash_count_q <= squash_count;
    end
    squash_thread_q <= flush_thread;
  end

  for (genvar thread = 0; thread < 2; thread++) begin : g_return
    assign checkpoint_squashed[thread*6 +: 6] = squash_thread_q == thread[0] ? squash_count_q : 6'd0;
  end

  assign checkpoint_released = release_hit;

  // SNAPSHOT STAGING
  // The thread's map is staged at the renaming edge together with the writes of the slots up to the branch,
  // and the snapshot is completed and written one edge later.
  logic [7:0]  staged_int [32];
  logic [6:0]  staged_fp [32];
  logic [3:0]  staged_write;
  logic [23:0] staged_entry;
  logic [31:0] staged_tag;
  logic [4:0]  staged_checkpoint;
  logic        staged_valid;
  logic        staging_clock;
  logic [511:0] snapshot;

  rename_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (allocate),
    .scan_enable (scan_enable),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    for (int entry = 0; entry < 32; entry++) begin
      staged_int[entry] <= map_flat[(allocate_thread ? 480 : 0) + 8*entry +: 8];
      staged_fp[entry] <= map_flat[(allocate_thread ? 480 : 0) + 256 + 7*entry +: 7];
    end
    staged_write <= snapshot_write;
    staged_entry <= snapshot_entry;
    staged_tag <= snapshot_tag;
    staged_checkpoint <= prepick_checkpoint;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= allocate;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      snapshot[entry*8 +: 8] = entry < 32 ? staged_int[entry % 32] : {1'b0, staged_fp[entry % 32]};
      for (int slot = 0; slot < 4; slot++) begin
        if (staged_write[slot] && staged_entry[slot*6 +: 6] == 6'(entry)) begin
          snapshot[entry*8 +: 8] = staged_tag[slot*8 +: 8];
        end
      end
    end
  end

  assign inject_checkpoint_done = staged_valid && inject_checkpoint;

  // REGISTER FILES
  // Macros 0 to 7 hold 43 snapshot bits and 3 parity bits each, macros 8 to 11 hold 42 and 4. Parity bit k
  // covers the data bits whose position modulo the parity count is k. Error injection inverts snapshot bit 0
  // after its parity is formed.
  logic [MACROS-1:0] word_parity_ok;
  logic [45:0]       read_words [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int DATA_BITS = macro < 8 ? 43 : 42;
    localparam int PARITY_BITS = 46 - DATA_BITS;
    localparam int BASE = macro < 8 ? 43 * macro : 344 + 42 * (macro - 8);

    logic [DATA_BITS-1:0]   data;
    logic [PARITY_BITS-1:0] parity;
    logic [PARITY_BITS-1:0] read_parity;
    logic [45:0]            write_word;
    logic [45:0]            read_word;

    assign data = snapshot[BASE +: DATA_BITS];

    always_comb begin
      parity = '0;
      read_parity = '0;
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
        parity[bit_index % PARITY_BITS] = parity[bit_index % PARITY_BITS] ^ data[bit_index];
        read_parity[bit_index % PARITY_BITS] = read_parity[bit_index % PARITY_BITS] ^ read_word[bit_index];
      end
    end

    if (macro == 0) begin : g_inject
      assign write_word = {parity, data[DATA_BITS-1:1], data[0] ^ inject_checkpoint};
    end else begin : g_plain
      assign write_word = {parity, data};
    end

    rename_regfile_32x46 u_regfile (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (restore_read),
      .read_address  (flush_checkpoint),
      .read_data     (read_word),
      .write_enable  (staged_valid),
      .write_address (staged_checkpoint),
      .write_data    (write_word)
    );

    assign read_words[macro] = read_word;
    assign word_parity_ok[macro] = read_parity == read_word[45:DATA_BITS];
  end

  assign restore_parity_ok = &word_parity_ok;

  // Bit 7 of the FP entries is always clear and counts only in the parity.
  for (genvar position = 0; position < 512; position++) begin : g_restore
    localparam int ENTRY = position / 8;
    localparam int MACRO = position < 344 ? position / 43 : 8 + (position - 344) / 42;
    localparam int COLUMN = position < 344 ? position % 43 : (position - 344) % 42;

    if (ENTRY < 32) begin : g_int
      assign restore_data[position] = read_words[MACRO][COLUMN];
    end else if (position % 8 != 7) begin : g_fp
      assign restore_data[256 + 7*(ENTRY-32) + position % 8] = read_words[MACRO][COLUMN];
    end
  end

endmodule
