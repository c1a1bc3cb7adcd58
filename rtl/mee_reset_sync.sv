// Reset synchronizer

module mee_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Sample the pin as data, because no ASAP7 scan flop has an asynchronous
  // reset. Assertion therefore needs a running clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
