// Configuration port, register file and parity error counters.
module rename_config #(
  parameter int INT_RENAME_REGS = 112
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         config_req_valid,
  // Bits 62:56 and 47:16 of a request carry nothing that a register holds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  config_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         config_req_ready,
  output logic         config_resp_valid,
  output logic [63:0]  config_resp_data,
  input  logic         config_resp_ready,
  output logic         config_parity_error,
  output logic [111:0] cap,
  output logic [111:0] cap_next,
  output logic [111:0] floor_level,
  output logic [23:0]  pool_next,          // issue, load and store pools after this edge
  output logic [55:0]  delta,
  output logic [15:0]  commit_target,
  output logic [15:0]  epoch_length,
  output logic         controller_enable,
  output logic         priority_thread,
  output logic         inject_checkpoint,
  output logic         inject_history,
  output logic [1:0]   inject_history_slot,
  input  logic         inject_checkpoint_done,
  input  logic         inject_history_done,
  input  logic [13:0]  cap_update_valid,
  input  logic [111:0] cap_update_value,
  input  logic [111:0] occupancy,
  input  logic [31:0]  commit_count_running,
  input  logic [31:0]  commit_count_last,
  input  logic         checkpoint_parity_error,
  input  logic         history_parity_error
);

  localparam int THREADS = 2;
  localparam int RESOURCES = 7;
  localparam int COUNTERS = THREADS * RESOURCES;

  localparam logic [7:0] ADDRESS_CAP = 8'h00;
  localparam logic [7:0] ADDRESS_FLOOR = 8'h10;
  localparam logic [7:0] ADDRESS_DELTA = 8'h20;
  localparam logic [7:0] ADDRESS_TARGET = 8'h28;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h29;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h2A;
  localparam logic [7:0] ADDRESS_INJECT = 8'h2B;
  localparam logic [7:0] ADDRESS_POOL = 8'h2C;
  localparam logic [7:0] ADDRESS_OCCUPANCY = 8'h30;
  localparam logic [7:0] ADDRESS_COUNT_RUNNING = 8'h40;
  localparam logic [7:0] ADDRESS_COUNT_LAST = 8'h42;
  localparam logic [7:0] ADDRESS_CHECKPOINT_ERRORS = 8'h44;
  localparam logic [7:0] ADDRESS_HISTORY_ERRORS = 8'h45;
  localparam logic [7:0] ADDRESS_STATUS = 8'h46;

  // RESET VALUES
  function automatic logic [7:0] pool_size(int resource);
    case (resource)
      0: return 8'(INT_RENAME_REGS);
      1: return 8'd64;
      2: return 8'd64;
      3: return 8'd64;
      4: return 8'd48;
      5: return 8'd32;
      default: return 8'd32;
    endcase
  endfunction

  // One group can need four registers or queue entries, but only one ROB row or checkpoint, so a smaller
  // cap or floor could hold a thread for good. Writes below these values store them.
  function automatic logic [7:0] minimum_of(int resource);
    return (resource == 2 || resource == 6) ? 8'd1 : 8'd4;
  endfunction

  function automatic logic [7:0] at_least(logic [7:0] value, logic [7:0] minimum);
    return value < minimum ? minimum : value;
  endfunction

  function automatic logic [7:0] address_of(logic [7:0] base, int thread, int resource);
    return base + 8'(8 * thread + resource);
  endfunction

  // REQUEST STAGE
  logic        request_take;
  logic        request_valid;          // request taken at the last edge
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        request_clock;
  logic        write_now;

  assign request_take = config_req_valid && config_req_ready;
  assign write_now = request_valid && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= request_take;
  end

  rename_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_take),
    .scan_enable (scan_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= config_req_data[63];
    request_address <= config_req_data[55:48];
    request_data <= config_req_data[15:0];
  end

  // REGISTERS
  logic [7:0]  cap_q [COUNTERS];
  logic [7:0]  floor_q [COUNTERS];
  logic [7:0]  delta_q [RESOURCES];
  logic [7:0]  pool_q [3:5];
  logic [7:0]  pool_d [3:5];
  logic [15:0] target_q;
  logic [15:0] epoch_q;
  logic [1:0]  control_q;
  logic [3:0]  inject_q;                 // history slot, history, checkpoint
  logic [15:0] checkpoint_errors_q;
  logic [15:0] history_errors_q;
  logic        status_q;
  logic        status_next;

  // Address decode of the request held in the stage
  logic [COUNTERS-1:0]  cap_write;
  logic [COUNTERS-1:0]  floor_write;
  logic [RESOURCES-1:0] delta_write;
  logic [5:3]           pool_write;
  logic                 target_write;
  logic                 epoch_write;
  logic                 control_write;
  logic                 inject_write;
  logic                 status_clear;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int resource = 0; resource < RESOURCES; resource++) begin
        cap_write[thread*RESOURCES + resource] = write_now
          && request_address == address_of(ADDRESS_CAP, thread, resource);
        floor_write[thread*RESOURCES + resource] = write_now
          && request_address == address_of(ADDRESS_FLOOR, thread, resource);
      end
    end
    for (int resource = 0; resource < RESOURCES; resource++) begin
      delta_write[resource] = write_now && request_address == address_of(ADDRESS_DELTA, 0, resource);
    end
    for (int resource = 3; resource <= 5; resource++) begin
      pool_write[resource] = write_now && request_address == address_of(ADDRESS_POOL, 0, resource - 3);
    end
  end

  logic target_hit;
  logic epoch_hit;
  logic control_hit;
  logic inject_hit;
  logic checkpoint_errors_hit;
  logic history_errors_hit;
  logic status_hit;

  assign target_hit = request_address == ADDRESS_TARGET;
  assign epoch_hit = request_address == ADDRESS_EPOCH;
  assign control_hit = request_address == ADDRESS_CONTROL;
  assign inject_hit = request_address == ADDRESS_INJECT;
  assign checkpoint_errors_hit = request_address == ADDRESS_CHECKPOINT_ERRORS;
  assign history_errors_hit = request_address == ADDRESS_HISTORY_ERRORS;
  assign status_hit = request_address == ADDRESS_STATUS;

  assign target_write = write_now && target_hit;
  assign epoch_write = write_now && epoch_hit;
  assign control_write = write_now && control_hit;
  assign inject_write = write_now && inject_hit;
  assign status_clear = write_now && status_hit && request_data[0];

  // Caps
  // A configuration write wins over a cap controller move of the same cap at one edge.
  logic cap_enable;
  logic cap_clock;

  assign cap_enable = !reset_n || (write_now && request_address[7:4] == 4'h0) || (|cap_update_valid);

  rename_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (cap_enable),
    .scan_enable (scan_enable),
    .gated_clk   (cap_clock)
  );

  logic [7:0] cap_d [COUNTERS];

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int resource = 0; resource < RESOURCES; resource++) begin
        if (!reset_n)
          cap_d[thread*RESOURCES + resource] = pool_size(resource) >> 1;
        else if (cap_write[thread*RESOURCES + resource])
          cap_d[thread*RESOURCES + resource] = at_least(request_data[7:0], minimum_of(resource));
        else if (cap_update_valid[thread*RESOURCES + resource])
          cap_d[thread*RESOURCES + resource] = cap_update_value[(thread*RESOURCES + resource)*8 +: 8];
        else
          cap_d[thread*RESOURCES + resource] = cap_q[thread*RESOURCES + resource];
      end
    end
  end

  always_ff @(posedge cap_clock) begin
    for (int index = 0; index < COUNTERS; index++) begin
      cap_q[index] <= cap_d[index];
    end
  end

  // Floors, deltas, target, epoch length and control
  logic setting_enable;
  logic setting_clock;

  assign setting_enable = !reset_n || write_now;

  rename_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_enable),
    .scan_enable (scan_enable),
    .gated_clk   (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    if (!reset_n) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int resource = 0; resource < RESOURCES; resource++) begin
          floor_q[thread*RESOURCES + resource] <= pool_size(resource) >> 3;
        end
      end
      for (int resource = 0; resource < RESOURCES; resource++) begin
        delta_q[resource] <= 8'd1;
      end
      target_q <= 16'd0;
      epoch_q <= 16'd1024;
      control_q <= 2'b00;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (floor_write[index])
          floor_q[index] <= at_least(request_data[7:0], minimum_of(index % RESOURCES));
      end
      for (int resource = 0; resource < RESOURCES; resource++) begin
        if (delta_write[resource])
          delta_q[resource] <= request_data[7:0];
      end
      if (target_write)
        target_q <= request_data;
      if (epoch_write)
        epoch_q <= request_data;
      if (control_write)
        control_q <= request_data[1:0];
    end
  end

  // Queue pools
  always_comb begin
    for (int resource = 3; resource <= 5; resource++) begin
      if (!reset_n)
        pool_d[resource] = pool_size(resource);
      else if (pool_write[resource])
        pool_d[resource] = at_least(request_data[7:0], 8'd4);
      else
        pool_d[resource] = pool_q[resource];
    end
  end

  always_ff @(posedge setting_clock) begin
    for (int resource = 3; resource <= 5; resource++) begin
      pool_q[resource] <= pool_d[resource];
    end
  end

  // Error injection
  // An armed bit clears when the core reports its error written, unless a write sets it again. The slot
  // that the history-buffer error goes to stays as written.
  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_q <= 4'b0000;
    else if (inject_write)
      inject_q <= request_data[3:0];
    else
      inject_q <= {inject_q[3:2], inject_q[1:0] & ~{inject_history_done, inject_checkpoint_done}};
  end

  // Parity error counters and status flag
  // A new error sets the flag even when a clear arrives at the same edge.
  logic error_enable;
  logic error_clock;

  assign status_next = (status_q && !status_clear) || checkpoint_parity_error || history_parity_error;
  assign error_enable = !reset_n || checkpoint_parity_error || history_parity_error || status_clear;

  rename_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .scan_enable (scan_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (!reset_n) begin
      checkpoint_errors_q <= 16'd0;
      history_errors_q <= 16'd0;
      status_q <= 1'b0;
    end else begin
      if (checkpoint_parity_error && checkpoint_errors_q != 16'hFFFF)
        checkpoint_errors_q <= checkpoint_errors_q + 16'd1;
      if (history_parity_error && history_errors_q != 16'hFFFF)
        history_errors_q <= history_errors_q + 16'd1;
      status_q <= status_next;
    end
  end

  // OUTPUTS TO THE CORE
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign cap[index*8 +: 8] = cap_q[index];
    assign cap_next[index*8 +: 8] = cap_d[index];
    assign floor_level[index*8 +: 8] = floor_q[index];
  end

  for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_resource
    assign delta[resource*8 +: 8] = delta_q[resource];
  end

  for (genvar resource = 3; resource <= 5; resource++) begin : g_pool
    assign pool_next[(resource-3)*8 +: 8] = pool_d[resource];
  end

  assign commit_target = target_q;
  assign epoch_length = epoch_q;
  assign controller_enable = control_q[0];
  assign priority_thread = control_q[1];
  assign inject_checkpoint = inject_q[0];
  assign inject_history = inject_q[1];
  assign inject_history_slot = inject_q[3:2];
  assign config_parity_error = status_q;

  // RESPONSE
  // A read returns the value held after the edge that took the request, and a write
  // returns the value that the register takes at this edge.
  logic        register_present;
  logic        register_writable;
  logic [15:0] register_value;
  logic [15:0] written_value;
  logic [7:0]  write_minimum;
  logic        response_error;
  logic [24:0] response_word;          // error, address, data

  // Every address selects at most one register, so the read is an AND-OR of one-hot terms.
  always_comb begin
    register_present = 1'b0;
    register_writable = 1'b0;
    register_value = 16'd0;
    written_value = 16'd0;
    write_minimum = 8'd0;

    for (int thread = 0; thread < THREADS; thread++) begin
      for (int resource = 0; resource < RESOURCES; resource++) begin
        logic cap_hit;
        logic floor_hit;
        logic occupancy_hit;
        cap_hit = request_address == address_of(ADDRESS_CAP, thread, resource);
        floor_hit = request_address == address_of(ADDRESS_FLOOR, thread, resource);
        occupancy_hit = request_address == address_of(ADDRESS_OCCUPANCY, thread, resource);
        register_present |= cap_hit || floor_hit || occupancy_hit;
        register_writable |= cap_hit || floor_hit;
        write_minimum |= {8{cap_hit || floor_hit}} & minimum_of(resource);
        register_value |= {8'd0, {8{cap_hit}} & cap_q[thread*RESOURCES + resource]};
        register_value |= {8'd0, {8{floor_hit}} & floor_q[thread*RESOURCES + resource]};
        register_value |= {8'd0, {8{occupancy_hit}} & occupancy[(thread*RESOURCES + resource)*8 +: 8]};
      end
    end

    for (int thread = 0; thread < THREADS; thread++) begin
      logic running_hit;
      logic last_hit;
      running_hit = request_address == address_of(ADDRESS_COUNT_RUNNING, 0, thread);
      last_hit = request_address == address_of(ADDRESS_COUNT_LAST, 0, thread);
      register_present |= running_hit || last_hit;
      register_value |= {16{running_hit}} & commit_count_running[thread*16 +: 16];
      register_value |= {16{last_hit}} & commit_count_last[thread*16 +: 16];
    end

    for (int resource = 0; resource < RESOURCES; resource++) begin
      logic delta_hit;
      delta_hit = request_address == address_of(ADDRESS_DELTA, 0, resource);
      register_present |= delta_hit;
      register_writable |= delta_hit;
      register_value |= {8'd0, {8{delta_hit}} & delta_q[resource]};
    end

    for (int resource = 3; resource <= 5; resource++) begin
      logic pool_hit;
      pool_hit = request_address == address_of(ADDRESS_POOL, 0, resource - 3);
      register_present |= pool_hit;
      register_writable |= pool_hit;
      write_minimum |= {8{pool_hit}} & 8'd4;
      register_value |= {8'd0, {8{pool_hit}} & pool_q[resource]};
    end

    register_present |= target_hit || epoch_hit || control_hit || inject_hit || status_hit;
    register_present |= checkpoint_errors_hit || history_errors_hit;
    register_writable |= target_hit || epoch_hit || control_hit || inject_hit || status_hit;
    register_value |= {16{target_hit}} & target_q;
    register_value |= {16{epoch_hit}} & epoch_q;
    register_value |= {14'd0, {2{control_hit}} & control_q};
    register_value |= {12'd0, {4{inject_hit}} & inject_q};
    register_value |= {16{checkpoint_errors_hit}} & checkpoint_errors_q;
    register_value |= {16{history_errors_hit}} & history_errors_q;
    register_value |= {15'd0, status_hit && status_q};

    // A write returns the width of its register, and the status flag its new value.
    if (status_hit)
      written_value = {15'd0, status_next};
    else if (target_hit || epoch_hit)
      written_value = request_data;
    else if (control_hit)
      written_value = {14'd0, request_data[1:0]};
    else if (inject_hit)
      written_value = {12'd0, request_data[3:0]};
    else
      written_value = {8'd0, at_least(request_data[7:0], write_minimum)};
  end

  assign response_error = !register_present || (request_write && !register_writable);

  always_comb begin
    if (response_error)
      response_word = {1'b1, request_address, 16'd0};
    else if (request_write)
      response_word = {1'b0, request_address, written_value};
    else
      response_word = {1'b0, request_address, register_value};
  end

  // RESPONSE QUEUE
  // Entry 0 is the head and drives the port. Ready is high after an edge only when the
  // queue will hold at most one response after the next edge, whatever the port pops.
  logic [1:0]  response_valid;
  logic [1:0]  response_valid_next;
  logic [24:0] head_entry;
  logic [24:0] second_entry;
  logic        response_pop;
  logic        head_load;
  logic        second_load;
  logic        head_clock;
  logic        second_clock;

  assign response_pop = response_valid[0] && config_resp_ready;
  assign response_valid_next[0] = response_valid[1] || (response_valid[0] && !response_pop) || request_valid;
  assign response_valid_next[1] = (response_valid[1] && (request_valid || !response_pop))
    || (response_valid[0] && !response_valid[1] && request_valid && !response_pop);
  assign head_load = (response_pop && response_valid[1])
    || (request_valid && (!response_valid[0] || (response_pop && !response_valid[1])));
  assign second_load = request_valid && (response_valid[1] ? response_pop : (response_valid[0] && !response_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 2'b00;
      config_req_ready <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      config_req_ready <= !response_valid_next[1] && !(response_valid_next[0] && request_take);
    end
  end

  rename_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_enable),
    .gated_clk   (head_clock)
  );

  rename_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .scan_enable (scan_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (response_valid[1])
      head_entry <= second_entry;
    else
      head_entry <= response_word;
  end

  always_ff @(posedge second_clock) begin
    second_entry <= response_word;
  end

  assign config_resp_valid = response_valid[0];
  assign config_resp_data = {head_entry[24], 7'd0, head_entry[23:16], 32'd0, head_entry[15:0]};

endmodule
