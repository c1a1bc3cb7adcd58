// Tag cache, miss tracker and pending-write table

module mee_tag_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         te_valid,
  output logic         te_ready,
  input  logic [5:0]   te_id,
  input  logic         te_write,
  input  logic         te_check,
  input  logic [30:0]  te_tline,
  input  logic [2:0]   te_slot,
  input  logic [7:0]   te_keyid,

  output logic         et_valid,
  output logic [5:0]   et_id,
  output logic [55:0]  et_mac,
  output logic         et_bad,

  input  logic [6:0]   hold_count,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         flush_done,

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

  input  logic         cph_wmac_valid,
  output logic         cph_wmac_ready,
  input  logic [5:0]   cph_wmac_id,
  input  logic [55:0]  cph_wmac_mac
);

endmodule
