// Miss tracker

module mee_miss_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [30:0] query_tline,
  input  logic        query_replay,
  input  logic [3:0]  query_own_index,
  output logic        query_fetch_match,
  output logic [3:0]  query_fetch_index,
  output logic        query_writeback_match,
  output logic [1:0]  query_fetch_busy,
  output logic        space_one,
  output logic        space_two,

  input  logic        allocate_fetch,
  input  logic [30:0] allocate_fetch_tline,
  input  logic        allocate_fetch_way,
  input  logic        allocate_writeback,
  input  logic [30:0] allocate_writeback_tline,
  input  logic        allocate_writeback_way,
  output logic [3:0]  allocate_fetch_index,

  output logic        fetch_waiting,
  output logic [3:0]  fetch_next_index,
  output logic [30:0] fetch_next_tline,
  input  logic        fetch_issue,

  output logic        writeback_waiting,
  output logic [3:0]  writeback_next_index,
  output logic [30:0] writeback_next_tline,
  output logic        writeback_next_way,
  input  logic        writeback_read,

  input  logic        writeback_accept,
  input  logic [3:0]  writeback_accept_index,

  input  logic [3:0]  fill_index,
  output logic        fill_blocked,
  output logic        fill_way,
  output logic [30:0] fill_tline,
  input  logic        fill_done,
  input  logic [3:0]  fill_done_index,

  input  logic [15:0] waiting,
  output logic [15:0] filled,
  input  logic [3:0]  replay_index,
  output logic [30:0] replay_tline,

  output logic        empty
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_fetch;
  logic [ENTRIES-1:0] entry_filled;
  logic [ENTRIES-1:0] entry_linked;
  logic [30:0]        entry_tline [ENTRIES];
  logic               entry_way [ENTRIES];
  logic [3:0]         entry_link [ENTRIES];

  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] fetch_hits;
  logic [ENTRIES-1:0] writeback_hits;
  logic [3:0]         lowest_free;
  logic [3:0]         highest_free;
  logic [3:0]         writeback_index;
  logic [ENTRIES-1:0] fetch_onehot;
  logic [ENTRIES-1:0] writeback_onehot;
  logic [ENTRIES-1:0] accept_onehot;
  logic [ENTRIES-1:0] retire;

  // Match a lookup against every entry
  always_comb begin
    query_fetch_index = 4'd0;
    query_fetch_busy = 2'b00;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      same_line[entry] = entry_valid[entry] && entry_tline[entry] == query_tline;
      fetch_hits[entry] = same_line[entry] && entry_fetch[entry]
        && !(query_replay && query_own_index == 4'(entry));
      writeback_hits[entry] = same_line[entry] && !entry_fetch[entry];
      if (fetch_hits[entry])
        query_fetch_index = 4'(entry);
      if (entry_valid[entry] && entry_fetch[entry] && entry_tline[entry][6:0] == query_tline[6:0])
        query_fetch_busy[entry_way[entry]] = 1'b1;
    end
  end

  assign query_fetch_match = |fetch_hits;
  assign query_writeback_match = |writeback_hits;

  // Find free entries from both ends
  always_comb begin
    lowest_free = 4'd0;
    highest_free = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        lowest_free = 4'(entry);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry])
        highest_free = 4'(entry);
    end
  end

  assign space_one = !(&entry_valid);
  assign space_two = space_one && lowest_free != highest_free;
  assign allocate_fetch_index = lowest_free;
  assign writeback_index = highest_free;
  assign empty = !(|entry_valid);

  // Decode events
  always_comb begin
    fetch_onehot = '0;
    writeback_onehot = '0;
    accept_onehot = '0;
    fetch_onehot[lowest_free] = allocate_fetch;
    writeback_onehot[writeback_index] = allocate_writeback;
    accept_onehot[writeback_accept_index] = writeback_accept;
  end

  // Retire fetch entries once filled and no request waits on them
  assign retire = entry_valid & entry_fetch & entry_filled & ~waiting;

  // Update valid bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~accept_onehot & ~retire) | fetch_onehot | writeback_onehot;
  end

  // Update entry fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fetch_onehot[entry]) begin
        entry_fetch[entry] <= 1'b1;
        entry_tline[entry] <= allocate_fetch_tline;
        entry_way[entry] <= allocate_fetch_way;
        entry_filled[entry] <= 1'b0;
        entry_linked[entry] <= allocate_writeback;
        entry_link[entry] <= writeback_index;
      end else if (writeback_onehot[entry]) begin
        entry_fetch[entry] <= 1'b0;
        entry_tline[entry] <= allocate_writeback_tline;
        entry_way[entry] <= allocate_writeback_way;
        entry_filled[entry] <= 1'b0;
        entry_linked[entry] <= 1'b0;
      end else begin
        if (writeback_read && entry_link[entry] == writeback_next_index)
          entry_linked[entry] <= 1'b0;
        if (fill_done && fill_done_index == 4'(entry))
          entry_filled[entry] <= 1'b1;
      end
    end
  end

  // Keep issue order of each kind
  mee_tag_index_fifo u_fetch_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (allocate_fetch),
    .push_index (lowest_free),
    .pop        (fetch_issue),
    .not_empty  (fetch_waiting),
    .head_index (fetch_next_index)
  );

  mee_tag_index_fifo u_writeback_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (allocate_writeback),
    .push_index (writeback_index),
    .pop        (writeback_read),
    .not_empty  (writeback_waiting),
    .head_index (writeback_next_index)
  );

  assign fetch_next_tline = entry_tline[fetch_next_index];
  assign writeback_next_tline = entry_tline[writeback_next_index];
  assign writeback_next_way = entry_way[writeback_next_index];

  // Read entries for fills and replays
  assign fill_blocked = entry_linked[fill_index];
  assign fill_way = entry_way[fill_index];
  assign fill_tline = entry_tline[fill_index];
  assign filled = entry_filled;
  assign replay_tline = entry_tline[replay_index];

endmodule
