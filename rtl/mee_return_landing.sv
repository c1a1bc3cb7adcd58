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

  output logic         head_valid,
  output logic [5:0]   head_id,
  output logic         head_poison,
  output logic         head_held,
  output logic [511:0] head_data,
  input  logic         head_pop
);

  logic [1:0]   entry_valid;
  logic [5:0]   entry_id [2];
  logic [1:0]   entry_poison;
  logic [1:0]   entry_held;
  logic [511:0] entry_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic [1:0]   valid_next;

  // Take a line only into a free entry; ready is a flip-flop, so the slice's
  // output register never waits on the top's arbitration in the same cycle
  assign push = ret_valid && ret_ready;

  always_comb begin
    valid_next = entry_valid;
    if (push)
      valid_next[write_pointer] = 1'b1;
    if (head_pop)
      valid_next[read_pointer] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ret_ready     <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (push)
        write_pointer <= !write_pointer;
      if (head_pop)
        read_pointer <= !read_pointer;
      ret_ready <= valid_next != 2'b11;
    end
  end

  // Write the incoming line
  always_ff @(posedge clk) begin
    if (push) begin
      entry_id[write_pointer]     <= ret_id;
      entry_poison[write_pointer] <= ret_poison;
      entry_held[write_pointer]   <= ret_held;
      entry_data[write_pointer]   <= ret_data;
    end
  end

  // Present the oldest line
  assign head_valid  = entry_valid[read_pointer];
  assign head_id     = entry_id[read_pointer];
  assign head_poison = entry_poison[read_pointer];
  assign head_held   = entry_held[read_pointer];
  assign head_data   = entry_data[read_pointer];

endmodule
