// Key broadcast to the slices

module mee_key_loader (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  output logic [3:0] key_valid,
  input  logic [3:0] key_ready,
  output logic       done
);

  logic [3:0] waiting;

  assign waiting = key_valid & ~key_ready;
  assign done    = key_valid != 4'b0000 && waiting == 4'b0000;

  // Drop each slice's valid once it has taken the key
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid <= '0;
    end else if (start) begin
      key_valid <= 4'b1111;
    end else begin
      key_valid <= waiting;
    end
  end

endmodule
