// Tracker index FIFO

module mee_tag_index_fifo (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [3:0] push_index,
  input  logic       pop,

  output logic       not_empty,
  output logic [3:0] head_index
);

  logic [3:0] slots [16];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [4:0] count;

  assign not_empty = count != 5'd0;
  assign head_index = slots[read_pointer];

  // Store pushed index
  always_ff @(posedge clk) begin
    if (push)
      slots[write_pointer] <= push_index;
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
    end
  end

endmodule
