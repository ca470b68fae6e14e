// History buffer half of 64 rows by 64 bits on the kit's register file.
module rename_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,              // pin reset, for the check only
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro gives no defined data when one row is read and written at the same edge. The check is off
  // while the pin reset is low, because flops and macros start from any value.
  no_read_of_written_row: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && read_address == write_address));

endmodule
