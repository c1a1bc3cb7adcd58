// KeyID policy table and request steering

module mee_policy_steer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          port_reset_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_sub,
  input  logic [5:0]    req_id,
  input  logic          req_write,
  input  logic [7:0]    req_keyid,
  input  logic [30:0]   req_addr,

  input  logic          hold_requests,
  output logic          walk_done,
  output logic          steer_idle,

  input  logic          policy_access,
  input  logic          policy_write,
  input  logic [7:0]    policy_index,
  input  logic [31:0]   policy_wdata,
  output logic [31:0]   policy_rdata,

  output logic [3:0]    sreq_valid,
  input  logic [3:0]    sreq_ready,
  output logic [23:0]   sreq_id,
  output logic [3:0]    sreq_write,
  output logic [31:0]   sreq_keyid,
  output logic [123:0]  sreq_addr,
  output logic [3:0]    sreq_key_valid,
  output logic [3:0]    sreq_integrity
);

  // Request word {sub, id, write, keyid, addr}
  localparam int REQUEST_BITS = 48;
  // Slice word {id, write, keyid, addr, key_valid, integrity}
  localparam int SLICE_BITS = 48;

  logic [REQUEST_BITS-1:0] incoming;
  logic [REQUEST_BITS-1:0] input_entry [2];
  logic [1:0]              input_full;
  logic                    push;
  logic                    pop;
  logic [1:0]              input_full_next;

  logic [REQUEST_BITS-1:0] head;
  logic [1:0]              head_sub;
  logic [7:0]              head_keyid;

  logic [7:0]              walk_count;
  logic                    table_enable;
  logic                    table_write;
  logic [7:0]              table_address;
  logic [31:0]             table_wdata;
  logic [31:0]             table_rdata;

  logic                    lookup_valid;
  logic [REQUEST_BITS-1:0] lookup;
  logic [1:0]              lookup_sub;
  logic [SLICE_BITS-1:0]   looked_up;

  logic [1:0]              in_flight [4];
  logic [3:0]              has_credit;
  logic [3:0]              slice_empty;

  assign incoming   = {req_sub, req_id, req_write, req_keyid, req_addr};
  assign push       = req_valid && req_ready;
  assign head       = input_entry[0];
  assign head_sub   = head[47:46];
  assign head_keyid = head[38:31];

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_count <= '0;
      walk_done  <= 1'b0;
    end else if (!walk_done) begin
      walk_count <= walk_count + 8'd1;
      walk_done  <= walk_count == 8'd255;
    end
  end

  // Issue the head when its slice buffer has room. The policy command takes
  // the table port ahead of requests.
  assign pop = walk_done && !policy_access && input_full[0] && has_credit[head_sub];

  // Queue requests, entry 0 at the head
  always_comb begin
    input_full_next = input_full;
    if (pop) begin
      input_full_next = {1'b0, input_full[1]};
    end
    if (push) begin
      if (input_full_next[0]) begin
        input_full_next[1] = 1'b1;
      end else begin
        input_full_next[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_full <= '0;
    end else begin
      input_full <= input_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      input_entry[0] <= input_entry[1];
    end
    if (push && (pop ? !input_full[1] : !input_full[0])) begin
      input_entry[0] <= incoming;
    end
    if (push && (pop ? input_full[1] : input_full[0])) begin
      input_entry[1] <= incoming;
    end
  end

  // Register req_ready. Its reset comes a stage ahead of the buffers' own,
  // so that no request is accepted into a buffer that is already in reset.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= walk_done && !hold_requests && !input_full_next[1];
    end
  end

  // Share the table port
  assign table_enable  = !walk_done || policy_access || pop;
  assign table_write   = !walk_done || (policy_access && policy_write);
  assign table_address = !walk_done ? walk_count : (policy_access ? policy_index : head_keyid);
  assign table_wdata   = !walk_done ? 32'd0 : policy_wdata;

  mee_sram_256x32 u_policy_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .read_data  (table_rdata)
  );

  assign policy_rdata = table_rdata;

  // Wait one cycle for the table word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lookup <= head;
    end
  end

  assign lookup_sub = lookup[47:46];
  assign looked_up  = {lookup[45:0], table_rdata[0], table_rdata[1]};

  // Buffer two requests per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [SLICE_BITS-1:0] entry [2];
    logic [1:0]            full;
    logic [1:0]            full_next;
    logic                  fill;
    logic                  drain;
    logic                  issue;

    assign fill  = lookup_valid && lookup_sub == 2'(s);
    assign drain = sreq_valid[s] && sreq_ready[s];
    assign issue = pop && head_sub == 2'(s);

    always_comb begin
      full_next = full;
      if (drain) begin
        full_next = {1'b0, full[1]};
      end
      if (fill) begin
        if (full_next[0]) begin
          full_next[1] = 1'b1;
        end else begin
          full_next[0] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        full <= '0;
      end else begin
        full <= full_next;
      end
    end

    always_ff @(posedge clk) begin
      if (drain) begin
        entry[0] <= entry[1];
      end
      if (fill && (drain ? !full[1] : !full[0])) begin
        entry[0] <= looked_up;
      end
      if (fill && (drain ? full[1] : full[0])) begin
        entry[1] <= looked_up;
      end
    end

    // Count credits in use
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_flight[s] <= '0;
      end else if (issue && !drain) begin
        in_flight[s] <= in_flight[s] + 2'd1;
      end else if (drain && !issue) begin
        in_flight[s] <= in_flight[s] - 2'd1;
      end
    end

    assign has_credit[s]  = in_flight[s] != 2'd2;
    assign slice_empty[s] = in_flight[s] == 2'd0;

    assign sreq_valid[s]           = full[0];
    assign sreq_id[6*s +: 6]       = entry[0][47:42];
    assign sreq_write[s]           = entry[0][41];
    assign sreq_keyid[8*s +: 8]    = entry[0][40:33];
    assign sreq_addr[31*s +: 31]   = entry[0][32:2];
    assign sreq_key_valid[s]       = entry[0][1];
    assign sreq_integrity[s]       = entry[0][0];
  end

  assign steer_idle = !req_ready && !input_full[0] && slice_empty == 4'b1111;

endmodule
