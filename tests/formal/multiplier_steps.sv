// Step counter bound of the digit multiplier

module multiplier_steps #(
  parameter int DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] multiplicand,
  input  logic [127:0] multiplier,
  input  logic         start
);

  logic         busy;
  logic         last;
  logic         load_ready;
  logic [127:0] product;
  logic [127:0] product_multiplicand;

  mee_gf_digit_multiplier #(
    .DIGIT (DIGIT)
  ) u_multiplier (
    .clk                  (clk),
    .rst_n                (rst_n),
    .load                 (load),
    .multiplicand         (multiplicand),
    .multiplier           (multiplier),
    .start                (start),
    .busy                 (busy),
    .last                 (last),
    .load_ready           (load_ready),
    .product              (product),
    .product_multiplicand (product_multiplicand)
  );

  // Hold reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  // Check the counter after reset
  always_comb
    if (!first)
      assert (!u_multiplier.steps_left[2]);

endmodule
