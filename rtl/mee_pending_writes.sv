// Pending-write table

module mee_pending_writes (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [30:0] search_tline,
  input  logic [2:0]  search_slot,
  output logic        search_found,
  output logic [3:0]  search_index,

  input  logic        allocate,
  input  logic [5:0]  allocate_id,
  input  logic [7:0]  allocate_keyid,
  output logic [3:0]  allocate_index,

  input  logic        mac_valid,
  input  logic [5:0]  mac_id,
  input  logic [55:0] mac_value,

  input  logic        record_valid,
  input  logic [3:0]  record_index,
  input  logic        record_way,

  input  logic [6:0]  query_set,
  output logic [1:0]  query_reserved,

  output logic        merge_ready,
  output logic [3:0]  merge_index,
  output logic [6:0]  merge_set,
  output logic        merge_way,
  output logic [2:0]  merge_slot,
  output logic [63:0] merge_value,
  input  logic        merge_take,

  output logic        full_next,
  output logic        empty
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] entry_valid;
  logic [5:0]         entry_id [ENTRIES];
  logic [30:0]        entry_tline [ENTRIES];
  logic [2:0]         entry_slot [ENTRIES];
  logic [7:0]         entry_keyid [ENTRIES];
  logic [55:0]        entry_mac [ENTRIES];
  logic               entry_mac_arrived [ENTRIES];
  logic               entry_looked_up [ENTRIES];
  logic               entry_way [ENTRIES];
  logic               entry_youngest [ENTRIES];
  logic               entry_wait_valid [ENTRIES];
  logic [3:0]         entry_wait_index [ENTRIES];

  logic [ENTRIES-1:0] search_match;
  logic [ENTRIES-1:0] mac_match;
  logic [ENTRIES-1:0] merge_candidates;
  logic [ENTRIES-1:0] allocate_onehot;
  logic [ENTRIES-1:0] release_onehot;

  // Find the youngest earlier entry of the slot
  always_comb begin
    search_match = '0;
    search_index = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      search_match[entry] = entry_valid[entry] && entry_youngest[entry]
        && entry_tline[entry] == search_tline && entry_slot[entry] == search_slot
        && !release_onehot[entry];
      if (search_match[entry])
        search_index = 4'(entry);
    end
  end

  assign search_found = |search_match;

  // Find the lowest free entry
  always_comb begin
    allocate_index = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        allocate_index = 4'(entry);
    end
  end

  always_comb begin
    allocate_onehot = '0;
    allocate_onehot[allocate_index] = allocate;
  end

  // Match the MAC against waiting entries
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      mac_match[entry] = entry_valid[entry] && !entry_mac_arrived[entry] && entry_id[entry] == mac_id;
  end

  // Find ways of a set with looked-up entries
  always_comb begin
    query_reserved = 2'b00;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_looked_up[entry] && entry_tline[entry][6:0] == query_set)
        query_reserved[entry_way[entry]] = 1'b1;
    end
  end

  // Pick the lowest entry ready to merge
  always_comb begin
    merge_index = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      merge_candidates[entry] = entry_valid[entry] && entry_mac_arrived[entry]
        && entry_looked_up[entry] && !entry_wait_valid[entry];
      if (merge_candidates[entry])
        merge_index = 4'(entry);
    end
  end

  assign merge_ready = |merge_candidates;
  assign merge_set = entry_tline[merge_index][6:0];
  assign merge_way = entry_way[merge_index];
  assign merge_slot = entry_slot[merge_index];
  assign merge_value = {entry_keyid[merge_index], entry_mac[merge_index]};

  // Release an entry when its merge starts
  always_comb begin
    release_onehot = '0;
    release_onehot[merge_index] = merge_take;
  end

  assign full_next = &((entry_valid | allocate_onehot) & ~release_onehot);
  assign empty = !(|entry_valid);

  // Update valid bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid | allocate_onehot) & ~release_onehot;
  end

  // Update entry fields
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_onehot[entry]) begin
        entry_id[entry] <= allocate_id;
        entry_tline[entry] <= search_tline;
        entry_slot[entry] <= search_slot;
        entry_keyid[entry] <= allocate_keyid;
        entry_mac_arrived[entry] <= 1'b0;
        entry_looked_up[entry] <= 1'b0;
        entry_youngest[entry] <= 1'b1;
        entry_wait_valid[entry] <= search_found;
        entry_wait_index[entry] <= search_index;
      end else begin
        if (mac_valid && mac_match[entry]) begin
          entry_mac[entry] <= mac_value;
          entry_mac_arrived[entry] <= 1'b1;
        end
        if (record_valid && record_index == 4'(entry)) begin
          entry_looked_up[entry] <= 1'b1;
          entry_way[entry] <= record_way;
        end
        if (allocate && search_found && search_index == 4'(entry))
          entry_youngest[entry] <= 1'b0;
        if (merge_take && entry_wait_index[entry] == merge_index)
          entry_wait_valid[entry] <= 1'b0;
      end
    end
  end

endmodule
