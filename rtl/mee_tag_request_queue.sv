// Tag engine request queue

module mee_tag_request_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [5:0]  push_id,
  input  logic        push_write,
  input  logic [30:0] push_tline,
  input  logic [2:0]  push_slot,
  input  logic [7:0]  push_keyid,
  input  logic [3:0]  push_write_index,
  input  logic        push_wait_valid,
  input  logic [3:0]  push_wait_index,

  input  logic        pop,

  input  logic        release_valid,
  input  logic [3:0]  release_index,

  output logic        first_valid,
  output logic [5:0]  first_id,
  output logic        first_write,
  output logic [30:0] first_tline,
  output logic [2:0]  first_slot,
  output logic [7:0]  first_keyid,
  output logic [3:0]  first_write_index,
  output logic        first_waiting,

  output logic        second_valid,
  output logic [5:0]  second_id,
  output logic        second_write,
  output logic [30:0] second_tline,
  output logic [2:0]  second_slot,
  output logic [7:0]  second_keyid,
  output logic [3:0]  second_write_index,
  output logic        second_waiting,

  output logic        empty,
  output logic        full_next
);

  localparam int DEPTH = 4;

  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [5:0]  entry_id [DEPTH];
  logic        entry_write [DEPTH];
  logic [30:0] entry_tline [DEPTH];
  logic [2:0]  entry_slot [DEPTH];
  logic [7:0]  entry_keyid [DEPTH];
  logic [3:0]  entry_write_index [DEPTH];
  logic        entry_wait_valid [DEPTH];
  logic [3:0]  entry_wait_index [DEPTH];

  // Count entries
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 3'd1;
    else if (pop && !push)
      count_next = count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= count_next;
  end

  assign empty = count == 3'd0;
  assign full_next = count_next == 3'(DEPTH);

  // Shift, load and clear waits
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      logic [2:0] source;
      logic       load_push;
      source = pop ? 3'(position + 1) : 3'(position);
      load_push = push && (3'(position) == (pop ? count - 3'd1 : count));
      if (load_push) begin
        entry_id[position] <= push_id;
        entry_write[position] <= push_write;
        entry_tline[position] <= push_tline;
        entry_slot[position] <= push_slot;
        entry_keyid[position] <= push_keyid;
        entry_write_index[position] <= push_write_index;
        entry_wait_valid[position] <= push_wait_valid;
        entry_wait_index[position] <= push_wait_index;
      end else if (source < 3'(DEPTH)) begin
        entry_id[position] <= entry_id[source[1:0]];
        entry_write[position] <= entry_write[source[1:0]];
        entry_tline[position] <= entry_tline[source[1:0]];
        entry_slot[position] <= entry_slot[source[1:0]];
        entry_keyid[position] <= entry_keyid[source[1:0]];
        entry_write_index[position] <= entry_write_index[source[1:0]];
        entry_wait_valid[position] <= entry_wait_valid[source[1:0]]
          && !(release_valid && entry_wait_index[source[1:0]] == release_index);
        entry_wait_index[position] <= entry_wait_index[source[1:0]];
      end
    end
  end

  // Drive the two oldest entries
  assign first_valid = count != 3'd0;
  assign first_id = entry_id[0];
  assign first_write = entry_write[0];
  assign first_tline = entry_tline[0];
  assign first_slot = entry_slot[0];
  assign first_keyid = entry_keyid[0];
  assign first_write_index = entry_write_index[0];
  assign first_waiting = entry_wait_valid[0];

  assign second_valid = count > 3'd1;
  assign second_id = entry_id[1];
  assign second_write = entry_write[1];
  assign second_tline = entry_tline[1];
  assign second_slot = entry_slot[1];
  assign second_keyid = entry_keyid[1];
  assign second_write_index = entry_write_index[1];
  assign second_waiting = entry_wait_valid[1];

endmodule
