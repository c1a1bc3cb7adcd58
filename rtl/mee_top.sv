// Memory-encryption tweak and integrity-tag unit

module mee_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_sub,
  input  logic [5:0]    req_id,
  input  logic          req_write,
  input  logic [7:0]    req_keyid,
  input  logic [30:0]   req_addr,

  output logic [3:0]    tag_valid,
  input  logic [3:0]    tag_ready,
  output logic [3:0]    tag_write,
  output logic [15:0]   tag_tid,
  output logic [123:0]  tag_addr,
  output logic [2047:0] tag_data,

  input  logic [3:0]    rd_valid,
  output logic [3:0]    rd_ready,
  input  logic [15:0]   rd_tid,
  input  logic [3:0]    rd_uerr,
  input  logic [2047:0] rd_data,

  output logic [3:0]    cph_mask_valid,
  input  logic [3:0]    cph_mask_ready,
  output logic [23:0]   cph_mask_id,
  output logic [3:0]    cph_mask_write,
  output logic [3:0]    cph_mask_abort,
  output logic [2047:0] cph_mask_data,

  input  logic [3:0]    cph_line_valid,
  output logic [3:0]    cph_line_ready,
  input  logic [23:0]   cph_line_id,
  input  logic [223:0]  cph_line_mac,
  input  logic [2047:0] cph_line_data,

  input  logic [3:0]    cph_wmac_valid,
  output logic [3:0]    cph_wmac_ready,
  input  logic [23:0]   cph_wmac_id,
  input  logic [223:0]  cph_wmac_mac,

  output logic [1:0]    fab_valid,
  input  logic [1:0]    fab_ready,
  output logic [15:0]   fab_id,
  output logic [1:0]    fab_poison,
  output logic [1023:0] fab_data,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp
);

endmodule
