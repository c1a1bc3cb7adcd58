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

endmodule
