// History buffer: one row per ROB row in two register files, holding each slot's destination and tags.
module rename_history_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        write,               // a group is renamed at this edge
  input  logic [5:0]  write_row,
  input  logic [3:0]  write_dst_fp,
  input  logic [3:0]  write_dst_write,
  input  logic [19:0] write_dst_index,
  input  logic [31:0] write_old_tag,
  input  logic [31:0] write_new_tag,

  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [3:0]  read_dst_fp,         // one edge after the read
  output logic [3:0]  read_dst_write,
  output logic [19:0] read_dst_index,
  output logic [31:0] read_old_tag,
  output logic [31:0] read_new_tag,
  output logic        read_parity_ok,

  input  logic        inject_history,
  input  logic [1:0]  inject_history_slot,
  output logic        inject_history_done
);

  // Slot layout in 23 bits: new tag, old tag, index, destination valid, FP flag.
  logic [91:0] staged_slots;
  logic [5:0]  staged_row;
  logic        staged_valid;
  logic        staging_clock;
  logic [91:0] incoming_slots;
  logic [7:0]  slot_parity [4];
  logic [7:0]  read_parity [4];
  logic [7:0]  check_parity [4];
  logic [91:0] read_slots;

  for (genvar slot = 0; slot < 4; slot++) begin : g_pack
    assign incoming_slots[slot*23 +: 23] = {
      write_new_tag[slot*8 +: 8], write_old_tag[slot*8 +: 8], write_dst_index[slot*5 +: 5],
      write_dst_write[slot], write_dst_fp[slot]
    };
  end

  // STAGING
  // The row is written one edge after renaming, which keeps the register file off the allocate loop.
  rename_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (write),
    .scan_enable (scan_enable),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staged_slots <= incoming_slots;
    staged_row <= write_row;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write;
    end
  end

  // Each slot has eight parity bits, bit k over the slot bits whose position modulo 8 is k. Error injection
  // inverts parity bit 0 of the slot that the configuration names.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_parity[slot] = '0;
      check_parity[slot] = '0;
      for (int bit_index = 0; bit_index < 23; bit_index++) begin
        slot_parity[slot][bit_index % 8] = slot_parity[slot][bit_index % 8] ^ staged_slots[slot*23 + bit_index];
        check_parity[slot][bit_index % 8] = check_parity[slot][bit_index % 8] ^ read_slots[slot*23 + bit_index];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_parity[slot][0] = slot_parity[slot][0] ^ (inject_history && inject_history_slot == 2'(slot));
    end
  end

  assign inject_history_done = staged_valid && inject_history;

  // REGISTER FILES
  // Slots 0 and 1 go to the first register file and slots 2 and 3 to the second, each word holding two
  // slots in bits 45:0 and their parity in bits 61:46. Bits 63:62 are written as zero and never read.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [63:0] write_word;
    logic [63:0] read_word;

    assign write_word = {2'b00, slot_parity[half*2 + 1], slot_parity[half*2], staged_slots[half*46 +: 46]};

    rename_regfile_64x64 u_regfile (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_word),
      .write_enable  (staged_valid),
      .write_address (staged_row),
      .write_data    (write_word)
    );

    assign read_slots[half*46 +: 46] = read_word[45:0];
    assign read_parity[half*2] = read_word[53:46];
    assign read_parity[half*2 + 1] = read_word[61:54];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_unpack
    assign {read_new_tag[slot*8 +: 8], read_old_tag[slot*8 +: 8], read_dst_index[slot*5 +: 5],
            read_dst_write[slot], read_dst_fp[slot]} = read_slots[slot*23 +: 23];
  end

  assign read_parity_ok = check_parity[0] == read_parity[0] && check_parity[1] == read_parity[1]
                       && check_parity[2] == read_parity[2] && check_parity[3] == read_parity[3];

endmodule
