// Four-state reset bench: no control output of rename_unit is unknown once reset has ended.
`timescale 1ns/1ps

module rename_unit_xprop_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int  RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 8;
  localparam int  GROUPS = 8;
  localparam int  WAIT_LIMIT = 64;      // cycles a transfer may wait for its ready

  // CLOCK
  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DUT PORTS
  logic         rst_n;
  logic         decode_valid;
  logic         decode_thread;
  logic [1:0]   decode_ready;
  logic [3:0]   decode_uop_valid;
  logic [7:0]   decode_src_valid;
  logic [7:0]   decode_src_fp;
  logic [39:0]  decode_src_index;
  logic [3:0]   decode_dst_valid;
  logic [3:0]   decode_dst_fp;
  logic [19:0]  decode_dst_index;
  logic [3:0]   decode_branch;
  logic [3:0]   decode_load;
  logic [3:0]   decode_store;
  logic [127:0] decode_control;
  logic         config_req_valid;
  logic [63:0]  config_req_data;
  logic         config_req_ready;
  logic         config_resp_valid;
  logic [63:0]  config_resp_data;
  logic         config_resp_ready;
  logic         config_parity_error;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         dispatch_valid;
  logic         dispatch_ready;
  logic         dispatch_thread;
  logic [5:0]   dispatch_rob_row;
  logic         dispatch_checkpoint_valid;
  logic [4:0]   dispatch_checkpoint;
  logic [3:0]   dispatch_uop_valid;
  logic [7:0]   dispatch_src_valid;
  logic [7:0]   dispatch_src_fp;
  logic [63:0]  dispatch_src_tag;
  logic [3:0]   dispatch_dst_valid;
  logic [3:0]   dispatch_dst_fp;
  logic [31:0]  dispatch_dst_tag;
  logic [3:0]   dispatch_branch;
  logic [3:0]   dispatch_load;
  logic [3:0]   dispatch_store;
  logic [127:0] dispatch_control;
  logic         commit_valid;
  logic         commit_thread;
  logic [5:0]   commit_rob_row;
  logic [3:0]   commit_mask;
  logic         commit_ready;
  logic         flush_valid;
  logic         flush_thread;
  logic         flush_kind;
  logic [4:0]   flush_checkpoint;
  logic [5:0]   flush_rob_row;
  logic [5:0]   release_issue;
  logic [5:0]   release_load;
  logic [5:0]   release_store;
  logic [1:0]   release_checkpoint_valid;
  logic [9:0]   release_checkpoint;
  logic [599:0] fill_in;
  logic [599:0] fill_out;

  rename_unit dut (.*);

  // MONITOR
  // Outputs are read a quarter period after each falling edge, once the bench has set its inputs,
  // from the rising edge that ends reset on. A valid and ready pair seen there is a transfer at
  // the next rising edge.
  logic checking = 1'b0;
  int   cycles_checked = 0;
  int   unknown_cycles = 0;
  int   dispatched = 0;
  int   committed = 0;
  int   responses = 0;

  always @(negedge clk) begin
    if (checking) begin
      #(PERIOD_NS / 4.0);
      cycles_checked++;
      if ($isunknown({decode_ready, commit_ready, config_req_ready, dispatch_valid, config_resp_valid,
                      config_parity_error, fill_out[599:576]})) begin
        unknown_cycles++;
        $error("cycle %0d after reset: decode_ready %b commit_ready %b config_req_ready %b dispatch_valid %b config_resp_valid %b config_parity_error %b fill_out[599:576] %h",
               cycles_checked, decode_ready, commit_ready, config_req_ready, dispatch_valid, config_resp_valid,
               config_parity_error, fill_out[599:576]);
      end
      dispatched += (dispatch_valid === 1'b1 && dispatch_ready === 1'b1);
      committed += (commit_valid === 1'b1 && commit_ready === 1'b1);
      responses += (config_resp_valid === 1'b1 && config_resp_ready === 1'b1);
    end
  end

  // IDLE INPUTS
  task automatic idle_inputs();
    decode_valid = 1'b0;
    decode_thread = 1'b0;
    decode_uop_valid = '0;
    decode_src_valid = '0;
    decode_src_fp = '0;
    decode_src_index = '0;
    decode_dst_valid = '0;
    decode_dst_fp = '0;
    decode_dst_index = '0;
    decode_branch = '0;
    decode_load = '0;
    decode_store = '0;
    decode_control = '0;
    config_req_valid = 1'b0;
    config_req_data = '0;
    config_resp_ready = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    dispatch_ready = 1'b0;
    commit_valid = 1'b0;
    commit_thread = 1'b0;
    commit_rob_row = '0;
    commit_mask = '0;
    flush_valid = 1'b0;
    flush_thread = 1'b0;
    flush_kind = 1'b0;
    flush_checkpoint = '0;
    flush_rob_row = '0;
    release_issue = '0;
    release_load = '0;
    release_store = '0;
    release_checkpoint_valid = '0;
    release_checkpoint = '0;
    fill_in = '0;
  endtask

  // DECODE
  // Inputs change only at falling edges, where the ready that the next rising edge samples is
  // already settled. Groups hold four uops without branches and alternate between the threads.
  task automatic send_groups();
    for (int group = 0; group < GROUPS; group++) begin
      int waited;
      decode_valid = 1'b1;
      decode_thread = group[0];
      decode_uop_valid = 4'b1111;
      decode_src_valid = $urandom;
      decode_src_fp = $urandom;
      decode_src_index = {$urandom, $urandom};
      decode_dst_valid = $urandom;
      decode_dst_fp = $urandom;
      decode_dst_index = $urandom;
      decode_load = 4'b0001;
      decode_store = 4'b0010;
      decode_control = {4{$urandom}};
      waited = 0;
      while (decode_ready[decode_thread] !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (waited == WAIT_LIMIT)
        $error("group %0d of thread %0d not taken in %0d cycles", group, decode_thread, WAIT_LIMIT);
      @(negedge clk);
    end
    decode_valid = 1'b0;
  endtask

  // DISPATCH AND COMMIT
  // Dispatch is ready two cycles in three. Rows of thread 0 that dispatch takes are committed
  // in order, with every slot retired.
  logic [5:0] taken_rows [$];

  task automatic take_and_commit();
    for (int cycle = 0; cycle < 6 * GROUPS; cycle++) begin
      dispatch_ready = (cycle % 3 != 2);
      // A row that dispatch takes at the coming edge is committed from a later one.
      if (!commit_valid && taken_rows.size() > 0) begin
        commit_valid = 1'b1;
        commit_thread = 1'b0;
        commit_rob_row = taken_rows.pop_front();
        commit_mask = 4'b1111;
      end
      if (dispatch_valid === 1'b1 && dispatch_ready && dispatch_thread === 1'b0)
        taken_rows.push_back(dispatch_rob_row);
      if (commit_valid && commit_ready === 1'b1) begin
        @(negedge clk);
        commit_valid = 1'b0;
        commit_rob_row = '0;
        commit_mask = '0;
      end else begin
        @(negedge clk);
      end
    end
    dispatch_ready = 1'b0;
  endtask

  // CONFIGURATION
  // A read of thread 0's integer occupancy and a write of its integer cap with its reset value.
  task automatic configure();
    logic [63:0] requests [2];
    requests[0] = {1'b0, 7'd0, 8'h30, 48'd0};
    requests[1] = {1'b1, 7'd0, 8'h00, 48'd64};
    config_resp_ready = 1'b1;
    foreach (requests[index]) begin
      int waited;
      config_req_valid = 1'b1;
      config_req_data = requests[index];
      waited = 0;
      while (config_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (waited == WAIT_LIMIT)
        $error("configuration request %0d not taken", index);
      @(negedge clk);
    end
    config_req_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // FILL BUS AND RELEASES
  task automatic fill_and_release();
    for (int beat = 0; beat < 2 * GROUPS; beat++) begin
      fill_in = {$urandom, {18{$urandom}}};
      fill_in[576] = beat[0];
      release_issue = (beat % 4 == 3) ? 6'b001_001 : '0;
      @(negedge clk);
    end
    fill_in = '0;
    release_issue = '0;
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    idle_inputs();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    fork
      send_groups();
      take_and_commit();
      configure();
      fill_and_release();
    join

    // A thread flush of thread 1, then the unit drains.
    @(negedge clk);
    flush_valid = 1'b1;
    flush_thread = 1'b1;
    flush_kind = 1'b1;
    @(negedge clk);
    flush_valid = 1'b0;
    flush_thread = 1'b0;
    flush_kind = 1'b0;
    dispatch_ready = 1'b1;
    repeat (16) @(negedge clk);

    $display("groups dispatched %0d, commits %0d, configuration responses %0d", dispatched, committed, responses);
    if (dispatched < GROUPS / 2 || committed == 0 || responses != 2)
      $error("too few transfers to exercise the unit");
    if (unknown_cycles == 0)
      $display("XPROP PASS %0d cycles after reset, no control output unknown", cycles_checked);
    else
      $display("XPROP FAIL %0d of %0d cycles after reset with an unknown control output", unknown_cycles,
               cycles_checked);
    $finish;
  end

  initial begin
    #(2000 * PERIOD_NS);
    $error("watchdog: the bench did not end");
    $finish;
  end

endmodule
