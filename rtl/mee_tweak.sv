// Tweak unit

module mee_tweak #(
  parameter int TWEAK_DIGIT = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   cfg_slice,
  input  logic [2:0]   cfg_unit,

  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic [5:0]   tw_id,
  input  logic         tw_write,
  input  logic         tw_abort,
  input  logic [7:0]   tw_keyid,
  input  logic [30:0]  tw_addr,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [7:0]   key_keyid,
  input  logic [127:0] key_data,

  output logic         cph_mask_valid,
  input  logic         cph_mask_ready,
  output logic [5:0]   cph_mask_id,
  output logic         cph_mask_write,
  output logic         cph_mask_abort,
  output logic [511:0] cph_mask_data
);

endmodule
