// Digit-serial GF(2^128) multiplier

module mee_gf_digit_multiplier #(
  parameter int DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [127:0] multiplicand,
  input  logic [127:0] multiplier,
  input  logic         start,

  output logic         busy,
  output logic         last,
  output logic         load_ready,
  output logic [127:0] product,
  output logic [127:0] product_multiplicand
);

  localparam int STEPS = (128 + DIGIT - 1) / DIGIT;
  localparam int PADDED = STEPS * DIGIT;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic [127:0]           held_multiplicand;
  logic [PADDED-1:0]      digits;
  logic [127:0]           accumulator;
  logic [COUNT_WIDTH-1:0] steps_left;
  logic                   step;
  logic [128+DIGIT-1:0]   partial;
  logic [DIGIT-1:0]       carry;
  logic [127:0]           folded;
  logic [127:0]           next_product;

  assign step = start || busy;
  assign last = busy && steps_left == COUNT_WIDTH'(1);
  assign load_ready = !busy || steps_left <= COUNT_WIDTH'(2);

  // Shift the accumulator by one digit and add the partial product
  always_comb begin
    partial = {accumulator, DIGIT'(0)};
    for (int bit_index = 0; bit_index < DIGIT; bit_index++) begin
      partial ^= {(128 + DIGIT){digits[PADDED-DIGIT+bit_index]}} & ((128 + DIGIT)'(held_multiplicand) << bit_index);
    end
  end

  // Fold the carry digit back with x^128 = x^7 + x^2 + x + 1
  assign carry = partial[128+DIGIT-1:128];
  assign folded = 128'(carry) ^ (128'(carry) << 1) ^ (128'(carry) << 2) ^ (128'(carry) << 7);
  assign next_product = partial[127:0] ^ folded;

  // Count the digit steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      busy <= 1'b0;
    end else if (start) begin
      steps_left <= COUNT_WIDTH'(STEPS - 1);
      busy <= 1'b1;
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
      busy <= !last;
    end
  end

  // Load the operands
  // A load may share an edge with the last step, which still reads the old operands.
  always_ff @(posedge clk) begin
    if (load) begin
      held_multiplicand <= multiplicand;
      digits <= PADDED'(multiplier);
    end else if (step) begin
      digits <= digits << DIGIT;
    end
  end

  // Step the accumulator and clear it after the last step
  // Clearing here keeps the first step free of a select in the datapath.
  always_ff @(posedge clk) begin
    if (step && !last) begin
      accumulator <= next_product;
    end else begin
      accumulator <= '0;
    end
  end

  // Keep the finished product with its multiplicand
  always_ff @(posedge clk) begin
    if (last) begin
      product <= next_product;
      product_multiplicand <= held_multiplicand;
    end
  end

endmodule
