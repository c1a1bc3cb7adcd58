// Integrity slice

module mee_slice #(
  parameter int TWEAK_DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   cfg_slice,
  input  logic [2:0]   cfg_unit,
  input  logic [2:0]   cfg_tag_base,
  input  logic         cfg_flush,

  input  logic         sreq_valid,
  output logic         sreq_ready,
  input  logic [5:0]   sreq_id,
  input  logic         sreq_write,
  input  logic [7:0]   sreq_keyid,
  input  logic [30:0]  sreq_addr,
  input  logic         sreq_key_valid,
  input  logic         sreq_integrity,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [7:0]   key_keyid,
  input  logic [127:0] key_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [5:0]   ret_id,
  output logic         ret_poison,
  output logic         ret_held,
  output logic [511:0] ret_data,
  input  logic         ret_held_credit,

  output logic         tag_valid,
  input  logic         tag_ready,
  output logic         tag_write,
  output logic [3:0]   tag_tid,
  output logic [30:0]  tag_addr,
  output logic [511:0] tag_data,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [3:0]   rd_tid,
  input  logic         rd_uerr,
  input  logic [511:0] rd_data,

  output logic         cph_mask_valid,
  input  logic         cph_mask_ready,
  output logic [5:0]   cph_mask_id,
  output logic         cph_mask_write,
  output logic         cph_mask_abort,
  output logic [511:0] cph_mask_data,

  input  logic         cph_line_valid,
  output logic         cph_line_ready,
  input  logic [5:0]   cph_line_id,
  input  logic [55:0]  cph_line_mac,
  input  logic [511:0] cph_line_data,

  input  logic         cph_wmac_valid,
  output logic         cph_wmac_ready,
  input  logic [5:0]   cph_wmac_id,
  input  logic [55:0]  cph_wmac_mac,

  output logic         sts_flush_done,
  output logic         sts_check_fail,
  output logic         sts_refused,
  output logic [6:0]   sts_hold_count,

  output logic [3:0]   spare_out
);

  localparam logic [1:0] MODE_CHECKED   = 2'd0;
  localparam logic [1:0] MODE_UNCHECKED = 2'd1;
  localparam logic [1:0] MODE_REFUSED   = 2'd2;

  // Configuration registers
  logic [2:0]   unit_q;
  logic [2:0]   tag_base_q;
  logic         flush_q;
  logic         flush_pending_q;
  logic         flush_active_q;

  // Request register
  logic         request_valid_q;
  logic [5:0]   request_id_q;
  logic         request_write_q;
  logic [7:0]   request_keyid_q;
  logic [30:0]  request_addr_q;
  logic         request_key_valid_q;
  logic         request_integrity_q;
  logic         request_transfer;

  // Tag mapping
  logic [30:0]  request_tline;
  logic [2:0]   request_slot;
  logic         request_refused;
  logic         request_checked;

  // Dispatch
  logic         needs_tag_engine;
  logic         dispatch_open;
  logic         dispatch;
  logic         flush_start;
  logic         flush_end;

  // Unit links
  logic         tw_valid;
  logic         tw_ready;
  logic         te_valid;
  logic         te_ready;
  logic         vf_valid;
  logic [1:0]   vf_mode;
  logic         et_valid;
  logic [5:0]   et_id;
  logic [55:0]  et_mac;
  logic         et_bad;
  logic [6:0]   hold_count;
  logic         check_fail;
  logic         flush_done;

  // Register the configuration at the port
  always_ff @(posedge clk) begin
    unit_q <= cfg_unit;
    tag_base_q <= cfg_tag_base;
  end

  // Register the request at the port
  assign request_transfer = sreq_valid & sreq_ready;

  always_ff @(posedge clk) begin
    if (request_transfer) begin
      request_id_q <= sreq_id;
      request_write_q <= sreq_write;
      request_keyid_q <= sreq_keyid;
      request_addr_q <= sreq_addr;
      request_key_valid_q <= sreq_key_valid;
      request_integrity_q <= sreq_integrity;
    end
  end

  mee_tag_mapper u_tag_mapper (
    .tag_base  (tag_base_q),
    .addr      (request_addr_q),
    .key_valid (request_key_valid_q),
    .integrity (request_integrity_q),
    .tline     (request_tline),
    .slot      (request_slot),
    .refused   (request_refused),
    .checked   (request_checked)
  );

  // Send the request to every unit it needs in the same cycle
  assign needs_tag_engine = request_write_q | request_checked;
  assign dispatch_open = request_valid_q & !flush_active_q;
  assign tw_valid = dispatch_open & (te_ready | !needs_tag_engine);
  assign te_valid = dispatch_open & needs_tag_engine & tw_ready;
  assign dispatch = tw_valid & tw_ready;
  assign vf_valid = dispatch & !request_write_q;

  always_comb begin
    if (request_refused)
      vf_mode = MODE_REFUSED;
    else if (request_checked)
      vf_mode = MODE_CHECKED;
    else
      vf_mode = MODE_UNCHECKED;
  end

  // Start the flush once the request register has drained, so that every
  // request taken before the flush command is covered by it
  assign flush_start = flush_pending_q & !request_valid_q & !sreq_ready;
  assign flush_end = flush_active_q & flush_done;

  // Take a request at most every other cycle and never during a flush

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sreq_ready <= 1'b0;
      request_valid_q <= 1'b0;
      flush_q <= 1'b0;
      flush_pending_q <= 1'b0;
      flush_active_q <= 1'b0;
    end else begin
      sreq_ready <= !request_transfer & (!request_valid_q | dispatch) & !flush_q & !flush_pending_q & (!flush_active_q | flush_end);
      request_valid_q <= request_transfer | (request_valid_q & !dispatch);
      flush_q <= cfg_flush;
      flush_pending_q <= (flush_q | flush_pending_q) & !flush_start;
      flush_active_q <= flush_start | (flush_active_q & !flush_done);
    end
  end

  // Pulse the status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_refused <= 1'b0;
      sts_flush_done <= 1'b0;
    end else begin
      sts_refused <= dispatch & request_refused;
      sts_flush_done <= flush_end;
    end
  end

  assign sts_check_fail = check_fail;
  assign sts_hold_count = hold_count;

  mee_tweak #(
    .TWEAK_DIGIT (TWEAK_DIGIT)
  ) u_tweak (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_slice      (cfg_slice),
    .cfg_unit       (unit_q),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_id          (request_id_q),
    .tw_write       (request_write_q),
    .tw_abort       (request_refused),
    .tw_keyid       (request_keyid_q),
    .tw_addr        (request_addr_q),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_keyid      (key_keyid),
    .key_data       (key_data),
    .cph_mask_valid (cph_mask_valid),
    .cph_mask_ready (cph_mask_ready),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data)
  );

  mee_tag_engine u_tag_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .te_valid       (te_valid),
    .te_ready       (te_ready),
    .te_id          (request_id_q),
    .te_write       (request_write_q),
    .te_check       (request_checked),
    .te_tline       (request_tline),
    .te_slot        (request_slot),
    .te_keyid       (request_keyid_q),
    .et_valid       (et_valid),
    .et_id          (et_id),
    .et_mac         (et_mac),
    .et_bad         (et_bad),
    .hold_count     (hold_count),
    .flush_start    (flush_start),
    .flush_busy     (),
    .flush_done     (flush_done),
    .tag_valid      (tag_valid),
    .tag_ready      (tag_ready),
    .tag_write      (tag_write),
    .tag_tid        (tag_tid),
    .tag_addr       (tag_addr),
    .tag_data       (tag_data),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_tid         (rd_tid),
    .rd_uerr        (rd_uerr),
    .rd_data        (rd_data),
    .cph_wmac_valid (cph_wmac_valid),
    .cph_wmac_ready (cph_wmac_ready),
    .cph_wmac_id    (cph_wmac_id),
    .cph_wmac_mac   (cph_wmac_mac)
  );

  mee_verify u_verify (
    .clk            (clk),
    .rst_n          (rst_n),
    .vf_valid       (vf_valid),
    .vf_id          (request_id_q),
    .vf_mode        (vf_mode),
    .et_valid       (et_valid),
    .et_id          (et_id),
    .et_mac         (et_mac),
    .et_bad         (et_bad),
    .cph_line_valid (cph_line_valid),
    .cph_line_ready (cph_line_ready),
    .cph_line_id    (cph_line_id),
    .cph_line_mac   (cph_line_mac),
    .cph_line_data  (cph_line_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_id         (ret_id),
    .ret_poison     (ret_poison),
    .ret_held       (ret_held),
    .ret_data       (ret_data),
    .ret_held_credit (ret_held_credit),
    .check_fail     (check_fail),
    .hold_count     (hold_count)
  );

  // Spares and scan chains are added by the flow
  assign spare_out = 4'b0000;
  assign scan_out = 4'b0000;

endmodule
