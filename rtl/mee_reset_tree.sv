// Core reset tree

module mee_reset_tree (
  input  logic       clk,
  input  logic       core_reset_n,
  output logic       top_reset_n,
  output logic [3:0] slice_reset_n
);

  logic stage1;
  logic stage2;

  // Keep one last-stage flop per slice. Each is placed by its slice's north
  // edge, so synthesis must not merge the four.
  (* keep *) logic [3:0] stage3;

  always_ff @(posedge clk) begin
    stage1 <= core_reset_n;
    stage2 <= stage1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      stage3[s] <= stage2;
    end
  end

  assign top_reset_n   = stage1;
  assign slice_reset_n = stage3;

endmodule
