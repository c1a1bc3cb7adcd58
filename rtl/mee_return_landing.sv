// Landing queue of one slice's returns

module mee_return_landing (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [5:0]   ret_id,
  input  logic         ret_poison,
  input  logic         ret_held,
  input  logic [511:0] ret_data,
  output logic         ret_held_credit,

  // Two entries for direct lines
  output logic [1:0]   entry_valid,
  output logic [1:0][1:0] entry_urgency,
  output logic         entry_older,
  output logic [1:0][5:0] entry_id,
  output logic [1:0]   entry_poison,
  output logic [1:0][511:0] entry_data,
  input  logic [1:0]   entry_pop,

  // One entry for a held line
  output logic         held_valid,
  output logic [5:0]   held_id,
  output logic         held_poison,
  output logic [511:0] held_data,
  input  logic         held_pop
);

  logic         push;
  logic         push_direct;
  logic         push_held;
  logic         push_entry;
  logic [1:0]   valid_next;
  logic         credit_out;
  logic [1:0]   held_pushed;
  logic [1:0]   last_held_wait;
  logic [1:0]   offer_wait;
  logic [2:0]   push_urgency;

  // Take a line only while a direct entry is free. A held line comes only on
  // a credit, which is given only while the held entry is empty, so it always
  // has room. ret_ready is a flip-flop, so the slice's output register never
  // waits on the top's arbitration in the same cycle.
  assign push = ret_valid && ret_ready;
  assign push_direct = push && !ret_held;
  assign push_held = push && ret_held;
  assign push_entry = entry_valid[0];

  always_comb begin
    valid_next = entry_valid & ~entry_pop;
    if (push_direct)
      valid_next[push_entry] = 1'b1;
  end

  // Count the cycles that a direct line lost before it landed. A line left
  // on ret_ waited for ready, and a direct line within two cycles of a held
  // line may have waited in the slice for that line's turn and its wait on
  // ret_.
  assign push_urgency = 3'(offer_wait) + (held_pushed != 2'b00 ? 3'(last_held_wait) + 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid     <= '0;
      held_valid      <= 1'b0;
      ret_ready       <= 1'b0;
      ret_held_credit <= 1'b0;
      credit_out      <= 1'b1;
      held_pushed     <= '0;
      last_held_wait  <= '0;
      offer_wait      <= '0;
    end else begin
      entry_valid <= valid_next;
      ret_ready <= valid_next != 2'b11;
      if (push_held)
        held_valid <= 1'b1;
      else if (held_pop)
        held_valid <= 1'b0;
      // One credit at a time, given once the held entry is empty. The slice
      // leaves reset holding the first one, so that the two need not leave
      // reset on the same edge.
      ret_held_credit <= !credit_out && !ret_held_credit && !held_valid;
      if (ret_held_credit)
        credit_out <= 1'b1;
      else if (push_held)
        credit_out <= 1'b0;
      held_pushed <= {held_pushed[0], push_held};
      if (push_held)
        last_held_wait <= offer_wait;
      if (push || !ret_valid)
        offer_wait <= '0;
      else if (offer_wait != 2'd2)
        offer_wait <= offer_wait + 2'd1;
    end
  end

  // Age the waiting direct lines
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push_direct && push_entry == 1'(entry))
        entry_urgency[entry] <= push_urgency > 3'd3 ? 2'd3 : 2'(push_urgency);
      else if (entry_urgency[entry] != 2'd3)
        entry_urgency[entry] <= entry_urgency[entry] + 2'd1;
    end
    if (push_direct)
      entry_older <= !push_entry;
  end

  // Write the incoming line
  always_ff @(posedge clk) begin
    if (push_direct) begin
      entry_id[push_entry]     <= ret_id;
      entry_poison[push_entry] <= ret_poison;
      entry_data[push_entry]   <= ret_data;
    end
    if (push_held) begin
      held_id     <= ret_id;
      held_poison <= ret_poison;
      held_data   <= ret_data;
    end
  end

  // Check the credit protocol once a reset has acted. The flag loads nothing
  // but the checks, so synthesis removes it.
  logic checks_armed;
  initial checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!reset_n)
      checks_armed <= 1'b1;
    if (reset_n && checks_armed) begin
      assert (!(push_held && (held_valid || !credit_out)))
        else $error("held line landed without a credit");
    end
  end

endmodule
