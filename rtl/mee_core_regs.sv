// Core-side registers and flush control

module mee_core_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cmd_valid,
  input  logic [4:0]  cmd_offset,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_index,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  output logic [2:0]  cfg_unit,
  output logic [2:0]  cfg_tag_base,
  output logic        cfg_flush,
  input  logic [3:0]  sts_flush_done,
  input  logic        steer_idle,
  output logic        flush_busy,
  output logic        flush_done,

  output logic        policy_access,
  output logic        policy_write,
  output logic [7:0]  policy_index,
  output logic [31:0] policy_wdata,
  input  logic [31:0] policy_rdata,

  output logic        key_start,
  input  logic        key_done
);

  localparam logic [4:0] OFFSET_UNIT     = 5'h04;
  localparam logic [4:0] OFFSET_TAG_BASE = 5'h05;
  localparam logic [4:0] OFFSET_FLUSH    = 5'h06;
  localparam logic [4:0] OFFSET_KEY_LOAD = 5'h0C;
  localparam logic [4:0] OFFSET_POLICY   = 5'h11;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WAIT
  } flush_state_t;

  logic         select_unit;
  logic         select_tag_base;
  logic         select_flush;
  logic         select_key_load;
  logic         select_policy;
  logic         policy_pending;
  logic         key_pending;
  flush_state_t flush_state;
  logic [3:0]   flush_seen;
  logic [3:0]   flush_seen_next;

  assign select_unit     = cmd_valid && cmd_offset == OFFSET_UNIT;
  assign select_tag_base = cmd_valid && cmd_offset == OFFSET_TAG_BASE;
  assign select_flush    = cmd_valid && cmd_offset == OFFSET_FLUSH;
  assign select_key_load = cmd_valid && cmd_offset == OFFSET_KEY_LOAD;
  assign select_policy   = cmd_valid && cmd_offset == OFFSET_POLICY;

  // Write configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_unit     <= 3'd0;
      cfg_tag_base <= 3'd7;
    end else begin
      if (select_unit && cmd_write) begin
        cfg_unit <= cmd_wdata[2:0];
      end
      if (select_tag_base && cmd_write) begin
        cfg_tag_base <= cmd_wdata[2:0];
      end
    end
  end

  // Pass policy accesses to the table
  assign policy_access = select_policy;
  assign policy_write  = cmd_write;
  assign policy_index  = cmd_index;
  assign policy_wdata  = cmd_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      policy_pending <= 1'b0;
    end else begin
      policy_pending <= select_policy;
    end
  end

  // Track the key load
  assign key_start = select_key_load && cmd_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_pending <= 1'b0;
    end else if (key_start) begin
      key_pending <= 1'b1;
    end else if (key_done) begin
      key_pending <= 1'b0;
    end
  end

  // Return command responses
  always_comb begin
    cmd_done  = 1'b0;
    cmd_rdata = '0;
    if (select_unit) begin
      cmd_done  = 1'b1;
      cmd_rdata = {29'd0, cfg_unit};
    end
    if (select_tag_base) begin
      cmd_done  = 1'b1;
      cmd_rdata = {29'd0, cfg_tag_base};
    end
    if (select_flush || (select_key_load && !cmd_write)) begin
      cmd_done = 1'b1;
    end
    if (key_pending && key_done) begin
      cmd_done = 1'b1;
    end
    if (policy_pending) begin
      cmd_done  = 1'b1;
      cmd_rdata = policy_rdata;
    end
  end

  // Sequence the flush
  assign flush_busy      = flush_state != FLUSH_IDLE;
  assign flush_seen_next = flush_seen | sts_flush_done;

  // Start the slices' flush only once every accepted request has left the
  // steering buffers. A write still queued at the top would miss the flush.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_IDLE;
      flush_seen  <= '0;
      cfg_flush   <= 1'b0;
      flush_done  <= 1'b0;
    end else begin
      cfg_flush  <= 1'b0;
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (select_flush && cmd_write && cmd_wdata[0]) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (steer_idle) begin
            flush_state <= FLUSH_WAIT;
            flush_seen  <= '0;
            cfg_flush   <= 1'b1;
          end
        end
        default: begin
          flush_seen <= flush_seen_next;
          if (flush_seen_next == 4'b1111) begin
            flush_state <= FLUSH_IDLE;
            flush_done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
