// Requests waiting on fetches

module mee_tag_waiters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [5:0]  push_id,
  input  logic        push_write,
  input  logic [2:0]  push_slot,
  input  logic [7:0]  push_keyid,
  input  logic [3:0]  push_write_index,
  input  logic [3:0]  push_fetch_index,

  input  logic        pop,

  output logic        head_valid,
  output logic [5:0]  head_id,
  output logic        head_write,
  output logic [2:0]  head_slot,
  output logic [7:0]  head_keyid,
  output logic [3:0]  head_write_index,
  output logic [3:0]  head_fetch_index,

  output logic        full,
  output logic        empty,
  output logic [15:0] waiting
);

  localparam int DEPTH = 8;

  logic        entry_valid [DEPTH];
  logic [5:0]  entry_id [DEPTH];
  logic        entry_write [DEPTH];
  logic [2:0]  entry_slot [DEPTH];
  logic [7:0]  entry_keyid [DEPTH];
  logic [3:0]  entry_write_index [DEPTH];
  logic [3:0]  entry_fetch_index [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;

  assign full = count == 4'(DEPTH);
  assign empty = count == 4'd0;

  // Drive the head
  assign head_valid = entry_valid[read_pointer];
  assign head_id = entry_id[read_pointer];
  assign head_write = entry_write[read_pointer];
  assign head_slot = entry_slot[read_pointer];
  assign head_keyid = entry_keyid[read_pointer];
  assign head_write_index = entry_write_index[read_pointer];
  assign head_fetch_index = entry_fetch_index[read_pointer];

  // Mark fetch entries still referenced after this cycle
  always_comb begin
    waiting = 16'd0;
    for (int position = 0; position < DEPTH; position++) begin
      if (entry_valid[position] && !(pop && 3'(position) == read_pointer))
        waiting[entry_fetch_index[position]] = 1'b1;
    end
    if (push)
      waiting[push_fetch_index] = 1'b1;
  end

  // Store pushed request
  always_ff @(posedge clk) begin
    if (push) begin
      entry_id[write_pointer] <= push_id;
      entry_write[write_pointer] <= push_write;
      entry_slot[write_pointer] <= push_slot;
      entry_keyid[write_pointer] <= push_keyid;
      entry_write_index[write_pointer] <= push_write_index;
      entry_fetch_index[write_pointer] <= push_fetch_index;
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int position = 0; position < DEPTH; position++)
        entry_valid[position] <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop)
        entry_valid[read_pointer] <= 1'b0;
      if (push)
        entry_valid[write_pointer] <= 1'b1;
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        count <= count + 4'd1;
      else if (pop && !push)
        count <= count - 4'd1;
    end
  end

endmodule
