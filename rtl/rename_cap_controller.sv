// Epoch commit counts and the dynamic-delta cap moves between the two threads.
module rename_cap_controller (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         commit_apply,
  input  logic         commit_thread,
  input  logic [2:0]   commit_retired,
  input  logic [15:0]  commit_target,
  input  logic [15:0]  epoch_length,
  input  logic         controller_enable,
  input  logic         priority_thread,
  input  logic [111:0] cap,
  input  logic [111:0] floor_level,
  input  logic [55:0]  delta,
  output logic [31:0]  commit_count_running,
  output logic [31:0]  commit_count_last,
  output logic [13:0]  cap_update_valid,
  output logic [111:0] cap_update_value
);

  localparam int THREADS = 2;
  localparam int RESOURCES = 7;
  localparam int STEPS = 9;            // whole 10% steps of shortfall counted beyond the first

  // EPOCH COUNTER
  // Lengths below 16 act as 16. A shorter length written during an epoch ends it at the next edge.
  logic [15:0] epoch_cycle;
  logic [15:0] epoch_final;
  logic        epoch_end;

  assign epoch_final = (epoch_length < 16'd16) ? 16'd15 : epoch_length - 16'd1;
  assign epoch_end = epoch_cycle >= epoch_final;

  always_ff @(posedge clk) begin
    if (!reset_n || epoch_end)
      epoch_cycle <= 16'd0;
    else
      epoch_cycle <= epoch_cycle + 16'd1;
  end

  // COMMIT COUNTS
  // A commit applied at the last edge of an epoch counts in that epoch. Each count is also
  // kept times ten, so that the decision after the epoch compares without a multiplier.
  logic [15:0] running_q [THREADS];
  logic [15:0] last_q [THREADS];
  logic [15:0] running_next [THREADS];
  logic [19:0] running_tenfold_q [THREADS];
  logic [19:0] last_tenfold_q [THREADS];
  logic [19:0] running_tenfold_next [THREADS];

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [15:0] sum;
      logic [19:0] tenfold_sum;
      logic [2:0]  added;
      logic        overflow;
      added = (commit_apply && commit_thread == thread[0]) ? commit_retired : 3'd0;
      sum = running_q[thread] + {13'd0, added};
      tenfold_sum = running_tenfold_q[thread] + ({17'd0, added} << 3) + ({17'd0, added} << 1);

      // At most 4 is added, so only a count of 65532 or more can pass 65535.
      overflow = (&running_q[thread][15:2]) && ({2'd0, running_q[thread][1:0]} + {1'b0, added} > 4'd3);
      running_next[thread] = overflow ? 16'hFFFF : sum;
      running_tenfold_next[thread] = overflow ? 20'd655350 : tenfold_sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!reset_n) begin
        running_q[thread] <= 16'd0;
        last_q[thread] <= 16'd0;
        running_tenfold_q[thread] <= 20'd0;
        last_tenfold_q[thread] <= 20'd0;
      end else if (epoch_end) begin
        running_q[thread] <= 16'd0;
        last_q[thread] <= running_next[thread];
        running_tenfold_q[thread] <= 20'd0;
        last_tenfold_q[thread] <= running_tenfold_next[thread];
      end else begin
        running_q[thread] <= running_next[thread];
        running_tenfold_q[thread] <= running_tenfold_next[thread];
      end
    end
  end

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_count
    assign commit_count_running[thread*16 +: 16] = running_q[thread];
    assign commit_count_last[thread*16 +: 16] = last_q[thread];
  end

  // DECISION SEQUENCE
  // The target, priority thread, enable, caps, floors and deltas are sampled at the epoch's
  // last edge E. k follows at E+1, each resource's step at E+2 and the new caps at E+3, and
  // the caps load at E+4.
  logic stage1_go;
  logic stage2_go;
  logic stage3_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_go <= 1'b0;
      stage2_go <= 1'b0;
      stage3_go <= 1'b0;
    end else begin
      stage1_go <= epoch_end;
      stage2_go <= stage1_go;
      stage3_go <= stage2_go;
    end
  end

  // Sample at the epoch end
  // The odd multiples of the target are formed here, so that the compares of stage 1 need no adder.
  logic       other_thread;
  logic [7:0] priority_room [RESOURCES];
  logic [7:0] other_room [RESOURCES];
  logic [7:0] priority_cap [RESOURCES];
  logic [7:0] other_cap [RESOURCES];

  assign other_thread = !priority_thread;

  always_comb begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      logic [7:0] priority_floor;
      logic [7:0] other_floor;
      priority_cap[resource] = cap[((priority_thread ? RESOURCES : 0) + resource)*8 +: 8];
      other_cap[resource] = cap[((other_thread ? RESOURCES : 0) + resource)*8 +: 8];
      priority_floor = floor_level[((priority_thread ? RESOURCES : 0) + resource)*8 +: 8];
      other_floor = floor_level[((other_thread ? RESOURCES : 0) + resource)*8 +: 8];
      priority_room[resource] = (priority_cap[resource] > priority_floor) ? priority_cap[resource] - priority_floor : 8'd0;
      other_room[resource] = (other_cap[resource] > other_floor) ? other_cap[resource] - other_floor : 8'd0;
    end
  end

  logic        sample_clock;
  logic        taken_enable;
  logic        taken_priority;
  logic [15:0] taken_target;
  logic [19:0] target_times3;
  logic [19:0] target_times5;
  logic [19:0] target_times7;
  logic [19:0] target_times9;
  logic [7:0]  taken_priority_room [RESOURCES];
  logic [7:0]  taken_other_room [RESOURCES];
  logic [7:0]  taken_priority_cap [RESOURCES];
  logic [7:0]  taken_other_cap [RESOURCES];
  logic [7:0]  taken_delta [RESOURCES];

  rename_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (epoch_end),
    .scan_enable (scan_enable),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    taken_enable <= controller_enable;
    taken_priority <= priority_thread;
    taken_target <= commit_target;
    target_times3 <= 20'd3 * {4'd0, commit_target};
    target_times5 <= 20'd5 * {4'd0, commit_target};
    target_times7 <= 20'd7 * {4'd0, commit_target};
    target_times9 <= 20'd9 * {4'd0, commit_target};
    for (int resource = 0; resource < RESOURCES; resource++) begin
      taken_priority_room[resource] <= priority_room[resource];
      taken_other_room[resource] <= other_room[resource];
      taken_priority_cap[resource] <= priority_cap[resource];
      taken_other_cap[resource] <= other_cap[resource];
      taken_delta[resource] <= delta[resource*8 +: 8];
    end
  end

  // Stage 1: shortfall
  // k = 1 + floor(10 (T - c) / T) is reached without a divider: floor(10 (T - c) / T) >= j
  // exactly when (10 - j) T >= 10 c, so k is one plus the count of these nine compares.
  logic [15:0] achieved;
  logic [19:0] achieved_tenfold;
  logic [19:0] target_multiple [1:STEPS];
  logic        below_target;
  logic [STEPS-1:0] step_reached;
  logic [3:0]  multiplier;

  assign achieved = taken_priority ? last_q[1] : last_q[0];
  assign achieved_tenfold = taken_priority ? last_tenfold_q[1] : last_tenfold_q[0];
  assign below_target = achieved < taken_target;

  assign target_multiple[1] = {4'd0, taken_target};
  assign target_multiple[2] = {3'd0, taken_target, 1'b0};
  assign target_multiple[3] = target_times3;
  assign target_multiple[4] = {2'd0, taken_target, 2'b0};
  assign target_multiple[5] = target_times5;
  assign target_multiple[6] = {target_times3[18:0], 1'b0};
  assign target_multiple[7] = target_times7;
  assign target_multiple[8] = {1'd0, taken_target, 3'b0};
  assign target_multiple[9] = target_times9;

  always_comb begin
    for (int step = 1; step <= STEPS; step++) begin
      step_reached[step-1] = target_multiple[10 - step] >= achieved_tenfold;
    end
  end

  always_comb begin
    multiplier = 4'd1;
    for (int step = 0; step < STEPS; step++) begin
      multiplier = multiplier + {3'd0, step_reached[step]};
    end
  end

  logic       stage1_clock;
  logic       taken_below;
  logic [3:0] taken_multiplier;

  rename_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_go),
    .scan_enable (scan_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    taken_below <= below_target;
    taken_multiplier <= multiplier;
  end

  // Stage 2: step of each resource
  // k times delta is limited to 255, which no room exceeds.
  logic [7:0] step_size [RESOURCES];
  logic [7:0] planned_step [RESOURCES];
  logic       stage2_clock;

  always_comb begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      logic [11:0] scaled;
      scaled = {8'd0, taken_multiplier} * {4'd0, taken_delta[resource]};
      if (!taken_below)
        step_size[resource] = taken_delta[resource];
      else if (scaled > 12'd255)
        step_size[resource] = 8'd255;
      else
        step_size[resource] = scaled[7:0];
    end
  end

  rename_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_go),
    .scan_enable (scan_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      planned_step[resource] <= step_size[resource];
    end
  end

  // Stage 3: move and new caps
  // Below target the other thread gives and the priority thread takes, else the reverse.
  // The taking cap stops at 255.
  logic [7:0] new_priority_cap [RESOURCES];
  logic [7:0] new_other_cap [RESOURCES];
  logic [RESOURCES-1:0] cap_moves;
  logic       stage3_clock;

  always_comb begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      logic [7:0] room;
      logic [7:0] move;
      logic [8:0] raised_priority;
      logic [8:0] raised_other;
      room = taken_below ? taken_other_room[resource] : taken_priority_room[resource];
      move = (planned_step[resource] < room) ? planned_step[resource] : room;
      raised_priority = {1'b0, taken_priority_cap[resource]} + {1'b0, move};
      raised_other = {1'b0, taken_other_cap[resource]} + {1'b0, move};
      cap_moves[resource] = taken_enable && move != 8'd0;
      if (taken_below) begin
        new_priority_cap[resource] = raised_priority[8] ? 8'd255 : raised_priority[7:0];
        new_other_cap[resource] = taken_other_cap[resource] - move;
      end else begin
        new_priority_cap[resource] = taken_priority_cap[resource] - move;
        new_other_cap[resource] = raised_other[8] ? 8'd255 : raised_other[7:0];
      end
    end
  end

  rename_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_go),
    .scan_enable (scan_enable),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    for (int resource = 0; resource < RESOURCES; resource++) begin
      cap_update_value[resource*8 +: 8] <= taken_priority ? new_other_cap[resource] : new_priority_cap[resource];
      cap_update_value[(RESOURCES + resource)*8 +: 8] <= taken_priority ? new_priority_cap[resource] : new_other_cap[resource];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cap_update_valid <= 14'd0;
    else if (stage3_go)
      cap_update_valid <= {cap_moves, cap_moves};
    else
      cap_update_valid <= 14'd0;
  end

endmodule
