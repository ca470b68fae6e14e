// Scan shift bench: measures the delay and inversion of every chain of a rename_unit netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;          // samples compared at each trial delay

  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open: a chain that depends on them shows up as unknown bits.
  rename_unit dut (
    .clk         (clk),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT CLOCK
  always #5 clk = ~clk;

  int longest;
  int cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];

  // SHIFT
  // applied[k] and observed[k] are scan_in and scan_out just ahead of rising edge k. A chain of
  // length L gives observed[k] = applied[k - L], inverted when its inversion count is odd.
  initial begin
    if (!$value$plusargs("longest=%d", longest))
      longest = 2048;
    cycles = longest + WINDOW;
    applied = new[cycles];
    observed = new[cycles];
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      scan_in = $urandom;
      applied[k] = scan_in;
      #1;
      observed[k] = scan_out;
    end

    // MEASURE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      int inverted;
      found = 0;
      for (int delay = 0; delay <= longest && found < 2; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int agreeing;
          agreeing = 0;
          for (int k = cycles - WINDOW; k < cycles; k++) begin
            if (observed[k][chain] === (applied[k - delay][chain] ^ polarity[0]))
              agreeing++;
          end
          if (agreeing == WINDOW) begin
            found++;
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (found == 1)
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inverted);
      else if (found == 0)
        $display("CHAIN %0d BROKEN no delay up to %0d reproduces scan_in", chain, longest);
      else
        $display("CHAIN %0d AMBIGUOUS more than one delay reproduces scan_in", chain);
    end
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
