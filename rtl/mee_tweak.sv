// Tweak unit

module mee_tweak #(
  parameter int TWEAK_DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   cfg_slice,
  input  logic [2:0]   cfg_unit,

  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic [5:0]   tw_id,
  input  logic         tw_write,
  input  logic         tw_abort,
  input  logic [7:0]   tw_keyid,
  input  logic [30:0]  tw_addr,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [7:0]   key_keyid,
  input  logic [127:0] key_data,

  output logic         cph_mask_valid,
  input  logic         cph_mask_ready,
  output logic [5:0]   cph_mask_id,
  output logic         cph_mask_write,
  output logic         cph_mask_abort,
  output logic [511:0] cph_mask_data
);

  localparam logic [127:0] REDUCTION = 128'h87;

  logic         accept;
  logic         key_pending;
  logic         key_pending_next;
  logic         key_write;
  logic [7:0]   pending_keyid;
  logic [127:0] pending_key;
  logic [127:0] key_read_data;

  logic         request_reading;
  logic [5:0]   request_id;
  logic         request_write;
  logic         request_abort;
  logic [45:0]  request_tweak;

  logic         load_turn;
  logic         output_turn;
  logic         push;
  logic [1:0]   load;
  logic [1:0]   loaded;
  logic [1:0]   start;
  logic [1:0]   busy;
  logic [1:0]   last;
  logic [1:0]   load_ready;
  logic [1:0]   full;
  logic [1:0]   pushed;
  logic [127:0] product [2];
  logic [127:0] product_key [2];
  logic [5:0]   operand_id [2];
  logic         operand_write [2];
  logic         operand_abort [2];
  logic [5:0]   product_id [2];
  logic         product_write [2];
  logic         product_abort [2];

  logic [127:0] result;
  logic [127:0] result_key;
  logic [127:0] result_key_x;

  // Push the oldest product into an empty output register
  // Waiting for the register to empty keeps cph_mask_ready on the valid flop
  // alone, and one request every two cycles still passes.
  assign push = full[output_turn] && !cph_mask_valid;
  assign pushed[0] = push && !output_turn;
  assign pushed[1] = push && output_turn;

  // Accept a request only when its multiplier can load the key on the next edge
  // The key memory holds its read data for one cycle only.
  assign tw_ready = !request_reading && !loaded[load_turn] && load_ready[load_turn];
  assign accept = tw_valid && tw_ready;

  // Read keys and write them when no request reads
  assign key_write = key_pending && !accept;

  mee_sram_256x128 u_key_memory (
    .clk        (clk),
    .enable     (accept || key_pending),
    .write      (key_write),
    .address    (accept ? tw_keyid : pending_keyid),
    .write_data (pending_key),
    .read_data  (key_read_data)
  );

  // Hold a key write until the memory is free
  assign key_pending_next = key_pending ? !key_write : key_valid && key_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending <= 1'b0;
      key_ready <= 1'b0;
    end else begin
      key_pending <= key_pending_next;
      key_ready <= !key_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid && key_ready) begin
      pending_keyid <= key_keyid;
      pending_key <= key_data;
    end
  end

  // Hold the request during the key read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_reading <= 1'b0;
    end else begin
      request_reading <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_id <= tw_id;
      request_write <= tw_write;
      request_abort <= tw_abort;
      request_tweak <= {cfg_unit, cfg_slice, tw_addr, tw_keyid, 2'b00};
    end
  end

  // Run two multipliers in turns
  // The key goes from the memory straight into the multiplier's operand register.
  for (genvar index = 0; index < 2; index++) begin : g_multiplier
    assign load[index] = request_reading && load_turn == index;
    assign start[index] = loaded[index] && !busy[index] && (!full[index] || pushed[index]);

    mee_gf_digit_multiplier #(
      .DIGIT (TWEAK_DIGIT)
    ) u_multiplier (
      .clk                  (clk),
      .rst_n                (rst_n),
      .load                 (load[index]),
      .multiplicand         (key_read_data),
      .multiplier           (128'(request_tweak)),
      .start                (start[index]),
      .busy                 (busy[index]),
      .last                 (last[index]),
      .load_ready           (load_ready[index]),
      .product              (product[index]),
      .product_multiplicand (product_key[index])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded[index] <= 1'b0;
        full[index] <= 1'b0;
      end else begin
        loaded[index] <= load[index] || (loaded[index] && !start[index]);
        full[index] <= last[index] || (full[index] && !pushed[index]);
      end
    end

    always_ff @(posedge clk) begin
      if (load[index]) begin
        operand_id[index] <= request_id;
        operand_write[index] <= request_write;
        operand_abort[index] <= request_abort;
      end
      if (last[index]) begin
        product_id[index] <= operand_id[index];
        product_write[index] <= operand_write[index];
        product_abort[index] <= operand_abort[index];
      end
    end
  end

  // Alternate both turns to keep request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_turn <= 1'b0;
      output_turn <= 1'b0;
    end else begin
      load_turn <= load_turn ^ request_reading;
      output_turn <= output_turn ^ push;
    end
  end

  // Form the four masks from K*T0, K and K*x
  assign result = product[output_turn];
  assign result_key = product_key[output_turn];
  assign result_key_x = {result_key[126:0], 1'b0} ^ (result_key[127] ? REDUCTION : '0);

  // Register the masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cph_mask_valid <= 1'b0;
    end else begin
      cph_mask_valid <= push || (cph_mask_valid && !cph_mask_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      cph_mask_id <= product_id[output_turn];
      cph_mask_write <= product_write[output_turn];
      cph_mask_abort <= product_abort[output_turn];
      cph_mask_data <= {result ^ result_key ^ result_key_x, result ^ result_key_x, result ^ result_key, result};
    end
  end

endmodule
