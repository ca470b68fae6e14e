// All-or-nothing allocation against per-thread headroom, thread pick, and the occupancy counters.
module rename_allocate (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [1:0]   head_valid,
  input  logic [1:0]   held,
  input  logic [5:0]   int_need,           // [t*3 +: 3]
  input  logic [5:0]   fp_need,
  input  logic [5:0]   uop_need,
  input  logic [5:0]   load_need,
  input  logic [5:0]   store_need,
  input  logic [1:0]   branch_need,
  input  logic [2:0]   int_pick_count,
  input  logic [2:0]   fp_pick_count,
  input  logic         row_available,
  input  logic         checkpoint_available,
  input  logic         output_room,
  output logic [1:0]   grant,

  input  logic [111:0] cap_next,           // [(t*7+r)*8 +: 8]
  input  logic [23:0]  pool_next,          // issue, load and store pools, [(r-3)*8 +: 8]
  output logic [111:0] occupancy,

  input  logic [5:0]   release_issue,      // pins, [t*3 +: 3]
  input  logic [5:0]   release_load,
  input  logic [5:0]   release_store,
  input  logic [7:0]   dropped_issue,      // [t*4 +: 4]
  input  logic [7:0]   dropped_load,
  input  logic [7:0]   dropped_store,
  input  logic         update_valid,       // a commit or walk step frees a row at this edge
  input  logic         update_thread,
  input  logic [2:0]   update_int,
  input  logic [2:0]   update_fp,
  input  logic [11:0]  checkpoint_squashed, // [t*6 +: 6]
  input  logic [1:0]   checkpoint_released  // late, from the release lookup
);

  localparam int RESOURCES = 7;

  logic [5:0] release_issue_q;
  logic [5:0] release_load_q;
  logic [5:0] release_store_q;
  logic [1:0] can;
  logic       priority_thread;
  logic [7:0] occupancy_q [2][RESOURCES];
  logic [9:0] headroom [2][RESOURCES];      // cap less occupancy, two's complement
  logic [2:0] need [2][RESOURCES];
  logic [7:0] returned [2][RESOURCES];
  logic [7:0] keep_next [2][3:5];           // queue occupancy after this edge without and with the grant
  logic [7:0] take_next [2][3:5];
  logic [9:0] pool_space [3:5];             // pool less both threads' occupancy, two's complement
  logic [1:0] fits_headroom;
  logic [5:3] pool_short [2];
  logic [5:3] claim;                        // pools that the other thread may not take from
  logic       claim_thread;

  // RELEASES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_issue_q <= '0;
      release_load_q <= '0;
      release_store_q <= '0;
    end else begin
      release_issue_q <= release_issue;
      release_load_q <= release_load;
      release_store_q <= release_store;
    end
  end

  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      need[thread][0] = int_need[thread*3 +: 3];
      need[thread][1] = fp_need[thread*3 +: 3];
      need[thread][2] = 3'd1;
      need[thread][3] = uop_need[thread*3 +: 3];
      need[thread][4] = load_need[thread*3 +: 3];
      need[thread][5] = store_need[thread*3 +: 3];
      need[thread][6] = 3'(branch_need[thread]);

      returned[thread][0] = update_valid && update_thread == thread[0] ? 8'(update_int) : 8'd0;
      returned[thread][1] = update_valid && update_thread == thread[0] ? 8'(update_fp) : 8'd0;
      returned[thread][2] = update_valid && update_thread == thread[0] ? 8'd1 : 8'd0;
      returned[thread][3] = 8'(release_issue_q[thread*3 +: 3]) + 8'(dropped_issue[thread*4 +: 4]);
      returned[thread][4] = 8'(release_load_q[thread*3 +: 3]) + 8'(dropped_load[thread*4 +: 4]);
      returned[thread][5] = 8'(release_store_q[thread*3 +: 3]) + 8'(dropped_store[thread*4 +: 4]);
      returned[thread][6] = 8'(checkpoint_squashed[thread*6 +: 6]);
    end
  end

  // THREAD PICK
  // Every term comes from a register, apart from the flush hold, which passes one checkpoint lookup.
  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      can[thread] = head_valid[thread] && !held[thread] && output_room && row_available
                    && int_pick_count >= int_need[thread*3 +: 3]
                    && fp_pick_count >= fp_need[thread*3 +: 3]
                    && (checkpoint_available || !branch_need[thread]);
      fits_headroom[thread] = 1'b1;
      for (int resource = 0; resource < RESOURCES; resource++) begin
        if (need[thread][resource] != 3'd0
            && (headroom[thread][resource][9] || headroom[thread][resource][8:0] < 9'(need[thread][resource]))) begin
          fits_headroom[thread] = 1'b0;
        end
      end
      for (int resource = 3; resource <= 5; resource++) begin
        pool_short[thread][resource] = need[thread][resource] != 3'd0
          && (pool_space[resource][9] || pool_space[resource][8:0] < 9'(need[thread][resource]));
        if (pool_short[thread][resource] || (claim[resource] && claim_thread != thread[0] && need[thread][resource] != 3'd0)) begin
          can[thread] = 1'b0;
        end
      end
      can[thread] = can[thread] && fits_headroom[thread];
    end
  end

  // POOL CLAIM
  // When caps add up to more than a pool, a thread taking small groups could keep the pool too full for
  // the other thread's larger group for good. The thread with the first claim, whose head fits its own
  // headroom but not the pool, therefore stops the other thread taking from that pool at the next edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim <= '0;
      claim_thread <= 1'b0;
    end else begin
      claim_thread <= priority_thread;
      for (int resource = 3; resource <= 5; resource++) begin
        claim[resource] <= head_valid[priority_thread] && !held[priority_thread] && fits_headroom[priority_thread]
                           && pool_short[priority_thread][resource];
      end
    end
  end

  assign grant[0] = can[0] && (!can[1] || !priority_thread);
  assign grant[1] = can[1] && (!can[0] || priority_thread);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_thread <= 1'b0;
    end else if (grant[0]) begin
      priority_thread <= 1'b1;
    end else if (grant[1]) begin
      priority_thread <= 1'b0;
    end
  end

  // OCCUPANCY AND HEADROOM
  // Both outcomes of the grant are worked out from registers and the grant only selects one, because the
  // grant arrives late in the cycle. A checkpoint release is looked up late too, so both outcomes of it are
  // worked out as well. A charge and returns at one edge are netted, and the result stops at zero.
  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_resource
      logic [7:0] cap;
      logic [8:0] charged;
      logic [8:0] keep_difference [2];
      logic [9:0] take_difference [2];
      logic [7:0] keep_occupancy [2];
      logic [7:0] take_occupancy [2];
      logic [9:0] headroom_keep [2];
      logic [9:0] headroom_take [2];
      logic       released;

      assign cap = cap_next[(thread*RESOURCES + resource)*8 +: 8];
      assign charged = {1'b0, occupancy_q[thread][resource]} + 9'(need[thread][resource]);
      assign released = resource == 6 && checkpoint_released[thread];

      for (genvar extra = 0; extra < 2; extra++) begin : g_release
        assign keep_difference[extra] = {1'b0, occupancy_q[thread][resource]} - {1'b0, returned[thread][resource]}
                                      - 9'(extra);
        assign take_difference[extra] = {1'b0, charged} - {2'b0, returned[thread][resource]} - 10'(extra);
        assign keep_occupancy[extra] = keep_difference[extra][8] ? 8'd0 : keep_difference[extra][7:0];
        assign take_occupancy[extra] = take_difference[extra][9] ? 8'd0
                                     : (take_difference[extra][8] ? 8'd255 : take_difference[extra][7:0]);
        assign headroom_keep[extra] = {2'b0, cap} - {2'b0, keep_occupancy[extra]};
        assign headroom_take[extra] = {2'b0, cap} - {2'b0, take_occupancy[extra]};
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          occupancy_q[thread][resource] <= '0;
          headroom[thread][resource] <= {2'b0, cap};
        end else if (grant[thread]) begin
          occupancy_q[thread][resource] <= take_occupancy[released];
          headroom[thread][resource] <= headroom_take[released];
        end else begin
          occupancy_q[thread][resource] <= keep_occupancy[released];
          headroom[thread][resource] <= headroom_keep[released];
        end
      end

      assign occupancy[(thread*RESOURCES + resource)*8 +: 8] = occupancy_q[thread][resource];
      if (resource >= 3 && resource <= 5) begin : g_queue
        assign keep_next[thread][resource] = keep_occupancy[0];
        assign take_next[thread][resource] = take_occupancy[0];
      end
    end
  end

  // POOL SPACE
  // The caps of the two threads may add up to more than the core's issue, load and store queues, so
  // both threads' holdings are also kept within the pool. At most one thread is granted at an edge.
  for (genvar resource = 3; resource <= 5; resource++) begin : g_pool
    logic [7:0] pool;
    logic [9:0] space_none;
    logic [9:0] space_first;
    logic [9:0] space_second;

    assign pool = pool_next[(resource-3)*8 +: 8];
    assign space_none = {2'b0, pool} - {2'b0, keep_next[0][resource]} - {2'b0, keep_next[1][resource]};
    assign space_first = {2'b0, pool} - {2'b0, take_next[0][resource]} - {2'b0, keep_next[1][resource]};
    assign space_second = {2'b0, pool} - {2'b0, keep_next[0][resource]} - {2'b0, take_next[1][resource]};

    always_ff @(posedge clk) begin
      if (!reset_n)
        pool_space[resource] <= {2'b0, pool};
      else if (grant[0])
        pool_space[resource] <= space_first;
      else if (grant[1])
        pool_space[resource] <= space_second;
      else
        pool_space[resource] <= space_none;
    end
  end

endmodule
