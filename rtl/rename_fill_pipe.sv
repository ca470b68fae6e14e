// Two register stages of the L2-to-L1 fill bus on its way across the block.
module rename_fill_pipe (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic [599:0] fill_in,
  output logic [599:0] fill_out
);

  localparam int SEGMENTS = 9;         // clock gates per stage, 64 data or check bits each

  logic [599:576] first_control;
  logic [599:576] second_control;
  logic [575:0]   second_data;
  logic           second_enable;
  logic [SEGMENTS-1:0] first_clock;
  logic [SEGMENTS-1:0] second_clock;

  // CONTROL BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_control <= '0;
      second_control <= '0;
    end else begin
      first_control <= fill_in[599:576];
      second_control <= first_control;
    end
  end

  // DATA AND CHECK BITS
  // Stage 2 is held while reset_n is low, so that a beat sampled at the first reset edge
  // never reaches the output.
  assign second_enable = first_control[576] && reset_n;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    rename_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (fill_in[576]),
      .scan_enable (scan_enable),
      .gated_clk   (first_clock[segment])
    );

    rename_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .scan_enable (scan_enable),
      .gated_clk   (second_clock[segment])
    );

    logic [63:0] first_word;
    logic [63:0] second_word;

    always_ff @(posedge first_clock[segment]) begin
      first_word <= fill_in[segment*64 +: 64];
    end

    always_ff @(posedge second_clock[segment]) begin
      second_word <= first_word;
    end

    assign second_data[segment*64 +: 64] = second_word;
  end

  assign fill_out = {second_control, second_data};

endmodule
