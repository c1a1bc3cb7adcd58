// Status crossing from clk to hclk

module mee_status_link (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ready_reset_n,
  input  logic        walk_done,
  input  logic [27:0] hold_count,
  input  logic        flush_busy,
  input  logic        flush_done,
  input  logic        check_fail,
  input  logic        refused,

  input  logic        hclk,
  input  logic        hclk_reset_n,
  output logic        core_ready,
  output logic [27:0] status_hold,
  output logic        status_flush_busy,
  output logic        event_flush_done,
  output logic        event_check_fail,
  output logic        event_refused
);

  localparam int SNAPSHOT_PERIOD = 16;

  logic        ready_flag;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [3:0]  timer;
  logic [2:0]  pending;
  logic [2:0]  events;
  logic        send;
  logic [27:0] snapshot_hold;
  logic        snapshot_busy;
  logic [2:0]  snapshot_events;
  logic        stale;
  logic        capture;

  // Flag the end of the walk
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= walk_done;
    end
  end

  // Leave the ready synchronizer unreset so that CORE_READY keeps showing the
  // core side through an hclk reset.
  mee_sync2 #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (ready_flag),
    .sync_out (core_ready)
  );

  assign events = {refused, check_fail, flush_done};
  assign send   = !request && !acknowledge_sync && timer == 4'(SNAPSHOT_PERIOD - 1);

  // Pace the snapshots
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      timer <= '0;
    end else if (send) begin
      timer <= '0;
    end else if (timer != 4'(SNAPSHOT_PERIOD - 1)) begin
      timer <= timer + 4'd1;
    end
  end

  // Collect events between snapshots
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending <= '0;
    end else if (send) begin
      pending <= '0;
    end else begin
      pending <= pending | events;
    end
  end

  // Take the snapshot
  always_ff @(posedge clk) begin
    if (send) begin
      snapshot_hold   <= hold_count;
      snapshot_busy   <= flush_busy;
      snapshot_events <= pending | events;
    end
  end

  // Raise and drop the request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  mee_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  mee_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // A snapshot that is already requested when the hclk reset ends holds only
  // events from before the reset. Acknowledge it without capture, because
  // the reset has cleared the sticky bits it would set again.
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      stale <= 1'b1;
    end else if (!request_sync) begin
      stale <= 1'b0;
    end
  end

  assign capture = request_sync && !acknowledge && !stale;

  // Acknowledge each request
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Update the hclk copy
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      status_hold       <= '0;
      status_flush_busy <= 1'b0;
    end else if (capture) begin
      status_hold       <= snapshot_hold;
      status_flush_busy <= snapshot_busy;
    end
  end

  assign event_flush_done = capture && snapshot_events[0];
  assign event_check_fail = capture && snapshot_events[1];
  assign event_refused    = capture && snapshot_events[2];

endmodule
