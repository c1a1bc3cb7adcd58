// Core reset tree

module mee_reset_tree (
  input  logic       clk,
  input  logic       core_reset_n,
  output logic       top_reset_n,
  output logic [3:0] slice_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= core_reset_n;
    stage2 <= stage1;
  end

  // Keep one last-stage flop per slice, placed by its north edge
  for (genvar s = 0; s < 4; s++) begin : g_slice
    mee_reset_stage u_stage (
      .clk         (clk),
      .reset_in_n  (stage2),
      .reset_out_n (slice_reset_n[s])
    );
  end

  assign top_reset_n   = stage1;

endmodule
