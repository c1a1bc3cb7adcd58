// Return spine for one fabric port

module mee_return_spine #(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          reset_n,

  input  logic [1:0]    ret_valid,
  output logic [1:0]    ret_ready,
  input  logic [11:0]   ret_id,
  input  logic [1:0]    ret_poison,
  input  logic [1:0]    ret_held,
  input  logic [1023:0] ret_data,
  output logic [1:0]    ret_held_credit,

  output logic          fab_valid,
  input  logic          fab_ready,
  output logic [7:0]    fab_id,
  output logic          fab_poison,
  output logic [511:0]  fab_data
);

  // Landing queue entries
  logic [1:0]   entry_valid_s [2];
  logic [1:0][1:0] entry_urgency_s [2];
  logic         entry_older_s [2];
  logic [1:0][5:0] entry_id_s [2];
  logic [1:0]   entry_poison_s [2];
  logic [1:0][511:0] entry_data_s [2];
  logic [1:0]   entry_pop_s [2];
  logic [1:0]   held_valid_s;
  logic [5:0]   held_id_s [2];
  logic [1:0]   held_poison_s;
  logic [511:0] held_data_s [2];
  logic [1:0]   held_pop_s;

  // Arbitration
  logic [1:0]   has_direct;
  logic         direct_entry [2];
  logic [1:0]   direct_urgency [2];
  logic         direct_slice;
  logic         held_slice;
  logic         pick_held;
  logic         pick_slice;
  logic         pick_entry;
  logic         any_grant;
  logic         direct_turn;
  logic         held_turn;

  // Output queue
  localparam int LANES = 16;
  localparam int LANE_WIDTH = 512 / LANES;

  logic [1:0]   entry_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic         space;
  logic         pop;
  logic [8:0]   grant_tag;
  logic [511:0] grant_data;

  // Land each slice's lines next to its pins, so that arbitration works from
  // the top's own registers
  for (genvar slice = 0; slice < 2; slice++) begin : g_landing
    mee_return_landing u_landing (
      .clk             (clk),
      .reset_n         (reset_n),
      .ret_valid       (ret_valid[slice]),
      .ret_ready       (ret_ready[slice]),
      .ret_id          (ret_id[6*slice +: 6]),
      .ret_poison      (ret_poison[slice]),
      .ret_held        (ret_held[slice]),
      .ret_data        (ret_data[512*slice +: 512]),
      .ret_held_credit (ret_held_credit[slice]),
      .entry_valid     (entry_valid_s[slice]),
      .entry_urgency   (entry_urgency_s[slice]),
      .entry_older     (entry_older_s[slice]),
      .entry_id        (entry_id_s[slice]),
      .entry_poison    (entry_poison_s[slice]),
      .entry_data      (entry_data_s[slice]),
      .entry_pop       (entry_pop_s[slice]),
      .held_valid      (held_valid_s[slice]),
      .held_id         (held_id_s[slice]),
      .held_poison     (held_poison_s[slice]),
      .held_data       (held_data_s[slice]),
      .held_pop        (held_pop_s[slice])
    );
  end

  // Pick each slice's most urgent direct line
  always_comb begin
    for (int slice = 0; slice < 2; slice++) begin
      has_direct[slice] = entry_valid_s[slice] != 2'b00;
      if (entry_valid_s[slice] == 2'b11) begin
        if (entry_urgency_s[slice][0] != entry_urgency_s[slice][1])
          direct_entry[slice] = entry_urgency_s[slice][1] > entry_urgency_s[slice][0];
        else
          direct_entry[slice] = entry_older_s[slice];
      end else begin
        direct_entry[slice] = entry_valid_s[slice][1];
      end
      direct_urgency[slice] = entry_urgency_s[slice][direct_entry[slice]];
    end
  end

  // Pick the most urgent direct line of the two slices
  always_comb begin
    if (has_direct == 2'b11) begin
      if (direct_urgency[0] != direct_urgency[1])
        direct_slice = direct_urgency[1] > direct_urgency[0];
      else
        direct_slice = direct_turn;
    end else begin
      direct_slice = has_direct[1];
    end
  end

  // A held line takes the port only in a cycle in which no direct line has
  // landed. A direct line still on ret_ lands at the next edge and takes the
  // next cycle, as it would have without the held line, so no direct line
  // waits for a held one.
  always_comb begin
    pick_held = has_direct == 2'b00 && held_valid_s != 2'b00;
    held_slice = held_valid_s == 2'b11 ? held_turn : held_valid_s[1];
    pick_slice = pick_held ? held_slice : direct_slice;
    pick_entry = direct_entry[pick_slice];
  end

  // Grant from the output queue's own state
  assign space = !entry_valid[write_pointer];
  assign any_grant = space && (has_direct != 2'b00 || held_valid_s != 2'b00);

  always_comb begin
    for (int slice = 0; slice < 2; slice++) begin
      entry_pop_s[slice] = '0;
      if (any_grant && !pick_held && pick_slice == 1'(slice))
        entry_pop_s[slice][pick_entry] = 1'b1;
      held_pop_s[slice] = any_grant && pick_held && pick_slice == 1'(slice);
    end
  end

  // Alternate the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      direct_turn <= 1'b0;
      held_turn   <= 1'b0;
    end else if (any_grant) begin
      if (pick_held)
        held_turn <= !pick_slice;
      else
        direct_turn <= !pick_slice;
    end
  end

  // Select the granted line
  assign grant_tag  = pick_held
                    ? {1'(PORT), pick_slice, held_id_s[pick_slice], held_poison_s[pick_slice]}
                    : {1'(PORT), pick_slice, entry_id_s[pick_slice][pick_entry], entry_poison_s[pick_slice][pick_entry]};
  assign grant_data = pick_held ? held_data_s[pick_slice] : entry_data_s[pick_slice][pick_entry];

  // Move the queue pointers
  assign pop = fab_valid && fab_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (any_grant) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  assign fab_valid = entry_valid[read_pointer];

  // Store the queue in lanes, each with its own copy of the read pointer, so
  // that fab_ready drives a few pointer flops and each pin is one select away
  // from its flops
  mee_spine_lane #(
    .WIDTH (9)
  ) u_tag_lane (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_enable  (any_grant),
    .write_pointer (write_pointer),
    .write_data    (grant_tag),
    .pop           (pop),
    .read_data     ({fab_id, fab_poison})
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mee_spine_lane #(
      .WIDTH (LANE_WIDTH)
    ) u_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .write_enable  (any_grant),
      .write_pointer (write_pointer),
      .write_data    (grant_data[LANE_WIDTH*lane +: LANE_WIDTH]),
      .pop           (pop),
      .read_data     (fab_data[LANE_WIDTH*lane +: LANE_WIDTH])
    );
  end

endmodule
