// Command crossing from hclk to clk

module mee_command_link (
  input  logic         hclk,
  input  logic         hclk_reset_n,
  input  logic         cmd_start,
  input  logic         cmd_abort,
  input  logic [4:0]   cmd_offset,
  input  logic         cmd_write,
  input  logic [7:0]   cmd_index,
  input  logic [31:0]  cmd_wdata,
  input  logic [127:0] cmd_key,
  output logic         cmd_idle,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,

  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_enable,
  output logic         core_valid,
  output logic [4:0]   core_offset,
  output logic         core_write,
  output logic [7:0]   core_index,
  output logic [31:0]  core_wdata,
  output logic [127:0] core_key,
  input  logic         core_done,
  input  logic [31:0]  core_rdata
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [4:0]  held_offset;
  logic        held_write;
  logic [7:0]  held_index;
  logic [31:0] held_wdata;
  logic [31:0] response;
  logic        armed;
  logic        busy;
  logic        dropped;
  logic        take;

  // Raise and drop the request
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      request <= 1'b0;
    end else if (cmd_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync || cmd_abort) begin
      request <= 1'b0;
    end
  end

  // Hold the command until acknowledged
  always_ff @(posedge hclk) begin
    if (cmd_start) begin
      held_offset <= cmd_offset;
      held_write  <= cmd_write;
      held_index  <= cmd_index;
      held_wdata  <= cmd_wdata;
    end
  end

  // The flag synchronizers are never reset. After a reset of its own domain
  // each side must see the other side's true flag at once, or it could start
  // a command while the other side still finishes the previous one.
  mee_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  mee_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign cmd_idle  = !request && !acknowledge_sync;
  assign cmd_done  = request && acknowledge_sync;
  assign cmd_rdata = response;

  // Arm once the request flag is seen low
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
    end else if (core_enable && !request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && request_sync && !busy && !acknowledge;

  // Copy the command into the core domain
  always_ff @(posedge clk) begin
    if (take) begin
      core_offset <= held_offset;
      core_write  <= held_write;
      core_index  <= held_index;
      core_wdata  <= held_wdata;
      core_key    <= cmd_key;
    end
  end

  // A request that falls while the command runs was withdrawn by an hclk
  // reset. Finish the command but do not acknowledge it, because the hclk
  // side may already have raised the request for the next command.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_valid  <= 1'b0;
      busy        <= 1'b0;
      dropped     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_valid <= take;
      if (take) begin
        busy    <= 1'b1;
        dropped <= 1'b0;
      end else if (busy && core_done) begin
        busy        <= 1'b0;
        acknowledge <= request_sync && !dropped;
      end else if (busy && !request_sync) begin
        dropped <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response with the acknowledge
  always_ff @(posedge clk) begin
    if (busy && core_done) begin
      response <= core_rdata;
    end
  end

endmodule
