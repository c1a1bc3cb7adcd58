// Reset pipeline stage

// Keep the stage's hierarchy, so that flat synthesis does not merge the
// four copies into one flop
(* keep_hierarchy *)
module mee_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
