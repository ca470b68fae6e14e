// History buffer half of 64 rows by 64 bits on the kit's register file.
module rename_regfile_64x64 (
  input  logic        clk,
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

  // The macro gives no defined data when one row is read and written at the same edge.
  // Case equality lets unknown enables before reset pass.
  no_read_of_written_row: assert property (@(posedge clk)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));

endmodule
