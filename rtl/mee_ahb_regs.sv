// AHB-Lite register slave

module mee_ahb_regs (
  input  logic         hclk,
  input  logic         reset_n,
  input  logic         bus_reset_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         core_ready,
  input  logic [27:0]  status_hold,
  input  logic         status_flush_busy,
  input  logic         event_flush_done,
  input  logic         event_check_fail,
  input  logic         event_refused,

  output logic         cmd_start,
  output logic         cmd_abort,
  output logic [4:0]   cmd_offset,
  output logic         cmd_write,
  output logic [7:0]   cmd_index,
  output logic [31:0]  cmd_wdata,
  output logic [127:0] cmd_key,
  input  logic         cmd_idle,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D45_4501;

  // Word offsets, address bits 6:2
  localparam logic [4:0] OFFSET_ID           = 5'h00;
  localparam logic [4:0] OFFSET_STATUS       = 5'h01;
  localparam logic [4:0] OFFSET_HOLD         = 5'h02;
  localparam logic [4:0] OFFSET_UNIT         = 5'h04;
  localparam logic [4:0] OFFSET_TAG_BASE     = 5'h05;
  localparam logic [4:0] OFFSET_FLUSH        = 5'h06;
  localparam logic [4:0] OFFSET_KEY_DATA0    = 5'h08;
  localparam logic [4:0] OFFSET_KEY_DATA3    = 5'h0B;
  localparam logic [4:0] OFFSET_KEY_LOAD     = 5'h0C;
  localparam logic [4:0] OFFSET_POLICY_INDEX = 5'h10;
  localparam logic [4:0] OFFSET_POLICY_DATA  = 5'h11;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_REQUEST,
    PHASE_OKAY,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  logic        access;
  logic [4:0]  address_offset;
  logic        address_core;
  logic        address_mapped;
  logic        address_error;

  logic        data_valid;
  logic        data_write;
  logic        data_error;
  logic        data_core;
  logic [4:0]  data_offset;

  phase_t      phase;
  logic        first_error;
  logic        hclk_write;

  logic [7:0]  policy_index;
  logic [31:0] key_data [4];
  logic        sticky_flush_done;
  logic        sticky_check_fail;
  logic        sticky_refused;
  logic [31:0] status_value;
  logic [31:0] hold_value;
  logic [31:0] response;

  (* keep *) logic status_read_select;
  (* keep *) logic status_clear_strobe;

  // Decode the address phase
  assign access         = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_offset = ahb_haddr[6:2];

  always_comb begin
    address_core = 1'b0;
    case (address_offset)
      OFFSET_UNIT, OFFSET_TAG_BASE, OFFSET_FLUSH, OFFSET_KEY_LOAD, OFFSET_POLICY_DATA: begin
        address_core = 1'b1;
      end
      default: begin
        address_core = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (address_offset)
      OFFSET_ID, OFFSET_STATUS, OFFSET_HOLD, OFFSET_UNIT, OFFSET_TAG_BASE, OFFSET_FLUSH,
      OFFSET_KEY_LOAD, OFFSET_POLICY_INDEX, OFFSET_POLICY_DATA: begin
        address_mapped = 1'b1;
      end
      default: begin
        address_mapped = address_offset >= OFFSET_KEY_DATA0 && address_offset <= OFFSET_KEY_DATA3;
      end
    endcase
  end

  assign address_error = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || ahb_haddr[11:7] != 5'd0
                         || !address_mapped;

  // Register the address phase
  // The bus reset pin, released on an hclk edge, clears it, so that an address
  // phase on the first edge after release is taken while the registers still
  // pass their synchronizer.
  always_ff @(posedge hclk) begin
    if (!bus_reset_n) begin
      data_valid <= 1'b0;
    end else if (ahb_hready) begin
      data_valid  <= access;
      data_write  <= ahb_hwrite;
      data_error  <= address_error;
      data_core   <= address_core;
      data_offset <= address_offset;
    end
  end

  // Drive the data phase response
  assign first_error = phase == PHASE_IDLE && (data_error || (data_core && !core_ready));

  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    // Hold an access taken while the registers are in reset with wait states
    // until they are out of it
    if (data_valid && !reset_n) begin
      ahb_hreadyout = 1'b0;
    end else if (data_valid) begin
      case (phase)
        PHASE_IDLE: begin
          ahb_hreadyout = !data_error && !data_core;
          ahb_hresp     = first_error;
        end
        PHASE_WAIT, PHASE_REQUEST: begin
          ahb_hreadyout = 1'b0;
        end
        PHASE_ERROR1: begin
          ahb_hreadyout = 1'b0;
          ahb_hresp     = 1'b1;
        end
        PHASE_ERROR2: begin
          ahb_hresp = 1'b1;
        end
        default: begin
          ahb_hreadyout = 1'b1;
        end
      endcase
    end
  end

  // Launch core commands
  assign cmd_offset = data_offset;
  assign cmd_write  = data_write;
  assign cmd_index  = policy_index;
  assign cmd_wdata  = ahb_hwdata;
  assign cmd_key    = {key_data[3], key_data[2], key_data[1], key_data[0]};
  assign cmd_start  = reset_n && data_valid && data_core && core_ready && cmd_idle
                      && (phase == PHASE_WAIT || (phase == PHASE_IDLE && !data_error));
  assign cmd_abort  = phase == PHASE_REQUEST && !cmd_done && !core_ready;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (data_valid && first_error) begin
            phase <= PHASE_ERROR2;
          end else if (cmd_start) begin
            phase <= PHASE_REQUEST;
          end else if (data_valid && data_core) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (!core_ready) begin
            phase <= PHASE_ERROR1;
          end else if (cmd_start) begin
            phase <= PHASE_REQUEST;
          end
        end
        PHASE_REQUEST: begin
          if (cmd_done) begin
            phase <= PHASE_OKAY;
          end else if (cmd_abort) begin
            phase <= PHASE_ERROR1;
          end
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (phase == PHASE_REQUEST && cmd_done) begin
      response <= cmd_rdata;
    end
  end

  // Write hclk registers
  assign hclk_write          = data_valid && data_write && !data_error && !data_core
                               && reset_n && phase == PHASE_IDLE;
  assign status_clear_strobe = hclk_write && data_offset == OFFSET_STATUS;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      policy_index <= '0;
    end else if (hclk_write && data_offset == OFFSET_POLICY_INDEX) begin
      policy_index <= ahb_hwdata[7:0];
    end
  end

  // Keep key words without reset
  for (genvar n = 0; n < 4; n++) begin : g_key_data
    always_ff @(posedge hclk) begin
      if (hclk_write && data_offset == OFFSET_KEY_DATA0 + 5'(n)) begin
        key_data[n] <= ahb_hwdata;
      end
    end
  end

  // Set and clear sticky status
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      sticky_flush_done <= 1'b0;
      sticky_check_fail <= 1'b0;
      sticky_refused    <= 1'b0;
    end else begin
      sticky_flush_done <= event_flush_done || (sticky_flush_done && !(status_clear_strobe && ahb_hwdata[2]));
      sticky_check_fail <= event_check_fail || (sticky_check_fail && !(status_clear_strobe && ahb_hwdata[3]));
      sticky_refused    <= event_refused    || (sticky_refused    && !(status_clear_strobe && ahb_hwdata[4]));
    end
  end

  // Select read data
  assign status_value = {26'd0, 1'b0, sticky_refused, sticky_check_fail, sticky_flush_done,
                         status_flush_busy, core_ready};
  assign hold_value   = {1'b0, status_hold[27:21], 1'b0, status_hold[20:14],
                         1'b0, status_hold[13:7],  1'b0, status_hold[6:0]};

  assign status_read_select = data_valid && !data_write && !data_error && data_offset == OFFSET_STATUS;

  always_comb begin
    ahb_hrdata = '0;
    if (status_read_select) begin
      ahb_hrdata = status_value;
    end else if (data_valid && !data_write && !data_error) begin
      case (data_offset)
        OFFSET_ID: begin
          ahb_hrdata = ID_VALUE;
        end
        OFFSET_HOLD: begin
          ahb_hrdata = hold_value;
        end
        OFFSET_POLICY_INDEX: begin
          ahb_hrdata = {24'd0, policy_index};
        end
        OFFSET_UNIT, OFFSET_TAG_BASE, OFFSET_FLUSH, OFFSET_KEY_LOAD, OFFSET_POLICY_DATA: begin
          ahb_hrdata = response;
        end
        default: begin
          ahb_hrdata = '0;
        end
      endcase
    end
  end

endmodule
