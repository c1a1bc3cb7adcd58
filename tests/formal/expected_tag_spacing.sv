// Expected-tag spacing of the tag engine

module expected_tag_spacing #(
  parameter int GAP = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         te_valid,
  input  logic [5:0]   te_id,
  input  logic         te_write,
  input  logic         te_check,
  input  logic [30:0]  te_tline,
  input  logic [2:0]   te_slot,
  input  logic [7:0]   te_keyid,
  input  logic [6:0]   hold_count,
  input  logic         flush_start,
  input  logic         tag_ready,
  input  logic         rd_valid,
  input  logic [3:0]   rd_tid,
  input  logic         rd_uerr,
  input  logic [511:0] rd_data,
  input  logic         cph_wmac_valid,
  input  logic [5:0]   cph_wmac_id,
  input  logic [55:0]  cph_wmac_mac
);

  logic         te_ready;
  logic         et_valid;
  logic [5:0]   et_id;
  logic [55:0]  et_mac;
  logic         et_bad;
  logic         flush_busy;
  logic         flush_done;
  logic         tag_valid;
  logic         tag_write;
  logic [3:0]   tag_tid;
  logic [30:0]  tag_addr;
  logic [511:0] tag_data;
  logic         rd_ready;
  logic         cph_wmac_ready;

  mee_tag_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .te_valid       (te_valid),
    .te_ready       (te_ready),
    .te_id          (te_id),
    .te_write       (te_write),
    .te_check       (te_check),
    .te_tline       (te_tline),
    .te_slot        (te_slot),
    .te_keyid       (te_keyid),
    .et_valid       (et_valid),
    .et_id          (et_id),
    .et_mac         (et_mac),
    .et_bad         (et_bad),
    .hold_count     (hold_count),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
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

  // Hold reset in the first cycle
  logic           first = 1'b1;
  logic [GAP-1:0] et_valid_past;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    et_valid_past <= GAP'({et_valid_past, et_valid});
  end

  always_comb
    if (first)
      assume (!rst_n);

  // Check that no expected tag follows another GAP cycles later
  always_comb
    if (!first)
      assert (!(et_valid && et_valid_past[GAP-1]));

endmodule
