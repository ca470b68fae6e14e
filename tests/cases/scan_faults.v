// Sixteen short scan chains with two faults: chain 5 loses its bits and chain 9 has a flop more than its report.
module rename_unit (
  input  wire        clk,
  input  wire        scan_enable,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  wire [15:0] middle;
  wire        extra;

  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
      SDFHx1_ASAP7_75t_R u_first (.QN(middle[chain]), .D(1'b0), .SE(scan_enable), .SI(scan_in[chain]), .CLK(clk));
      if (chain == 5) begin : g_lost
        SDFHx1_ASAP7_75t_R u_second (.QN(scan_out[chain]), .D(1'b0), .SE(scan_enable), .SI(1'b0), .CLK(clk));
      end else if (chain == 9) begin : g_long
        SDFHx1_ASAP7_75t_R u_second (.QN(extra), .D(1'b0), .SE(scan_enable), .SI(middle[chain]), .CLK(clk));
        SDFHx1_ASAP7_75t_R u_third (.QN(scan_out[chain]), .D(1'b0), .SE(scan_enable), .SI(extra), .CLK(clk));
      end else begin : g_plain
        SDFHx1_ASAP7_75t_R u_second (.QN(scan_out[chain]), .D(1'b0), .SE(scan_enable), .SI(middle[chain]), .CLK(clk));
      end
    end
  endgenerate

endmodule
