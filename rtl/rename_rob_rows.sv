// ROB row list: free rows, each row's thread, sequence number and destination counts, and squashed rows.
module rename_rob_rows (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  output logic        prepick_valid,
  output logic [5:0]  prepick_row,
  output logic [13:0] sequence_now,       // [t*7 +: 7], sequence number of the thread's next group

  input  logic        allocate,           // the pre-picked row is taken at this edge
  input  logic        allocate_thread,
  input  logic [2:0]  allocate_int,
  input  logic [2:0]  allocate_fp,

  input  logic        squash,
  input  logic        squash_thread,
  input  logic        squash_all,         // thread flush: every row of the thread but the committing ones
  input  logic [6:0]  squash_sequence,    // branch flush: rows younger than this are squashed
  input  logic [63:0] committing,

  output logic        walk_pending,
  output logic [5:0]  walk_row,
  input  logic        walk_issue,

  input  logic        release_valid,      // a commit or walk step frees the row at this edge
  input  logic [5:0]  release_row,

  input  logic [5:0]  lookup_row,
  output logic        lookup_thread,
  output logic [2:0]  lookup_int,
  output logic [2:0]  lookup_fp
);

  localparam int ROWS = 64;

  logic [ROWS-1:0] row_free;
  logic [ROWS-1:0] squashed;
  logic [ROWS-1:0] live;
  logic [ROWS-1:0] prepick_mask;
  logic [ROWS-1:0] lowest_free;
  logic [5:0]      lowest_free_row;
  logic            any_free;
  logic            reload;
  logic [ROWS-1:0] squash_new;
  logic [ROWS-1:0] release_mask;
  logic [ROWS-1:0] walk_mask;
  logic [ROWS-1:0] squashed_next;
  logic [5:0]      walk_row_next;
  logic            walk_pending_next;
  logic [ROWS-1:0] row_enable;
  logic [ROWS-1:0] row_clock;
  logic            row_thread [ROWS];
  logic [6:0]      row_sequence [ROWS];
  logic [2:0]      row_int [ROWS];
  logic [2:0]      row_fp [ROWS];
  logic [6:0]      sequence_counter [2];

  // PRE-PICKED ROW
  always_comb begin
    logic seen;
    seen = 1'b0;
    lowest_free = '0;
    lowest_free_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_free[row] && !seen) begin
        lowest_free[row] = 1'b1;
        lowest_free_row = 6'(row);
      end
      seen = seen || row_free[row];
    end
    any_free = seen;
  end

  assign reload = allocate || !prepick_valid;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      prepick_mask[row] = prepick_valid && prepick_row == 6'(row);
      release_mask[row] = release_valid && release_row == 6'(row);
      walk_mask[row] = walk_issue && walk_row == 6'(row);
    end
  end

  assign live = ~row_free & ~prepick_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepick_valid <= 1'b1;
      prepick_row <= '0;
      row_free <= {{(ROWS-1){1'b1}}, 1'b0};
    end else begin
      if (reload) begin
        prepick_valid <= any_free;
        prepick_row <= lowest_free_row;
      end
      row_free <= (row_free & ~(reload ? lowest_free : '0)) | release_mask;
    end
  end

  // ROW CONTENTS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign row_enable[row] = allocate && prepick_row == 6'(row);

    rename_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .scan_enable (scan_enable),
      .gated_clk   (row_clock[row])
    );

    logic       thread_value;
    logic [6:0] sequence_value;
    logic [2:0] int_value;
    logic [2:0] fp_value;

    always_ff @(posedge row_clock[row]) begin
      thread_value <= allocate_thread;
      sequence_value <= sequence_counter[allocate_thread];
      int_value <= allocate_int;
      fp_value <= allocate_fp;
    end

    assign row_thread[row] = thread_value;
    assign row_sequence[row] = sequence_value;
    assign row_int[row] = int_value;
    assign row_fp[row] = fp_value;
  end

  // SEQUENCE NUMBERS
  // A branch flush restarts the count behind the branch, so that the rows that are not squashed always
  // span fewer than 64 numbers and the modulo-128 compare below holds.
  for (genvar thread = 0; thread < 2; thread++) begin : g_sequence
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sequence_counter[thread] <= '0;
      end else if (squash && !squash_all && squash_thread == thread[0]) begin
        sequence_counter[thread] <= squash_sequence + 7'd1;
      end else if (allocate && allocate_thread == thread[0]) begin
        sequence_counter[thread] <= sequence_counter[thread] + 7'd1;
      end
    end

    assign sequence_now[thread*7 +: 7] = sequence_counter[thread];
  end

  // SQUASH
  always_comb begin
    logic [6:0] distance;
    for (int row = 0; row < ROWS; row++) begin
      distance = row_sequence[row] - squash_sequence;
      squash_new[row] = squash && live[row] && row_thread[row] == squash_thread
                        && (squash_all ? !committing[row] : distance != 7'd0 && distance < 7'd64);
    end
  end

  // A row leaves the squashed set when its walk step is issued, and is freed one edge later.
  assign squashed_next = (squashed | squash_new) & ~walk_mask & ~release_mask;

  // WALK CANDIDATE
  // The next row to walk is picked from the squashed set less the row that goes at this edge, and held in
  // a register, so that the read port sees no search. Both searches start from registers and the late walk
  // issue only selects one. Rows squashed at this edge join one cycle later.
  function automatic logic [6:0] first_row(input logic [ROWS-1:0] rows);
    logic seen;
    seen = 1'b0;
    first_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (rows[row] && !seen) begin
        first_row = {1'b1, 6'(row)};
      end
      seen = seen || rows[row];
    end
  endfunction

  logic [ROWS-1:0] current_walk;
  logic [6:0]      search_all;
  logic [6:0]      search_rest;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      current_walk[row] = walk_row == 6'(row);
    end
  end

  assign search_all = first_row(squashed);
  assign search_rest = first_row(squashed & ~current_walk);
  assign {walk_pending_next, walk_row_next} = walk_issue ? search_rest : search_all;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      squashed <= '0;
      walk_pending <= 1'b0;
    end else begin
      squashed <= squashed_next;
      walk_pending <= walk_pending_next;
    end
    walk_row <= walk_row_next;
  end

  // LOOKUP
  assign lookup_thread = row_thread[lookup_row];
  assign lookup_int = row_int[lookup_row];
  assign lookup_fp = row_fp[lookup_row];

endmodule
