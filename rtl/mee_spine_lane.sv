// Output queue lane of the return spine

// Keep each lane apart, so that synthesis does not merge the lanes' copies of
// the read pointer into one flop that fans out to the whole line
(* keep_hierarchy *)
module mee_spine_lane #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             write_enable,
  input  logic             write_pointer,
  input  logic [WIDTH-1:0] write_data,

  input  logic             pop,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             read_pointer;

  // Store the granted line
  always_ff @(posedge clk) begin
    if (write_enable && !write_pointer)
      entry0 <= write_data;
    if (write_enable && write_pointer)
      entry1 <= write_data;
  end

  // Follow the queue's read pointer
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_pointer <= 1'b0;
    else if (pop)
      read_pointer <= !read_pointer;
  end

  assign read_data = read_pointer ? entry1 : entry0;

endmodule
