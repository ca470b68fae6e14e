// Retirement map of both threads, written by commits and read only to restore a thread's map.
module rename_retire_map (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,

  input  logic [3:0]    write_valid,         // retired slots with a destination, at most one for each entry
  input  logic          write_thread,
  input  logic [23:0]   write_entry,         // [s*6 +: 6], entry = {fp, index}
  input  logic [31:0]   write_tag,           // [s*8 +: 8]

  output logic [959:0]  retire_next          // [t*480 +: 480] in the map table's layout, contents after this edge
);

  localparam int ENTRIES = 64;

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      localparam int WIDTH = entry < 32 ? 8 : 7;
      localparam int OFFSET = entry < 32 ? 8 * entry : 256 + 7 * (entry - 32);
      localparam logic [7:0] IDENTITY = 8'(32 * thread + entry % 32);

      logic             hit;
      logic [WIDTH-1:0] written;
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] value_next;
      logic             enable;
      logic             gated_clk;

      // At most one slot writes an entry, so the data is a plain OR of the slots that hit it.
      always_comb begin
        hit = 1'b0;
        written = '0;
        for (int slot = 0; slot < 4; slot++) begin
          if (write_valid[slot] && write_thread == thread[0] && write_entry[slot*6 +: 6] == 6'(entry)) begin
            hit = 1'b1;
            written = written | write_tag[slot*8 +: WIDTH];
          end
        end
      end

      assign enable = !reset_n || hit;
      assign value_next = !reset_n ? IDENTITY[WIDTH-1:0] : (hit ? written : value);

      rename_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= value_next;
      end

      assign retire_next[thread*480 + OFFSET +: WIDTH] = value_next;
    end
  end

endmodule
