// Free tags of one register class in four banks, feeding a pick queue of four tags.
module rename_free_list #(
  parameter int TAGS = 192,                 // tags 0 to TAGS-1
  parameter int TAG_WIDTH = 8,
  parameter int FIRST_FREE = 64             // tags below it are mapped at reset
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [3:0]             free_valid,
  input  logic [4*TAG_WIDTH-1:0] free_tag,

  input  logic [1:0]             grant,     // the thread whose group is renamed at this edge
  input  logic [5:0]             need,      // [t*3 +: 3], tags that thread t's head takes from the queue front
  output logic [4*TAG_WIDTH-1:0] pick_tag,
  output logic [2:0]             pick_count
);

  localparam int BANK_SIZE = (TAGS + 3) / 4;
  localparam int INDEX_WIDTH = TAG_WIDTH - 2;

  logic [BANK_SIZE-1:0]   bank [4];
  logic [BANK_SIZE-1:0]   bank_next [4];
  logic [BANK_SIZE-1:0]   freed [4];
  logic [BANK_SIZE-1:0]   lowest [4];
  logic [INDEX_WIDTH-1:0] lowest_index [4];
  logic [3:0]             bank_any;
  logic [3:0]             offer_valid;
  logic [INDEX_WIDTH-1:0] offer_index [4];
  logic [TAG_WIDTH-1:0]   offer_tag [4];
  logic [2:0]             offer_rank [4];
  logic [2:0]             offer_count;
  logic [3:0]             offer_taken;
  logic [3:0]             offer_reload;
  logic [TAG_WIDTH-1:0]   compact_offer [4];
  logic [TAG_WIDTH-1:0]   pick [4];
  logic [TAG_WIDTH-1:0]   combined [8];
  logic [8*TAG_WIDTH-1:0] combined_flat;
  logic [4*TAG_WIDTH-1:0] pick_option [3];
  logic [2:0]             count_option [3];
  logic [3:0]             taken_option [3];
  logic [2:0]             pop_option [3];
  logic [4*TAG_WIDTH-1:0] pick_next;
  logic [2:0]             pick_count_next;
  logic [2:0]             pop;
  logic [1:0]             first_bank;       // bank whose offer queues first
  logic [1:0]             first_option [3];
  logic [1:0]             first_bank_next;

  // RESET CONTENTS
  // The pick queue starts with FIRST_FREE to FIRST_FREE+3 and the offers with the next four, one from each bank.
  function automatic logic [BANK_SIZE-1:0] reset_bank(input int bank_number);
    for (int index = 0; index < BANK_SIZE; index++) begin
      reset_bank[index] = 4 * index + bank_number >= FIRST_FREE + 8 && 4 * index + bank_number < TAGS;
    end
  endfunction

  // FREES
  always_comb begin
    for (int number = 0; number < 4; number++) begin
      freed[number] = '0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int number = 0; number < 4; number++) begin
        for (int index = 0; index < BANK_SIZE; index++) begin
          if (free_valid[slot] && free_tag[slot*TAG_WIDTH +: TAG_WIDTH] == TAG_WIDTH'(4 * index + number)) begin
            freed[number][index] = 1'b1;
          end
        end
      end
    end
  end

  // BANK SEARCH
  for (genvar number = 0; number < 4; number++) begin : g_bank
    always_comb begin
      logic seen;
      seen = 1'b0;
      lowest[number] = '0;
      lowest_index[number] = '0;
      for (int index = 0; index < BANK_SIZE; index++) begin
        if (bank[number][index] && !seen) begin
          lowest[number][index] = 1'b1;
          lowest_index[number] = INDEX_WIDTH'(index);
        end
        seen = seen || bank[number][index];
      end
      bank_any[number] = seen;
    end

    assign offer_tag[number] = {offer_index[number], 2'(number)};
    assign offer_reload[number] = offer_taken[number] || !offer_valid[number];
    assign bank_next[number] = (bank[number] & ~(offer_reload[number] ? lowest[number] : '0)) | freed[number];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank[number] <= reset_bank(number);
        offer_valid[number] <= 1'b1;
        offer_index[number] <= INDEX_WIDTH'((FIRST_FREE + 4) / 4);
      end else begin
        bank[number] <= bank_next[number];
        if (offer_reload[number]) begin
          offer_valid[number] <= bank_any[number];
          offer_index[number] <= lowest_index[number];
        end
      end
    end
  end

  // PICK QUEUE REFILL
  // The offers queue up behind the held picks, and pop shifts the joined list. The order of the banks turns
  // past every offer taken. A fixed order takes more often from the first bank than tags come back to it,
  // so that bank runs empty and a group of four destinations then waits a cycle for its tags.
  always_comb begin
    logic [1:0] turn_bank;
    offer_count = '0;
    for (int number = 0; number < 4; number++) begin
      offer_rank[number] = '0;
    end
    for (int turn = 0; turn < 4; turn++) begin
      turn_bank = first_bank + 2'(turn);
      offer_rank[turn_bank] = offer_count;
      offer_count = offer_count + 3'(offer_valid[turn_bank]);
    end
    for (int position = 0; position < 4; position++) begin
      compact_offer[position] = '0;
      for (int number = 0; number < 4; number++) begin
        if (offer_valid[number] && offer_rank[number] == 3'(position)) begin
          compact_offer[position] = offer_tag[number];
        end
      end
    end
    for (int position = 0; position < 8; position++) begin
      combined[position] = '0;
      for (int held = 0; held <= 4; held++) begin
        if (pick_count == 3'(held)) begin
          if (position < held) begin
            combined[position] = pick[position];
          end else if (position - held < 4) begin
            combined[position] = compact_offer[position - held];
          end
        end
      end
    end
  end

  // The queue's next state is worked out for no rename and for either thread's head, and the grant, which
  // arrives late, only selects one of the three.
  for (genvar position = 0; position < 8; position++) begin : g_combined
    assign combined_flat[position*TAG_WIDTH +: TAG_WIDTH] = combined[position];
  end

  assign pop_option[0] = 3'd0;
  assign pop_option[1] = need[2:0];
  assign pop_option[2] = need[5:3];

  for (genvar option = 0; option < 3; option++) begin : g_option
    always_comb begin
      logic [3:0] left;
      for (int position = 0; position < 4; position++) begin
        pick_option[option][position*TAG_WIDTH +: TAG_WIDTH] = combined_flat[position*TAG_WIDTH +: TAG_WIDTH];
        for (int shift = 1; shift <= 4; shift++) begin
          if (pop_option[option] == 3'(shift)) begin
            pick_option[option][position*TAG_WIDTH +: TAG_WIDTH] = combined_flat[(position+shift)*TAG_WIDTH +: TAG_WIDTH];
          end
        end
      end
      left = 4'(pick_count) + 4'(offer_count) - 4'(pop_option[option]);
      count_option[option] = left > 4'd4 ? 3'd4 : left[2:0];
      first_option[option] = first_bank;
      for (int number = 0; number < 4; number++) begin
        taken_option[option][number] = offer_valid[number]
                                       && 4'(pick_count) + 4'(offer_rank[number]) < 4'd4 + 4'(pop_option[option]);
        first_option[option] = first_option[option] + 2'(taken_option[option][number]);
      end
    end
  end

  always_comb begin
    if (grant[0]) begin
      pick_next = pick_option[1];
      pick_count_next = count_option[1];
      offer_taken = taken_option[1];
      first_bank_next = first_option[1];
      pop = pop_option[1];
    end else if (grant[1]) begin
      pick_next = pick_option[2];
      pick_count_next = count_option[2];
      offer_taken = taken_option[2];
      first_bank_next = first_option[2];
      pop = pop_option[2];
    end else begin
      pick_next = pick_option[0];
      pick_count_next = count_option[0];
      offer_taken = taken_option[0];
      first_bank_next = first_option[0];
      pop = pop_option[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_count <= 3'd4;
      first_bank <= '0;
      for (int position = 0; position < 4; position++) begin
        pick[position] <= TAG_WIDTH'(FIRST_FREE + position);
      end
    end else begin
      pick_count <= pick_count_next;
      first_bank <= first_bank_next;
      for (int position = 0; position < 4; position++) begin
        pick[position] <= pick_next[position*TAG_WIDTH +: TAG_WIDTH];
      end
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_pick
    assign pick_tag[position*TAG_WIDTH +: TAG_WIDTH] = pick[position];
  end

  // CHECKS
  no_double_free: assert property (@(posedge clk) disable iff (!reset_n)
    (bank[0] & freed[0]) == '0 && (bank[1] & freed[1]) == '0 && (bank[2] & freed[2]) == '0
    && (bank[3] & freed[3]) == '0);

  pop_within_picks: assert property (@(posedge clk) disable iff (!reset_n) pop <= pick_count);

endmodule
