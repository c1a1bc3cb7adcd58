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

  output logic          fab_valid,
  input  logic          fab_ready,
  output logic [7:0]    fab_id,
  output logic          fab_poison,
  output logic [511:0]  fab_data
);

  localparam logic [2:0] HELD_TURN_AFTER = 3'd4;

  // Landing queue heads
  logic [1:0]   head_valid;
  logic [5:0]   head_id [2];
  logic [1:0]   head_poison;
  logic [1:0]   head_held;
  logic [511:0] head_data [2];
  logic [1:0]   head_pop;

  logic [1:0]   direct;
  logic [1:0]   held;
  logic         held_due;
  logic         pick_held;
  logic         pick_slice;
  logic         any_grant;
  logic         direct_turn;
  logic         held_turn;
  logic [2:0]   direct_run;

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
      .clk         (clk),
      .reset_n     (reset_n),
      .ret_valid   (ret_valid[slice]),
      .ret_ready   (ret_ready[slice]),
      .ret_id      (ret_id[6*slice +: 6]),
      .ret_poison  (ret_poison[slice]),
      .ret_held    (ret_held[slice]),
      .ret_data    (ret_data[512*slice +: 512]),
      .head_valid  (head_valid[slice]),
      .head_id     (head_id[slice]),
      .head_poison (head_poison[slice]),
      .head_held   (head_held[slice]),
      .head_data   (head_data[slice]),
      .head_pop    (head_pop[slice])
    );
  end

  assign direct   = head_valid & ~head_held;
  assign held     = head_valid & head_held;
  assign held_due = held != 2'b00 && direct_run == HELD_TURN_AFTER;

  // Pick direct lines first
  always_comb begin
    pick_held = held != 2'b00 && (held_due || direct == 2'b00);
    if (pick_held) begin
      pick_slice = held == 2'b11 ? held_turn : held[1];
    end else begin
      pick_slice = direct == 2'b11 ? direct_turn : direct[1];
    end
  end

  // Grant from the output queue's own state
  assign space       = !entry_valid[write_pointer];
  assign any_grant   = space && head_valid != 2'b00;
  assign head_pop[0] = any_grant && !pick_slice;
  assign head_pop[1] = any_grant && pick_slice;

  // Track turns and direct runs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      direct_turn <= 1'b0;
      held_turn   <= 1'b0;
      direct_run  <= '0;
    end else if (any_grant) begin
      if (pick_held) begin
        held_turn  <= !pick_slice;
        direct_run <= '0;
      end else begin
        direct_turn <= !pick_slice;
        if (held == 2'b00) begin
          direct_run <= '0;
        end else if (direct_run != HELD_TURN_AFTER) begin
          direct_run <= direct_run + 3'd1;
        end
      end
    end
  end

  // Select the granted line
  assign grant_tag  = {1'(PORT), pick_slice, head_id[pick_slice], head_poison[pick_slice]};
  assign grant_data = head_data[pick_slice];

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
