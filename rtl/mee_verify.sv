// Verify unit

module mee_verify (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vf_valid,
  input  logic [5:0]   vf_id,
  input  logic [1:0]   vf_mode,

  input  logic         et_valid,
  input  logic [5:0]   et_id,
  input  logic [55:0]  et_mac,
  input  logic         et_bad,

  input  logic         cph_line_valid,
  output logic         cph_line_ready,
  input  logic [5:0]   cph_line_id,
  input  logic [55:0]  cph_line_mac,
  input  logic [511:0] cph_line_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [5:0]   ret_id,
  output logic         ret_poison,
  output logic         ret_held,
  output logic [511:0] ret_data,

  output logic         check_fail,
  output logic [6:0]   hold_count
);

endmodule
