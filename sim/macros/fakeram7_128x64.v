// Simulation model of fakeram7_128x64

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input       [6:0] addr_in,
  input                we_in,
  input       [63:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [63:0] mem [0:127];

  // Replace on write and return the old word, unlike the kit model, which
  // ORs the new word into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
