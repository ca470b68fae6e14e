// Stand-in for rename_unit whose decode readiness is a register without a reset value.
module rename_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         decode_valid,
  input  logic         decode_thread,
  output logic [1:0]   decode_ready,
  input  logic [3:0]   decode_uop_valid,
  input  logic [7:0]   decode_src_valid,
  input  logic [7:0]   decode_src_fp,
  input  logic [39:0]  decode_src_index,
  input  logic [3:0]   decode_dst_valid,
  input  logic [3:0]   decode_dst_fp,
  input  logic [19:0]  decode_dst_index,
  input  logic [3:0]   decode_branch,
  input  logic [3:0]   decode_load,
  input  logic [3:0]   decode_store,
  input  logic [127:0] decode_control,
  input  logic         config_req_valid,
  input  logic [63:0]  config_req_data,
  output logic         config_req_ready,
  output logic         config_resp_valid,
  output logic [63:0]  config_resp_data,
  input  logic         config_resp_ready,
  output logic         config_parity_error,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic         dispatch_thread,
  output logic [5:0]   dispatch_rob_row,
  output logic         dispatch_checkpoint_valid,
  output logic [4:0]   dispatch_checkpoint,
  output logic [3:0]   dispatch_uop_valid,
  output logic [7:0]   dispatch_src_valid,
  output logic [7:0]   dispatch_src_fp,
  output logic [63:0]  dispatch_src_tag,
  output logic [3:0]   dispatch_dst_valid,
  output logic [3:0]   dispatch_dst_fp,
  output logic [31:0]  dispatch_dst_tag,
  output logic [3:0]   dispatch_branch,
  output logic [3:0]   dispatch_load,
  output logic [3:0]   dispatch_store,
  output logic [127:0] dispatch_control,
  input  logic         commit_valid,
  input  logic         commit_thread,
  input  logic [5:0]   commit_rob_row,
  input  logic [3:0]   commit_mask,
  output logic         commit_ready,
  input  logic         flush_valid,
  input  logic         flush_thread,
  input  logic         flush_kind,
  input  logic [4:0]   flush_checkpoint,
  input  logic [5:0]   flush_rob_row,
  input  logic [5:0]   release_issue,
  input  logic [5:0]   release_load,
  input  logic [5:0]   release_store,
  input  logic [1:0]   release_checkpoint_valid,
  input  logic [9:0]   release_checkpoint,
  input  logic [599:0] fill_in,
  output logic [599:0] fill_out
);

  // The fault: the ready register loads only its own value, so it stays unknown.
  always_ff @(posedge clk) begin
    decode_ready <= decode_ready;
  end

  // OTHER OUTPUTS
  assign commit_ready = rst_n;
  assign config_req_ready = rst_n;
  assign config_resp_valid = 1'b0;
  assign config_resp_data = '0;
  assign config_parity_error = 1'b0;
  assign scan_out = '0;
  assign dispatch_valid = 1'b0;
  assign dispatch_thread = 1'b0;
  assign dispatch_rob_row = '0;
  assign dispatch_checkpoint_valid = 1'b0;
  assign dispatch_checkpoint = '0;
  assign dispatch_uop_valid = '0;
  assign dispatch_src_valid = '0;
  assign dispatch_src_fp = '0;
  assign dispatch_src_tag = '0;
  assign dispatch_dst_valid = '0;
  assign dispatch_dst_fp = '0;
  assign dispatch_dst_tag = '0;
  assign dispatch_branch = '0;
  assign dispatch_load = '0;
  assign dispatch_store = '0;
  assign dispatch_control = '0;
  assign fill_out = '0;

endmodule
