// Netlist in which two of three logic cells are SLVT; the tap does not count.
module rename_unit (clk, decode_valid, decode_ready);
  input clk;
  input decode_valid;
  output decode_ready;
  wire captured;
  wire buffered;

  DFFHQNx1_ASAP7_75t_SL u_capture (.CLK(clk), .D(decode_valid), .QN(captured));
  BUFx2_ASAP7_75t_SL u_buffer (.A(captured), .Y(buffered));
  INVx1_ASAP7_75t_R u_ready (.A(buffered), .Y(decode_ready));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
