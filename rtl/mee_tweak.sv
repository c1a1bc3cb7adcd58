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
  logic [127:0] key;

  logic         request_reading;
  logic         request_keyed;
  logic [5:0]   request_id;
  logic         request_write;
  logic         request_abort;
  logic [45:0]  request_tweak;

  logic         dispatch;
  logic         dispatch_turn;
  logic         push;
  logic         output_turn;
  logic [1:0]   start;
  logic [1:0]   busy;
  logic [1:0]   full;
  logic [1:0]   free;
  logic [127:0] product [2];
  logic [127:0] held_key [2];
  logic [5:0]   held_id [2];
  logic         held_write [2];
  logic         held_abort [2];

  logic [127:0] result;
  logic [127:0] result_key;
  logic [127:0] result_key_x;

  // Push the oldest product into an empty output register
  // Waiting for the register to empty keeps cph_mask_ready on the valid flop
  // alone, and one request every two cycles still passes.
  assign push = full[output_turn] && !busy[output_turn] && !cph_mask_valid;

  // Start the next product in turn
  // A multiplier may restart on the edge that pushes its product, because the
  // output register takes the old product and key on that edge.
  assign free[0] = !full[0] || (push && !output_turn);
  assign free[1] = !full[1] || (push && output_turn);
  assign dispatch = request_keyed && free[dispatch_turn];
  assign start[0] = dispatch && !dispatch_turn;
  assign start[1] = dispatch && dispatch_turn;

  // Accept a request only when the key register will be free for it
  // The key memory holds its read data for one cycle only.
  assign tw_ready = !request_reading && (!request_keyed || dispatch);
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

  // Track the request through the key read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_reading <= 1'b0;
      request_keyed <= 1'b0;
    end else begin
      request_reading <= accept;
      request_keyed <= request_reading || (request_keyed && !dispatch);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_id <= tw_id;
      request_write <= tw_write;
      request_abort <= tw_abort;
      request_tweak <= {cfg_unit, cfg_slice, tw_addr, tw_keyid, 2'b00};
    end

    // Register the key before any multiplier uses it
    // The memory read leaves time for an enable mux only.
    if (request_reading) begin
      key <= key_read_data;
    end
  end

  // Run two multipliers
  for (genvar index = 0; index < 2; index++) begin : g_multiplier
    mee_gf_digit_multiplier #(
      .DIGIT (TWEAK_DIGIT)
    ) u_multiplier (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (start[index]),
      .multiplicand      (key),
      .multiplier        (128'(request_tweak)),
      .busy              (busy[index]),
      .product           (product[index]),
      .held_multiplicand (held_key[index])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[index] <= 1'b0;
      end else begin
        full[index] <= start[index] || !free[index];
      end
    end

    always_ff @(posedge clk) begin
      if (start[index]) begin
        held_id[index] <= request_id;
        held_write[index] <= request_write;
        held_abort[index] <= request_abort;
      end
    end
  end

  // Alternate both turns to keep request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_turn <= 1'b0;
      output_turn <= 1'b0;
    end else begin
      dispatch_turn <= dispatch_turn ^ dispatch;
      output_turn <= output_turn ^ push;
    end
  end

  // Form the four masks from K*T0, K and K*x
  assign result = product[output_turn];
  assign result_key = held_key[output_turn];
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
      cph_mask_id <= held_id[output_turn];
      cph_mask_write <= held_write[output_turn];
      cph_mask_abort <= held_abort[output_turn];
      cph_mask_data <= {result ^ result_key ^ result_key_x, result ^ result_key_x, result ^ result_key, result};
    end
  end

endmodule
