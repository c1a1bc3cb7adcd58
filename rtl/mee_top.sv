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

  // Synchronize the resets
  logic core_sync_n;
  logic top_reset_n;
  logic hclk_reset_n;
  logic [3:0] slice_reset_n;

  mee_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_sync_n)
  );

  mee_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .rst_pin_n  (hresetn),
    .rst_sync_n (hclk_reset_n)
  );

  mee_reset_tree u_reset_tree (
    .clk           (clk),
    .core_reset_n  (core_sync_n),
    .top_reset_n   (top_reset_n),
    .slice_reset_n (slice_reset_n)
  );

  // Decode AHB-Lite and cross the clocks
  logic         cmd_start;
  logic         cmd_abort;
  logic [4:0]   cmd_offset;
  logic         cmd_write;
  logic [7:0]   cmd_index;
  logic [31:0]  cmd_wdata;
  logic [127:0] cmd_key;
  logic         cmd_idle;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;

  logic         core_valid;
  logic [4:0]   core_offset;
  logic         core_write;
  logic [7:0]   core_index;
  logic [31:0]  core_wdata;
  logic [127:0] core_key;
  logic         core_done;
  logic [31:0]  core_rdata;

  logic         core_ready;
  logic [27:0]  status_hold;
  logic         status_flush_busy;
  logic         event_flush_done;
  logic         event_check_fail;
  logic         event_refused;

  mee_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .reset_n           (hclk_reset_n),
    .bus_reset_n       (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_ready        (core_ready),
    .status_hold       (status_hold),
    .status_flush_busy (status_flush_busy),
    .event_flush_done  (event_flush_done),
    .event_check_fail  (event_check_fail),
    .event_refused     (event_refused),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .cmd_offset        (cmd_offset),
    .cmd_write         (cmd_write),
    .cmd_index         (cmd_index),
    .cmd_wdata         (cmd_wdata),
    .cmd_key           (cmd_key),
    .cmd_idle          (cmd_idle),
    .cmd_done          (cmd_done),
    .cmd_rdata         (cmd_rdata)
  );

  logic walk_done;

  mee_command_link u_command_link (
    .hclk         (hclk),
    .hclk_reset_n (hclk_reset_n),
    .cmd_start    (cmd_start),
    .cmd_abort    (cmd_abort),
    .cmd_offset   (cmd_offset),
    .cmd_write    (cmd_write),
    .cmd_index    (cmd_index),
    .cmd_wdata    (cmd_wdata),
    .cmd_key      (cmd_key),
    .cmd_idle     (cmd_idle),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .clk          (clk),
    .core_reset_n (top_reset_n),
    .core_enable  (walk_done),
    .core_valid   (core_valid),
    .core_offset  (core_offset),
    .core_write   (core_write),
    .core_index   (core_index),
    .core_wdata   (core_wdata),
    .core_key     (core_key),
    .core_done    (core_done),
    .core_rdata   (core_rdata)
  );

  // Run core commands
  logic [2:0]  cfg_unit;
  logic [2:0]  cfg_tag_base;
  logic        cfg_flush;
  logic        flush_busy;
  logic        flush_done;
  logic        steer_idle;
  logic        policy_access;
  logic        policy_write;
  logic [7:0]  policy_index;
  logic [31:0] policy_wdata;
  logic [31:0] policy_rdata;
  logic        key_start;
  logic        key_done;
  logic [3:0]  key_valid;
  logic [3:0]  key_ready;
  logic [3:0]  sts_flush_done;
  logic [3:0]  sts_check_fail;
  logic [3:0]  sts_refused;
  logic [27:0] sts_hold_count;

  mee_core_regs u_core_regs (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .cmd_valid      (core_valid),
    .cmd_offset     (core_offset),
    .cmd_write      (core_write),
    .cmd_index      (core_index),
    .cmd_wdata      (core_wdata),
    .cmd_done       (core_done),
    .cmd_rdata      (core_rdata),
    .cfg_unit       (cfg_unit),
    .cfg_tag_base   (cfg_tag_base),
    .cfg_flush      (cfg_flush),
    .sts_flush_done (sts_flush_done),
    .steer_idle     (steer_idle),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done),
    .policy_access  (policy_access),
    .policy_write   (policy_write),
    .policy_index   (policy_index),
    .policy_wdata   (policy_wdata),
    .policy_rdata   (policy_rdata),
    .key_start      (key_start),
    .key_done       (key_done)
  );

  mee_key_loader u_key_loader (
    .clk       (clk),
    .reset_n   (top_reset_n),
    .start     (key_start),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .done      (key_done)
  );

  mee_status_link u_status_link (
    .clk               (clk),
    .core_reset_n      (top_reset_n),
    .ready_reset_n     (core_sync_n),
    .walk_done         (walk_done),
    .hold_count        (sts_hold_count),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .check_fail        (|sts_check_fail),
    .refused           (|sts_refused),
    .hclk              (hclk),
    .hclk_reset_n      (hclk_reset_n),
    .core_ready        (core_ready),
    .status_hold       (status_hold),
    .status_flush_busy (status_flush_busy),
    .event_flush_done  (event_flush_done),
    .event_check_fail  (event_check_fail),
    .event_refused     (event_refused)
  );

  // Look up policy and steer requests
  logic [3:0]   sreq_valid;
  logic [3:0]   sreq_ready;
  logic [23:0]  sreq_id;
  logic [3:0]   sreq_write;
  logic [31:0]  sreq_keyid;
  logic [123:0] sreq_addr;
  logic [3:0]   sreq_key_valid;
  logic [3:0]   sreq_integrity;

  mee_policy_steer u_policy_steer (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .port_reset_n   (core_sync_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_sub        (req_sub),
    .req_id         (req_id),
    .req_write      (req_write),
    .req_keyid      (req_keyid),
    .req_addr       (req_addr),
    .hold_requests  (flush_busy),
    .walk_done      (walk_done),
    .steer_idle     (steer_idle),
    .policy_access  (policy_access),
    .policy_write   (policy_write),
    .policy_index   (policy_index),
    .policy_wdata   (policy_wdata),
    .policy_rdata   (policy_rdata),
    .sreq_valid     (sreq_valid),
    .sreq_ready     (sreq_ready),
    .sreq_id        (sreq_id),
    .sreq_write     (sreq_write),
    .sreq_keyid     (sreq_keyid),
    .sreq_addr      (sreq_addr),
    .sreq_key_valid (sreq_key_valid),
    .sreq_integrity (sreq_integrity)
  );

  // Merge returns onto fab_ ports. The spines take the synchronizer output
  // as reset, a stage ahead of the slices, so fab_valid falls first.
  logic [3:0]    ret_valid;
  logic [3:0]    ret_ready;
  logic [23:0]   ret_id;
  logic [3:0]    ret_poison;
  logic [3:0]    ret_held;
  logic [2047:0] ret_data;
  logic [3:0]    ret_held_credit;
  logic [15:0]   slice_scan_out;

  for (genvar p = 0; p < 2; p++) begin : g_spine
    mee_return_spine #(
      .PORT (p)
    ) u_spine (
      .clk        (clk),
      .reset_n    (core_sync_n),
      .ret_valid  (ret_valid[2*p +: 2]),
      .ret_ready  (ret_ready[2*p +: 2]),
      .ret_id     (ret_id[12*p +: 12]),
      .ret_poison (ret_poison[2*p +: 2]),
      .ret_held   (ret_held[2*p +: 2]),
      .ret_data   (ret_data[1024*p +: 1024]),
      .ret_held_credit (ret_held_credit[2*p +: 2]),
      .fab_valid  (fab_valid[p]),
      .fab_ready  (fab_ready[p]),
      .fab_id     (fab_id[8*p +: 8]),
      .fab_poison (fab_poison[p]),
      .fab_data   (fab_data[512*p +: 512])
    );
  end

  // Hold the slices' chain ends low outside test mode. A chain end toggles
  // with its flop in functional mode, and the route from the far slices to
  // the scan_out ports is longer than a functional port budget allows.
  assign scan_out[15:0] = slice_scan_out & {16{test_mode}};
  assign scan_out[18:16] = 3'b000;

  // Place the slices

  mee_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[3:0]),
    .cfg_slice      (2'd0),
    .cfg_unit       (cfg_unit),
    .cfg_tag_base   (cfg_tag_base),
    .cfg_flush      (cfg_flush),
    .sreq_valid     (sreq_valid[0]),
    .sreq_ready     (sreq_ready[0]),
    .sreq_id        (sreq_id[5:0]),
    .sreq_write     (sreq_write[0]),
    .sreq_keyid     (sreq_keyid[7:0]),
    .sreq_addr      (sreq_addr[30:0]),
    .sreq_key_valid (sreq_key_valid[0]),
    .sreq_integrity (sreq_integrity[0]),
    .key_valid      (key_valid[0]),
    .key_ready      (key_ready[0]),
    .key_keyid      (core_wdata[7:0]),
    .key_data       (core_key),
    .ret_valid      (ret_valid[0]),
    .ret_ready      (ret_ready[0]),
    .ret_id         (ret_id[5:0]),
    .ret_poison     (ret_poison[0]),
    .ret_held       (ret_held[0]),
    .ret_data       (ret_data[511:0]),
    .ret_held_credit (ret_held_credit[0]),
    .tag_valid      (tag_valid[0]),
    .tag_ready      (tag_ready[0]),
    .tag_write      (tag_write[0]),
    .tag_tid        (tag_tid[3:0]),
    .tag_addr       (tag_addr[30:0]),
    .tag_data       (tag_data[511:0]),
    .rd_valid       (rd_valid[0]),
    .rd_ready       (rd_ready[0]),
    .rd_tid         (rd_tid[3:0]),
    .rd_uerr        (rd_uerr[0]),
    .rd_data        (rd_data[511:0]),
    .cph_mask_valid (cph_mask_valid[0]),
    .cph_mask_ready (cph_mask_ready[0]),
    .cph_mask_id    (cph_mask_id[5:0]),
    .cph_mask_write (cph_mask_write[0]),
    .cph_mask_abort (cph_mask_abort[0]),
    .cph_mask_data  (cph_mask_data[511:0]),
    .cph_line_valid (cph_line_valid[0]),
    .cph_line_ready (cph_line_ready[0]),
    .cph_line_id    (cph_line_id[5:0]),
    .cph_line_mac   (cph_line_mac[55:0]),
    .cph_line_data  (cph_line_data[511:0]),
    .cph_wmac_valid (cph_wmac_valid[0]),
    .cph_wmac_ready (cph_wmac_ready[0]),
    .cph_wmac_id    (cph_wmac_id[5:0]),
    .cph_wmac_mac   (cph_wmac_mac[55:0]),
    .sts_flush_done (sts_flush_done[0]),
    .sts_check_fail (sts_check_fail[0]),
    .sts_refused    (sts_refused[0]),
    .sts_hold_count (sts_hold_count[6:0]),
    .spare_out      ()
  );

  mee_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[7:4]),
    .cfg_slice      (2'd1),
    .cfg_unit       (cfg_unit),
    .cfg_tag_base   (cfg_tag_base),
    .cfg_flush      (cfg_flush),
    .sreq_valid     (sreq_valid[1]),
    .sreq_ready     (sreq_ready[1]),
    .sreq_id        (sreq_id[11:6]),
    .sreq_write     (sreq_write[1]),
    .sreq_keyid     (sreq_keyid[15:8]),
    .sreq_addr      (sreq_addr[61:31]),
    .sreq_key_valid (sreq_key_valid[1]),
    .sreq_integrity (sreq_integrity[1]),
    .key_valid      (key_valid[1]),
    .key_ready      (key_ready[1]),
    .key_keyid      (core_wdata[7:0]),
    .key_data       (core_key),
    .ret_valid      (ret_valid[1]),
    .ret_ready      (ret_ready[1]),
    .ret_id         (ret_id[11:6]),
    .ret_poison     (ret_poison[1]),
    .ret_held       (ret_held[1]),
    .ret_data       (ret_data[1023:512]),
    .ret_held_credit (ret_held_credit[1]),
    .tag_valid      (tag_valid[1]),
    .tag_ready      (tag_ready[1]),
    .tag_write      (tag_write[1]),
    .tag_tid        (tag_tid[7:4]),
    .tag_addr       (tag_addr[61:31]),
    .tag_data       (tag_data[1023:512]),
    .rd_valid       (rd_valid[1]),
    .rd_ready       (rd_ready[1]),
    .rd_tid         (rd_tid[7:4]),
    .rd_uerr        (rd_uerr[1]),
    .rd_data        (rd_data[1023:512]),
    .cph_mask_valid (cph_mask_valid[1]),
    .cph_mask_ready (cph_mask_ready[1]),
    .cph_mask_id    (cph_mask_id[11:6]),
    .cph_mask_write (cph_mask_write[1]),
    .cph_mask_abort (cph_mask_abort[1]),
    .cph_mask_data  (cph_mask_data[1023:512]),
    .cph_line_valid (cph_line_valid[1]),
    .cph_line_ready (cph_line_ready[1]),
    .cph_line_id    (cph_line_id[11:6]),
    .cph_line_mac   (cph_line_mac[111:56]),
    .cph_line_data  (cph_line_data[1023:512]),
    .cph_wmac_valid (cph_wmac_valid[1]),
    .cph_wmac_ready (cph_wmac_ready[1]),
    .cph_wmac_id    (cph_wmac_id[11:6]),
    .cph_wmac_mac   (cph_wmac_mac[111:56]),
    .sts_flush_done (sts_flush_done[1]),
    .sts_check_fail (sts_check_fail[1]),
    .sts_refused    (sts_refused[1]),
    .sts_hold_count (sts_hold_count[13:7]),
    .spare_out      ()
  );

  mee_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[11:8]),
    .cfg_slice      (2'd2),
    .cfg_unit       (cfg_unit),
    .cfg_tag_base   (cfg_tag_base),
    .cfg_flush      (cfg_flush),
    .sreq_valid     (sreq_valid[2]),
    .sreq_ready     (sreq_ready[2]),
    .sreq_id        (sreq_id[17:12]),
    .sreq_write     (sreq_write[2]),
    .sreq_keyid     (sreq_keyid[23:16]),
    .sreq_addr      (sreq_addr[92:62]),
    .sreq_key_valid (sreq_key_valid[2]),
    .sreq_integrity (sreq_integrity[2]),
    .key_valid      (key_valid[2]),
    .key_ready      (key_ready[2]),
    .key_keyid      (core_wdata[7:0]),
    .key_data       (core_key),
    .ret_valid      (ret_valid[2]),
    .ret_ready      (ret_ready[2]),
    .ret_id         (ret_id[17:12]),
    .ret_poison     (ret_poison[2]),
    .ret_held       (ret_held[2]),
    .ret_data       (ret_data[1535:1024]),
    .ret_held_credit (ret_held_credit[2]),
    .tag_valid      (tag_valid[2]),
    .tag_ready      (tag_ready[2]),
    .tag_write      (tag_write[2]),
    .tag_tid        (tag_tid[11:8]),
    .tag_addr       (tag_addr[92:62]),
    .tag_data       (tag_data[1535:1024]),
    .rd_valid       (rd_valid[2]),
    .rd_ready       (rd_ready[2]),
    .rd_tid         (rd_tid[11:8]),
    .rd_uerr        (rd_uerr[2]),
    .rd_data        (rd_data[1535:1024]),
    .cph_mask_valid (cph_mask_valid[2]),
    .cph_mask_ready (cph_mask_ready[2]),
    .cph_mask_id    (cph_mask_id[17:12]),
    .cph_mask_write (cph_mask_write[2]),
    .cph_mask_abort (cph_mask_abort[2]),
    .cph_mask_data  (cph_mask_data[1535:1024]),
    .cph_line_valid (cph_line_valid[2]),
    .cph_line_ready (cph_line_ready[2]),
    .cph_line_id    (cph_line_id[17:12]),
    .cph_line_mac   (cph_line_mac[167:112]),
    .cph_line_data  (cph_line_data[1535:1024]),
    .cph_wmac_valid (cph_wmac_valid[2]),
    .cph_wmac_ready (cph_wmac_ready[2]),
    .cph_wmac_id    (cph_wmac_id[17:12]),
    .cph_wmac_mac   (cph_wmac_mac[167:112]),
    .sts_flush_done (sts_flush_done[2]),
    .sts_check_fail (sts_check_fail[2]),
    .sts_refused    (sts_refused[2]),
    .sts_hold_count (sts_hold_count[20:14]),
    .spare_out      ()
  );

  mee_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[15:12]),
    .cfg_slice      (2'd3),
    .cfg_unit       (cfg_unit),
    .cfg_tag_base   (cfg_tag_base),
    .cfg_flush      (cfg_flush),
    .sreq_valid     (sreq_valid[3]),
    .sreq_ready     (sreq_ready[3]),
    .sreq_id        (sreq_id[23:18]),
    .sreq_write     (sreq_write[3]),
    .sreq_keyid     (sreq_keyid[31:24]),
    .sreq_addr      (sreq_addr[123:93]),
    .sreq_key_valid (sreq_key_valid[3]),
    .sreq_integrity (sreq_integrity[3]),
    .key_valid      (key_valid[3]),
    .key_ready      (key_ready[3]),
    .key_keyid      (core_wdata[7:0]),
    .key_data       (core_key),
    .ret_valid      (ret_valid[3]),
    .ret_ready      (ret_ready[3]),
    .ret_id         (ret_id[23:18]),
    .ret_poison     (ret_poison[3]),
    .ret_held       (ret_held[3]),
    .ret_data       (ret_data[2047:1536]),
    .ret_held_credit (ret_held_credit[3]),
    .tag_valid      (tag_valid[3]),
    .tag_ready      (tag_ready[3]),
    .tag_write      (tag_write[3]),
    .tag_tid        (tag_tid[15:12]),
    .tag_addr       (tag_addr[123:93]),
    .tag_data       (tag_data[2047:1536]),
    .rd_valid       (rd_valid[3]),
    .rd_ready       (rd_ready[3]),
    .rd_tid         (rd_tid[15:12]),
    .rd_uerr        (rd_uerr[3]),
    .rd_data        (rd_data[2047:1536]),
    .cph_mask_valid (cph_mask_valid[3]),
    .cph_mask_ready (cph_mask_ready[3]),
    .cph_mask_id    (cph_mask_id[23:18]),
    .cph_mask_write (cph_mask_write[3]),
    .cph_mask_abort (cph_mask_abort[3]),
    .cph_mask_data  (cph_mask_data[2047:1536]),
    .cph_line_valid (cph_line_valid[3]),
    .cph_line_ready (cph_line_ready[3]),
    .cph_line_id    (cph_line_id[23:18]),
    .cph_line_mac   (cph_line_mac[223:168]),
    .cph_line_data  (cph_line_data[2047:1536]),
    .cph_wmac_valid (cph_wmac_valid[3]),
    .cph_wmac_ready (cph_wmac_ready[3]),
    .cph_wmac_id    (cph_wmac_id[23:18]),
    .cph_wmac_mac   (cph_wmac_mac[223:168]),
    .sts_flush_done (sts_flush_done[3]),
    .sts_check_fail (sts_check_fail[3]),
    .sts_refused    (sts_refused[3]),
    .sts_hold_count (sts_hold_count[27:21]),
    .spare_out      ()
  );

endmodule
