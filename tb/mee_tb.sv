// Top-level testbench of mee_top

module mee_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mee_tb_model::*;

  // Design ports
  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          scan_en;
  logic          test_mode;
  logic [18:0]   scan_in;
  logic [18:0]   scan_out;
  logic          req_valid;
  logic          req_ready;
  logic [1:0]    req_sub;
  logic [5:0]    req_id;
  logic          req_write;
  logic [7:0]    req_keyid;
  logic [30:0]   req_addr;
  logic [3:0]    tag_valid;
  logic [3:0]    tag_ready;
  logic [3:0]    tag_write;
  logic [15:0]   tag_tid;
  logic [123:0]  tag_addr;
  logic [2047:0] tag_data;
  logic [3:0]    rd_valid;
  logic [3:0]    rd_ready;
  logic [15:0]   rd_tid;
  logic [3:0]    rd_uerr;
  logic [2047:0] rd_data;
  logic [3:0]    cph_mask_valid;
  logic [3:0]    cph_mask_ready;
  logic [23:0]   cph_mask_id;
  logic [3:0]    cph_mask_write;
  logic [3:0]    cph_mask_abort;
  logic [2047:0] cph_mask_data;
  logic [3:0]    cph_line_valid;
  logic [3:0]    cph_line_ready;
  logic [23:0]   cph_line_id;
  logic [223:0]  cph_line_mac;
  logic [2047:0] cph_line_data;
  logic [3:0]    cph_wmac_valid;
  logic [3:0]    cph_wmac_ready;
  logic [23:0]   cph_wmac_id;
  logic [223:0]  cph_wmac_mac;
  logic [1:0]    fab_valid;
  logic [1:0]    fab_ready;
  logic [15:0]   fab_id;
  logic [1:0]    fab_poison;
  logic [1023:0] fab_data;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  mee_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_sub        (req_sub),
    .req_id         (req_id),
    .req_write      (req_write),
    .req_keyid      (req_keyid),
    .req_addr       (req_addr),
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
    .cph_mask_valid (cph_mask_valid),
    .cph_mask_ready (cph_mask_ready),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data),
    .cph_line_valid (cph_line_valid),
    .cph_line_ready (cph_line_ready),
    .cph_line_id    (cph_line_id),
    .cph_line_mac   (cph_line_mac),
    .cph_line_data  (cph_line_data),
    .cph_wmac_valid (cph_wmac_valid),
    .cph_wmac_ready (cph_wmac_ready),
    .cph_wmac_id    (cph_wmac_id),
    .cph_wmac_mac   (cph_wmac_mac),
    .fab_valid      (fab_valid),
    .fab_ready      (fab_ready),
    .fab_id         (fab_id),
    .fab_poison     (fab_poison),
    .fab_data       (fab_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // KeyIDs of the traffic
  localparam bit [7:0] KID_ZERO  = 8'h00;
  localparam bit [7:0] KID_A     = 8'h11;
  localparam bit [7:0] KID_B     = 8'h5A;
  localparam bit [7:0] KID_PLAIN = 8'h5B;
  localparam bit [7:0] KID_BAD   = 8'h10;
  localparam bit [7:0] KID_LAST  = 8'hFF;
  localparam bit [7:0] KID_SPARE = 8'hC4;
  localparam bit [7:0] TRAFFIC_KEYS [5] = '{KID_ZERO, KID_A, KID_B, KID_PLAIN, KID_LAST};

  // Sets of the address pools
  localparam int SET_WARM  = 32;
  localparam int SET_PROBE = 100;
  localparam int SET_COLD  = 104;
  localparam int SET_UERR  = 120;
  localparam int SET_BURST = 60;
  localparam int SET_VICTIM = 84;
  localparam int SET_FILL   = 16;
  localparam int SET_PAIR   = 90;
  localparam int SET_PAIR_COLD = 92;
  localparam int SET_BURST_WARM = 110;
  localparam int SET_BURST_COLD = 112;

  localparam int GAPS [3] = '{2, 10, 40};
  localparam bit [2:0] BAD_SIZES [4] = '{3'd0, 3'd1, 3'd3, 3'd5};
  localparam bit [11:0] UNMAPPED [6] = '{12'h00C, 12'h01C, 12'h034, 12'h03C, 12'h048, 12'hFFC};

  localparam int AHB_KIND_RAW    = 0;
  localparam int AHB_KIND_CHECK  = 1;
  localparam int AHB_KIND_EXPECT = 2;
  localparam int AHB_KIND_ERROR  = 3;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;

  typedef struct packed {
    logic [1:0]  sub;
    logic        write;
    logic [7:0]  keyid;
    logic [30:0] addr;
    int          gap;
    int          delay;
    logic        hold;
    logic        badmac;
    int          id;
  } dreq_t;

  typedef struct packed {
    int slice;
    int id;
    int at;
  } plan_event_t;

  // Run settings
  string  test_name;
  int     seed;
  real    clk_period;
  real    hclk_phase;
  bit     hclk_jitter;
  longint watchdog_ns;

  // Clock-domain counters
  longint cyc;
  longint hcyc;
  bit     engine_on;

  // Error accounting
  int     errors;

  // Traffic knobs
  int     p_req;
  int     p_tag_ready;
  int     p_rd_valid;
  int     p_mask_ready;
  int     p_line_valid;
  int     p_wmac_valid;
  int     p_fab_ready;
  int     mem_delay_min;
  int     mem_delay_max;
  int     cph_delay_min;
  int     cph_delay_max;
  bit     mem_hold [4];
  int     cph_delay_extra [4];
  bit     cph_hold [4];
  bit     fab_hold [2];
  bit     block_after_fetch;
  bit     gen_on;
  int     gen_write_pct;
  int     gen_refuse_pct;
  int     gen_badkey_pct;
  int     gen_badmac_pct;
  int     gen_plain_pct;
  int     gen_hot_pct;
  int     gen_wide_pct;
  int     gen_warm_lines;
  bit [3:0] gen_subs;
  bit     gen_rotate;
  int     gen_next_sub;
  bit     measure_on;
  bit     req_forbidden;

  // Model of the registers
  bit [31:0]  policy [256];
  bit [127:0] key_table [256];
  bit         key_uncertain [256];
  bit         key_loaded [256];
  bit [127:0] key_candidate [256];
  int         key_block [256];
  bit [2:0]   unit_model;
  bit [2:0]   tag_base_model;

  // Requests by slice and id
  bit         rq_busy [4][64];
  bit         rq_accepted [4][64];
  bit         rq_write [4][64];
  bit [7:0]   rq_keyid [4][64];
  bit [30:0]  rq_addr [4][64];
  bit [1:0]   rq_mode [4][64];
  bit [63:0]  rq_slot [4][64];
  bit         rq_poison [4][64];
  bit [55:0]  rq_mac [4][64];
  bit [511:0] rq_data [4][64];
  bit [127:0] rq_key [4][64];
  bit [2:0]   rq_unit [4][64];
  bit         rq_mask_done [4][64];
  bit         rq_ret_done [4][64];
  bit         rq_hold [4][64];
  bit         rq_badmac [4][64];
  int         rq_delay [4][64];
  longint     rq_due [4][64];
  longint     rq_mask_edge [4][64];
  longint     rq_line_edge [4][64];
  bit         rq_eligible [4][64];
  longint     rq_offer_edge [4][64];
  bit         rq_timed [4][64];
  int         busy_count;

  // Cipher side queues
  int         mask_order [4][$];
  int         line_pool [4][$];
  int         wmac_pool [4][$];
  bit [511:0] mask_capture [$];
  bit         capture_on;

  // Memory side
  bit [511:0] tag_memory [bit [32:0]];
  bit         f_busy [4][16];
  bit [30:0]  f_line [4][16];
  bit [511:0] f_data [4][16];
  bit         f_uerr [4][16];
  longint     f_due [4][16];
  bit         tag_block [4];
  longint     fetched_edge [bit [32:0]];
  bit [30:0]  touched [bit [8:0]][$];
  bit [30:0]  uerr_lines [4][$];
  bit         tag_log_on;
  bit [31:0]  tag_log [4][$];
  int         fetch_peak [4];

  // Slot history per {slice, tag line, slot}
  bit [63:0]  slot_history [bit [35:0]][$];
  int         slot_floor [bit [35:0]];

  // Link state
  int         pend_writes [4];
  longint     last_wmac_edge [4];
  longint     last_line_edge [4];
  longint     fab_ready_low_edge [2];
  bit         fab_pending [2];
  bit [7:0]   fab_held_id [2];
  bit         fab_held_poison [2];
  bit [511:0] fab_held_data [2];
  bit         tag_pending [4];
  bit [35:0]  tag_held_cmd [4];
  bit [511:0] tag_held_data [4];
  bit         mask_pending [4];
  bit [7:0]   mask_held_cmd [4];
  bit [511:0] mask_held_data [4];
  bit         fab_seen [2];

  // Core reset sequencing
  bit         rst_request;
  int         rst_length;
  bit         rst_active;
  longint     rst_assert_edge;
  bit         walk_pending;
  bit         power_on;
  bit         dump_request;
  bit [6:0]   quiet_active;
  int         quiet_last;
  bit [6:0]   quiet_walk_active;
  longint     rst_assert_hcyc;
  longint     ahb_done_hcyc;
  longint     walk_first_edge;
  int         walk_cycles_last;

  // Directed requests and figures
  dreq_t      dir_queue [$];
  longint     last_dir_edge;
  int         dir_last_sub;
  int         dir_last_id;
  int         lat_max;
  int         lat_count;
  longint     accept_log [$];
  longint     fab_log [$];
  bit         log_on;
  int         log_slice;
  int         fetch_count;
  int         writeback_count;
  int         fab_count;
  int         poison_count;
  int         held_id;
  longint     held_fill_edge;
  int         held_port_mark;
  int         held_lines_passed;
  int         port_lines [2];
  longint     held_out_edge;
  bit         order_on;
  int         order_log [4][$];

  // Scripted edges, counted from plan_zero
  bit          plan_on;
  longint      plan_zero;
  plan_event_t plan_events [$];
  plan_event_t plan_streams [4][$];
  int          stream_last [4];
  longint      plan_fetch_edge [4];
  longint      plan_fill_edge [4];
  int          pair_timed;
  int          pair_worst;

  // Planned rd_ edges of single tag lines, counted from plan_zero
  int          fill_plan [bit [32:0]];
  longint      fill_edge [bit [32:0]];
  int          burst_timed;
  int          burst_worst;
  int          burst_lines_waited;
  int          burst_fills_waited;

  // Next values of the clk-domain inputs
  logic          nxt_rst_n;
  logic          nxt_req_valid;
  logic [1:0]    nxt_req_sub;
  logic [5:0]    nxt_req_id;
  logic          nxt_req_write;
  logic [7:0]    nxt_req_keyid;
  logic [30:0]   nxt_req_addr;
  logic [3:0]    nxt_tag_ready;
  logic [3:0]    nxt_rd_valid;
  logic [15:0]   nxt_rd_tid;
  logic [3:0]    nxt_rd_uerr;
  logic [2047:0] nxt_rd_data;
  logic [3:0]    nxt_cph_mask_ready;
  logic [3:0]    nxt_cph_line_valid;
  logic [23:0]   nxt_cph_line_id;
  logic [223:0]  nxt_cph_line_mac;
  logic [2047:0] nxt_cph_line_data;
  logic [3:0]    nxt_cph_wmac_valid;
  logic [23:0]   nxt_cph_wmac_id;
  logic [223:0]  nxt_cph_wmac_mac;
  logic [1:0]    nxt_fab_ready;
  logic          nxt_hresetn;
  bit            ahb_request;
  int            ahb_request_kind;
  bit [31:0]     ahb_request_expected;
  bit [31:0]     ahb_request_mask;
  string         ahb_request_what;
  bit            ahb_request_decode;
  bit            ahb_request_write;
  bit [11:0]     ahb_request_addr;
  bit [31:0]     ahb_request_wdata;
  bit [2:0]      ahb_request_size;
  bit            ahb_request_immediate;
  bit [31:0]     ahb_reply_data;
  int            ahb_reply_resp;
  int            ahb_reply_waits;
  logic          nxt_hsel;
  logic [11:0]   nxt_haddr;
  logic [1:0]    nxt_htrans;
  logic          nxt_hwrite;
  logic [2:0]    nxt_hsize;
  logic [31:0]   nxt_hwdata;
  logic          nxt_hready;
  logic          hready_low;
  int            address_hold_cycles;
  bit            interconnect_on;
  bit            hresetn_between_edges;
  logic          slave_data_phase;

  // The bench is the only master. Alone on the bus this slave's HREADYOUT is HREADY. With
  // interconnect_on a default slave shares the bus, so HREADY is high while no data phase is in
  // progress and follows the data-phase slave's HREADYOUT otherwise.
  assign ahb_hready = interconnect_on ? (slave_data_phase ? ahb_hreadyout : 1'b1)
                                      : ahb_hreadyout && !hready_low;

  // Interconnect data-phase select, reset with the master
  always @(posedge hclk)
    if (!hresetn)
      slave_data_phase <= 0;
    else if (ahb_hready)
      slave_data_phase <= ahb_hsel && ahb_htrans[1];

  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // Random helpers

  function automatic int urand(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  function automatic bit [511:0] rand512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [55:0] rand56();
    return {24'($urandom), 32'($urandom)};
  endfunction

  function automatic bit [127:0] rand128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Addresses

  // Keep the region bits clear of the tag region
  function automatic bit [30:0] make_addr(int tag_select, int set, int slot);
    bit [2:0] region;
    bit [30:0] addr;
    region = 3'(tag_select % 7);
    if (region >= tag_base_model)
      region = region + 3'd1;
    addr[30:28] = region;
    addr[27:10] = 18'(tag_select);
    addr[9:3]   = 7'(set);
    addr[2:0]   = 3'(slot);
    return addr;
  endfunction

  function automatic bit [30:0] region_addr(int set, int slot);
    bit [30:0] addr;
    addr[30:28] = tag_base_model;
    addr[27:10] = 18'($urandom_range(0, 3));
    addr[9:3]   = 7'(set);
    addr[2:0]   = 3'(slot);
    return addr;
  endfunction

  function automatic bit [35:0] slot_key(int s, bit [30:0] line, bit [2:0] slot);
    return {2'(s), line, slot};
  endfunction

  function automatic bit [32:0] line_key(int s, bit [30:0] line);
    return {2'(s), line};
  endfunction

  function automatic bit [63:0] memory_slot(int s, bit [30:0] line, bit [2:0] slot);
    bit [511:0] data;
    data = tag_memory.exists(line_key(s, line)) ? tag_memory[line_key(s, line)] : '0;
    return data[64*slot +: 64];
  endfunction

  function automatic bit [63:0] slot_latest(int s, bit [30:0] line, bit [2:0] slot);
    bit [35:0] key;
    key = slot_key(s, line, slot);
    if (!slot_history.exists(key) || slot_history[key].size() == 0) begin
      slot_history[key].push_back(memory_slot(s, line, slot));
      slot_floor[key] = 0;
    end
    return slot_history[key][slot_history[key].size() - 1];
  endfunction

  function automatic bit is_uerr_line(int s, bit [30:0] line);
    for (int i = 0; i < uerr_lines[s].size(); i++)
      if (uerr_lines[s][i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void touch_line(int s, bit [30:0] line);
    bit [8:0] key;
    key = {2'(s), line[6:0]};
    if (touched.exists(key))
      for (int i = 0; i < touched[key].size(); i++)
        if (touched[key][i] == line)
          return;
    touched[key].push_back(line);
  endfunction

  function automatic int set_lines(int s, bit [30:0] line);
    bit [8:0] key;
    key = {2'(s), line[6:0]};
    return touched.exists(key) ? touched[key].size() : 0;
  endfunction

  // Model reset for rst_n

  function automatic void model_core_reset();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 64; i++) begin
        rq_busy[s][i] = 0;
        rq_accepted[s][i] = 0;
        rq_mask_done[s][i] = 0;
        rq_ret_done[s][i] = 0;
      end
      for (int t = 0; t < 16; t++)
        f_busy[s][t] = 0;
      mask_order[s].delete();
      line_pool[s].delete();
      wmac_pool[s].delete();
      tag_block[s] = 0;
      pend_writes[s] = 0;
      tag_pending[s] = 0;
      mask_pending[s] = 0;
    end
    for (int p = 0; p < 2; p++)
      fab_pending[p] = 0;
    busy_count = 0;
    slot_history.delete();
    slot_floor.delete();
    touched.delete();
    fetched_edge.delete();
    for (int k = 0; k < 256; k++)
      policy[k] = '0;
    unit_model = 3'd0;
    tag_base_model = 3'd7;
  endfunction

  // Request acceptance

  function automatic void accept_request(longint edge_now);
    int s;
    int id;
    bit [30:0] line;
    bit [2:0] slot;
    bit refused;
    bit checked;
    bit [63:0] value;
    s = int'(req_sub);
    id = int'(req_id);
    if (!rq_busy[s][id] || rq_accepted[s][id]) begin
      fail($sformatf("bench lost track of request %0d.%0d", s, id));
      return;
    end
    if (req_forbidden)
      fail($sformatf("request %0d.%0d accepted while a flush waits on write MACs", s, id));
    if (log_on && s == log_slice)
      accept_log.push_back(edge_now);
    rq_accepted[s][id] = 1;
    if (dir_last_sub == s && dir_last_id == id)
      last_dir_edge = edge_now;
    line = tag_line(tag_base_model, rq_addr[s][id]);
    slot = rq_addr[s][id][2:0];
    refused = !policy[rq_keyid[s][id]][0] || rq_addr[s][id][30:28] == tag_base_model;
    checked = !refused && policy[rq_keyid[s][id]][1];
    rq_mode[s][id] = refused ? MODE_REFUSED : (checked ? MODE_CHECKED : MODE_UNCHECKED);
    rq_unit[s][id] = unit_model;
    rq_key[s][id] = key_table[rq_keyid[s][id]];
    mask_order[s].push_back(id);
    if (rq_write[s][id] || checked)
      touch_line(s, line);
    rq_eligible[s][id] = 1'b1;
    if (rq_write[s][id]) begin
      rq_mac[s][id] = rand56();
      if (checked) begin
        void'(slot_latest(s, line, slot));
        slot_history[slot_key(s, line, slot)].push_back({rq_keyid[s][id], rq_mac[s][id]});
        pend_writes[s]++;
      end
    end else begin
      rq_data[s][id] = rand512();
      if (checked) begin
        value = slot_latest(s, line, slot);
        rq_slot[s][id] = value;
        rq_mac[s][id] = value[55:0];
        if (rq_badmac[s][id])
          rq_mac[s][id] ^= 56'h1 << $urandom_range(0, 55);
        rq_poison[s][id] = rq_mac[s][id] != value[55:0] || value[63:56] != rq_keyid[s][id] || is_uerr_line(s, line);
        rq_eligible[s][id] = fetched_edge.exists(line_key(s, line))
                             && fetched_edge[line_key(s, line)] + 30 <= edge_now
                             && pend_writes[s] == 0
                             && last_wmac_edge[s] + 30 <= edge_now
                             && !is_uerr_line(s, line);
      end else begin
        rq_mac[s][id] = rand56();
        rq_poison[s][id] = refused;
      end
    end
  endfunction

  // Memory side

  function automatic int fetches_out(int s);
    int count;
    count = 0;
    for (int t = 0; t < 16; t++)
      count += int'(f_busy[s][t]);
    return count;
  endfunction

  function automatic string tag_list(bit [31:0] commands [$]);
    string text;
    string kind;
    text = commands.size() == 0 ? " none" : "";
    foreach (commands[i]) begin
      if (i == 6) begin
        text = {text, $sformatf(" and %0d more", commands.size() - 6)};
        break;
      end
      kind = commands[i][31] ? "writeback" : "fetch";
      text = {text, $sformatf(" %s %h", kind, commands[i][30:0])};
    end
    return text;
  endfunction

  function automatic void tag_log_start();
    for (int s = 0; s < 4; s++)
      tag_log[s].delete();
    tag_log_on = 1;
  endfunction

  // Compare the logged tag_ commands of a slice with a set, in any order
  function automatic void tag_log_expect(int s, bit [31:0] expected [$], string what);
    bit [31:0] got [$];
    bit [31:0] want [$];
    got = tag_log[s];
    want = expected;
    got.sort();
    want.sort();
    if (got != want)
      fail($sformatf("%s: slice %0d issued%s, expected%s", what, s, tag_list(tag_log[s]), tag_list(expected)));
  endfunction

  function automatic void tag_command(int s, longint edge_now);
    int tid;
    bit [30:0] line;
    bit [511:0] data;
    bit [63:0] value;
    bit [35:0] key;
    bit found;
    tid = int'(tag_tid[4*s +: 4]);
    line = tag_addr[31*s +: 31];
    data = tag_data[512*s +: 512];
    if (f_busy[s][tid])
      fail($sformatf("slice %0d issued tag id %0d while its fetch is in flight", s, tid));
    if (tag_log_on)
      tag_log[s].push_back({tag_write[s], line});
    if (tag_write[s]) begin
      writeback_count++;
      for (int t = 0; t < 16; t++)
        if (f_busy[s][t] && f_line[s][t] == line)
          fail($sformatf("slice %0d writes back line %h while fetching it (tag id %0d)", s, line, t));
      if (!fetched_edge.exists(line_key(s, line)))
        fail($sformatf("slice %0d writes back line %h that it never fetched", s, line));
      for (int slot = 0; slot < 8; slot++) begin
        key = slot_key(s, line, 3'(slot));
        value = data[64*slot +: 64];
        if (slot_history.exists(key)) begin
          found = 0;
          for (int k = slot_floor[key]; k < slot_history[key].size(); k++)
            if (slot_history[key][k] == value) begin
              slot_floor[key] = k;
              found = 1;
              break;
            end
          if (!found)
            fail($sformatf("slice %0d writeback of line %h slot %0d holds %h, not a value in request order (latest %h)",
                           s, line, slot, value, slot_history[key][slot_history[key].size() - 1]));
        end else if (value != memory_slot(s, line, 3'(slot))) begin
          fail($sformatf("slice %0d writeback of line %h changes unwritten slot %0d to %h", s, line, slot, value));
        end
      end
      tag_memory[line_key(s, line)] = data;
    end else begin
      fetch_count++;
      if (plan_on && plan_fetch_edge[s] == 0)
        plan_fetch_edge[s] = edge_now;
      if (fetches_out(s) >= 16)
        fail($sformatf("slice %0d issued a 17th fetch (line %h) with 16 in flight", s, line));
      f_busy[s][tid] = 1;
      if (fetches_out(s) > fetch_peak[s])
        fetch_peak[s] = fetches_out(s);
      f_line[s][tid] = line;
      f_data[s][tid] = tag_memory.exists(line_key(s, line)) ? tag_memory[line_key(s, line)] : '0;
      f_uerr[s][tid] = is_uerr_line(s, line);
      f_due[s][tid] = edge_now + urand(mem_delay_min, mem_delay_max);
      if (block_after_fetch)
        tag_block[s] = 1;
    end
  endfunction

  // Cipher side

  // Checked writes past their masks whose MACs have not been transferred
  function automatic int writes_in_table(int s);
    int count;
    count = 0;
    for (int id = 0; id < 64; id++)
      count += int'(rq_busy[s][id] && rq_accepted[s][id] && rq_write[s][id] && rq_mask_done[s][id]
                    && rq_mode[s][id] == MODE_CHECKED);
    return count;
  endfunction

  function automatic void mask_transfer(int s, longint edge_now);
    int id;
    int expected;
    bit [511:0] data;
    bit [511:0] want;
    bit [7:0] keyid;
    bit matched;
    id = int'(cph_mask_id[6*s +: 6]);
    data = cph_mask_data[512*s +: 512];
    if (mask_order[s].size() == 0) begin
      fail($sformatf("slice %0d sent masks for id %0d with no request waiting", s, id));
      return;
    end
    expected = mask_order[s].pop_front();
    if (id != expected) begin
      fail($sformatf("slice %0d sent masks for id %0d, expected id %0d in request order", s, id, expected));
      for (int i = 0; i < mask_order[s].size(); i++)
        if (mask_order[s][i] == id) begin
          mask_order[s].delete(i);
          mask_order[s].push_front(expected);
          break;
        end
    end
    if (!rq_accepted[s][id] || rq_mask_done[s][id]) begin
      fail($sformatf("slice %0d sent masks for id %0d that has no request", s, id));
      return;
    end
    if (cph_mask_write[s] != rq_write[s][id])
      fail($sformatf("slice %0d masks of id %0d: write %0d, expected %0d", s, id, cph_mask_write[s], rq_write[s][id]));
    if (cph_mask_abort[s] != (rq_mode[s][id] == MODE_REFUSED))
      fail($sformatf("slice %0d masks of id %0d: abort %0d, expected %0d", s, id, cph_mask_abort[s],
                     rq_mode[s][id] == MODE_REFUSED));
    if (rq_write[s][id] && rq_mode[s][id] == MODE_CHECKED && writes_in_table(s) >= 16)
      fail($sformatf("slice %0d sent masks for write %0d while 16 earlier writes wait for their MACs", s, id));
    if (rq_mode[s][id] != MODE_REFUSED) begin
      keyid = rq_keyid[s][id];
      want = block_masks(key_table[keyid], keyid, rq_addr[s][id], 2'(s), rq_unit[s][id]);
      matched = data == want;
      if (!matched && key_uncertain[keyid]) begin
        want = block_masks(key_candidate[keyid], keyid, rq_addr[s][id], 2'(s), rq_unit[s][id]);
        if (data == want) begin
          key_table[keyid] = key_candidate[keyid];
          matched = 1;
        end
      end
      if (matched)
        key_uncertain[keyid] = 0;
      if (!matched && rq_key[s][id] != key_table[keyid])
        matched = data == block_masks(rq_key[s][id], keyid, rq_addr[s][id], 2'(s), rq_unit[s][id]);
      if (!matched)
        fail($sformatf("slice %0d masks of id %0d (KeyID %h, address %h, unit %0d) differ from K*(T0 xor b): got %h",
                       s, id, keyid, rq_addr[s][id], rq_unit[s][id], data[127:0]));
    end
    if (capture_on)
      mask_capture.push_back(data);
    rq_mask_done[s][id] = 1;
    rq_mask_edge[s][id] = edge_now;
    rq_due[s][id] = edge_now + (rq_delay[s][id] >= 0 ? rq_delay[s][id]
                                                     : urand(cph_delay_min, cph_delay_max) + cph_delay_extra[s]);
    if (rq_write[s][id])
      wmac_pool[s].push_back(id);
    else
      line_pool[s].push_back(id);
  endfunction

  function automatic void remove_line(int s, int id);
    for (int i = 0; i < line_pool[s].size(); i++)
      if (line_pool[s][i] == id) begin
        line_pool[s].delete(i);
        return;
      end
  endfunction

  function automatic void remove_wmac(int s, int id);
    for (int i = 0; i < wmac_pool[s].size(); i++)
      if (wmac_pool[s][i] == id) begin
        wmac_pool[s].delete(i);
        return;
      end
  endfunction

  function automatic void line_transfer(int s, longint edge_now);
    int id;
    bit [30:0] line;
    id = int'(cph_line_id[6*s +: 6]);
    remove_line(s, id);
    rq_ret_done[s][id] = 1;
    rq_line_edge[s][id] = edge_now;
    line = tag_line(tag_base_model, rq_addr[s][id]);
    if (rq_mode[s][id] == MODE_CHECKED)
      rq_eligible[s][id] = rq_eligible[s][id] && edge_now >= rq_mask_edge[s][id] + 30 && set_lines(s, line) <= 2;
    rq_eligible[s][id] = rq_eligible[s][id] && measure_on && edge_now >= last_line_edge[s] + 2;
    last_line_edge[s] = edge_now;
  endfunction

  function automatic void wmac_transfer(int s, longint edge_now);
    int id;
    id = int'(cph_wmac_id[6*s +: 6]);
    remove_wmac(s, id);
    if (rq_mode[s][id] == MODE_CHECKED) begin
      pend_writes[s]--;
      last_wmac_edge[s] = edge_now;
    end
    rq_busy[s][id] = 0;
    rq_accepted[s][id] = 0;
    busy_count--;
  endfunction

  // Fabric

  function automatic void fab_present(int p, longint edge_now);
    bit [7:0] tag;
    int s;
    int id;
    int latency;
    tag = fab_id[8*p +: 8];
    s = int'(tag[7:6]);
    id = int'(tag[5:0]);
    if (s / 2 != p) begin
      fail($sformatf("fab_ port %0d carries a line of slice %0d", p, s));
      return;
    end
    if (!rq_busy[s][id] || !rq_accepted[s][id] || rq_write[s][id] || !rq_ret_done[s][id]) begin
      fail($sformatf("fab_ port %0d offers id %0d.%0d before its decrypted line arrived", p, s, id));
      return;
    end
    latency = int'(edge_now - rq_line_edge[s][id]);
    rq_offer_edge[s][id] = edge_now;
    if (rq_eligible[s][id] && fab_ready_low_edge[p] < rq_line_edge[s][id] - 8) begin
      rq_timed[s][id] = 1;
      lat_count++;
      if (latency > lat_max)
        lat_max = latency;
      if (latency > 6)
        fail($sformatf("direct line %0d.%0d left %0d cycles after its cph_line_ transfer", s, id, latency));
    end
  endfunction

  function automatic void fab_transfer(int p, longint edge_now);
    bit [7:0] tag;
    int s;
    int id;
    tag = fab_id[8*p +: 8];
    s = int'(tag[7:6]);
    id = int'(tag[5:0]);
    if (s / 2 != p || !rq_busy[s][id] || !rq_accepted[s][id] || rq_write[s][id] || !rq_ret_done[s][id])
      return;
    fab_count++;
    if (fab_data[512*p +: 512] != rq_data[s][id])
      fail($sformatf("fab_ line %0d.%0d data differs from its cph_line_data", s, id));
    if (fab_poison[p] != rq_poison[s][id])
      fail($sformatf("fab_ line %0d.%0d poison %0d, expected %0d (mode %0d, slot %h, KeyID %h, MAC %h, address %h)",
                     s, id, fab_poison[p], rq_poison[s][id], rq_mode[s][id], rq_slot[s][id], rq_keyid[s][id],
                     rq_mac[s][id], rq_addr[s][id]));
    if (fab_poison[p])
      poison_count++;
    if (log_on && s == log_slice)
      fab_log.push_back(edge_now);
    if (order_on)
      order_log[s].push_back(id);
    // Record the held read's own departure, not a later reuse of its id
    if (held_id == 64 * s + id && held_fill_edge != 0 && held_out_edge == 0) begin
      held_out_edge = edge_now;
      held_lines_passed = port_lines[p] - held_port_mark;
    end
    port_lines[p]++;
    rq_busy[s][id] = 0;
    rq_accepted[s][id] = 0;
    busy_count--;
  endfunction

  // Request selection

  function automatic int free_id(int s);
    int start;
    start = urand(0, 63);
    for (int k = 0; k < 64; k++)
      if (!rq_busy[s][(start + k) % 64])
        return (start + k) % 64;
    return -1;
  endfunction

  function automatic void present(int s, int id, bit write, bit [7:0] keyid, bit [30:0] addr,
                                  int delay, bit hold, bit badmac);
    rq_busy[s][id] = 1;
    rq_accepted[s][id] = 0;
    rq_write[s][id] = write;
    rq_keyid[s][id] = keyid;
    rq_addr[s][id] = addr;
    rq_delay[s][id] = delay;
    rq_hold[s][id] = hold;
    rq_badmac[s][id] = badmac;
    rq_mask_done[s][id] = 0;
    rq_ret_done[s][id] = 0;
    rq_poison[s][id] = 0;
    rq_slot[s][id] = '0;
    rq_offer_edge[s][id] = 0;
    rq_timed[s][id] = 0;
    busy_count++;
    nxt_req_valid = 1;
    nxt_req_sub = 2'(s);
    nxt_req_id = 6'(id);
    nxt_req_write = write;
    nxt_req_keyid = keyid;
    nxt_req_addr = addr;
  endfunction

  // Pick a read KeyID that passes the check most of the time
  function automatic bit [7:0] read_keyid(int s, bit [30:0] addr);
    bit [63:0] value;
    value = slot_latest(s, tag_line(tag_base_model, addr), addr[2:0]);
    if (chance(gen_plain_pct))
      return KID_PLAIN;
    if (chance(gen_badkey_pct))
      return value[63:56] == KID_A ? KID_B : KID_A;
    if (policy[value[63:56]][1:0] == 2'b11 && key_block[value[63:56]] == 0)
      return value[63:56];
    return KID_A;
  endfunction

  function automatic void generate_request();
    int s;
    int id;
    int pick;
    bit write;
    bit [7:0] keyid;
    bit [30:0] addr;
    int roll;
    if (gen_subs == 0)
      return;
    if (gen_rotate) begin
      s = gen_next_sub;
      if (!gen_subs[s])
        return;
    end else begin
      s = urand(0, 3);
      while (!gen_subs[s])
        s = (s + 1) % 4;
    end
    id = free_id(s);
    if (id < 0)
      return;
    write = chance(gen_write_pct);
    roll = urand(0, 99);
    if (roll < gen_hot_pct)
      addr = make_addr(urand(0, 1), urand(0, 1), urand(0, 7));
    else if (roll < gen_hot_pct + gen_wide_pct)
      addr = make_addr(urand(0, 23), urand(0, 15), urand(0, 7));
    else begin
      pick = urand(0, gen_warm_lines - 1);
      addr = make_addr(0, SET_WARM + pick, urand(0, 7));
    end
    if (write) begin
      pick = urand(0, 9);
      keyid = pick < 4 ? KID_A : (pick < 7 ? KID_B : (pick < 9 ? KID_ZERO : KID_PLAIN));
    end else begin
      keyid = read_keyid(s, addr);
    end
    if (chance(gen_refuse_pct)) begin
      if (chance(50))
        keyid = KID_BAD;
      else
        addr = region_addr(urand(0, 15), urand(0, 7));
    end
    if (key_block[keyid] != 0)
      return;
    present(s, id, write, keyid, addr, -1, 1'b0, chance(gen_badmac_pct));
    if (gen_rotate)
      for (int k = 1; k <= 4; k++)
        if (gen_subs[(gen_next_sub + k) % 4]) begin
          gen_next_sub = (gen_next_sub + k) % 4;
          break;
        end
  endfunction

  function automatic void choose_request(longint edge_now);
    dreq_t d;
    int id;
    nxt_req_valid = 0;
    if (dir_queue.size() > 0) begin
      d = dir_queue[0];
      if (edge_now + 1 < last_dir_edge + d.gap || key_block[d.keyid] != 0)
        return;
      id = d.id >= 0 ? d.id : free_id(int'(d.sub));
      if (id < 0 || rq_busy[int'(d.sub)][id])
        return;
      void'(dir_queue.pop_front());
      dir_last_sub = int'(d.sub);
      dir_last_id = id;
      present(int'(d.sub), id, d.write, d.keyid, d.addr, d.delay, d.hold, d.badmac);
    end else if (gen_on && chance(p_req)) begin
      generate_request();
    end
  endfunction

  // Output rules during core reset

  // The top's port registers are reset by the third edge with rst_n low and the slices by the sixth
  function automatic void check_quiet();
    bit [6:0] active;
    longint low_edge;
    low_edge = cyc + 1 - rst_assert_edge;
    active = '0;
    if (walk_pending || low_edge > 3)
      active |= {req_ready, 5'b0, fab_valid != 0};
    if (walk_pending)
      active |= {1'b0, tag_valid != 0, 1'b0, cph_mask_valid != 0, 3'b0};
    else if (low_edge > 6)
      active |= {1'b0, tag_valid != 0, rd_ready != 0, cph_mask_valid != 0, cph_line_ready != 0,
                 cph_wmac_ready != 0, 1'b0};
    if (active != 0 && !walk_pending) begin
      quiet_active |= active;
      quiet_last = int'(low_edge);
    end
    if (active != 0 && walk_pending)
      quiet_walk_active |= active;
  endfunction

  function automatic void report_quiet();
    if (quiet_active != 0)
      fail($sformatf("outputs active at edge %0d with rst_n low (req_ready, tag_valid, rd_ready, mask_valid, line_ready, wmac_ready, fab_valid: %b)",
                     quiet_last, quiet_active));
    if (quiet_walk_active != 0)
      fail($sformatf("outputs active during the walk (req_ready, tag_valid, rd_ready, mask_valid, line_ready, wmac_ready, fab_valid: %b)",
                     quiet_walk_active));
    quiet_active = 0;
    quiet_walk_active = 0;
  endfunction

  function automatic void quiet_inputs();
    nxt_req_valid = 0;
    nxt_tag_ready = '0;
    nxt_rd_valid = '0;
    nxt_cph_mask_ready = '0;
    nxt_cph_line_valid = '0;
    nxt_cph_wmac_valid = '0;
    nxt_fab_ready = '0;
  endfunction

  // Output stability

  function automatic void check_held_outputs();
    for (int p = 0; p < 2; p++) begin
      if (fab_pending[p] && (!fab_valid[p] || fab_id[8*p +: 8] != fab_held_id[p]
          || fab_poison[p] != fab_held_poison[p] || fab_data[512*p +: 512] != fab_held_data[p]))
        fail($sformatf("fab_ port %0d changed its line before the transfer", p));
    end
    for (int s = 0; s < 4; s++) begin
      if (tag_pending[s] && (!tag_valid[s] || {tag_write[s], tag_tid[4*s +: 4], tag_addr[31*s +: 31]} != tag_held_cmd[s]
          || (tag_write[s] && tag_data[512*s +: 512] != tag_held_data[s])))
        fail($sformatf("tag_ channel %0d changed its command before the transfer", s));
      if (mask_pending[s] && (!cph_mask_valid[s]
          || {cph_mask_write[s], cph_mask_abort[s], cph_mask_id[6*s +: 6]} != mask_held_cmd[s]
          || cph_mask_data[512*s +: 512] != mask_held_data[s]))
        fail($sformatf("cph_mask_ channel %0d changed its masks before the transfer", s));
    end
  endfunction

  function automatic void record_held_outputs();
    for (int p = 0; p < 2; p++) begin
      fab_pending[p] = fab_valid[p] && !fab_ready[p];
      fab_held_id[p] = fab_id[8*p +: 8];
      fab_held_poison[p] = fab_poison[p];
      fab_held_data[p] = fab_data[512*p +: 512];
    end
    for (int s = 0; s < 4; s++) begin
      tag_pending[s] = tag_valid[s] && !tag_ready[s];
      tag_held_cmd[s] = {tag_write[s], tag_tid[4*s +: 4], tag_addr[31*s +: 31]};
      tag_held_data[s] = tag_data[512*s +: 512];
      mask_pending[s] = cph_mask_valid[s] && !cph_mask_ready[s];
      mask_held_cmd[s] = {cph_mask_write[s], cph_mask_abort[s], cph_mask_id[6*s +: 6]};
      mask_held_data[s] = cph_mask_data[512*s +: 512];
    end
  endfunction

  // Next inputs of the links

  // Hold a planned tag line until its edge, so that it transfers then or, with rd_ready low, later
  function automatic bit fill_due(int s, int t, longint edge_now);
    bit [32:0] key;
    key = line_key(s, f_line[s][t]);
    return !fill_plan.exists(key) || plan_zero + fill_plan[key] <= edge_now + 1;
  endfunction

  function automatic void choose_links(longint edge_now);
    int candidates [$];
    int pick;
    int id;
    for (int s = 0; s < 4; s++) begin
      // Memory side
      nxt_tag_ready[s] = !tag_block[s] && chance(p_tag_ready);
      if (rd_valid[s] && !rd_ready[s]) begin
        nxt_rd_valid[s] = 1;
      end else begin
        nxt_rd_valid[s] = 0;
        candidates.delete();
        for (int t = 0; t < 16; t++)
          if (f_busy[s][t] && f_due[s][t] <= edge_now && !(rd_valid[s] && rd_tid[4*s +: 4] == 4'(t))
              && fill_due(s, t, edge_now))
            candidates.push_back(t);
        if (!mem_hold[s] && candidates.size() > 0 && chance(p_rd_valid)) begin
          pick = candidates[urand(0, candidates.size() - 1)];
          nxt_rd_valid[s] = 1;
          nxt_rd_tid[4*s +: 4] = 4'(pick);
          nxt_rd_uerr[s] = f_uerr[s][pick];
          nxt_rd_data[512*s +: 512] = f_data[s][pick];
        end
      end

      // Cipher side
      nxt_cph_mask_ready[s] = chance(p_mask_ready);
      if (cph_line_valid[s] && !cph_line_ready[s]) begin
        nxt_cph_line_valid[s] = 1;
      end else begin
        nxt_cph_line_valid[s] = 0;
        candidates.delete();
        for (int i = 0; i < line_pool[s].size(); i++) begin
          id = line_pool[s][i];
          if (rq_due[s][id] <= edge_now && !rq_hold[s][id] && !(cph_line_valid[s] && cph_line_id[6*s +: 6] == 6'(id)))
            candidates.push_back(id);
        end
        if (!cph_hold[s] && candidates.size() > 0 && chance(p_line_valid)) begin
          id = candidates[urand(0, candidates.size() - 1)];
          nxt_cph_line_valid[s] = 1;
          nxt_cph_line_id[6*s +: 6] = 6'(id);
          nxt_cph_line_mac[56*s +: 56] = rq_mac[s][id];
          nxt_cph_line_data[512*s +: 512] = rq_data[s][id];
        end
      end
      if (cph_wmac_valid[s] && !cph_wmac_ready[s]) begin
        nxt_cph_wmac_valid[s] = 1;
      end else begin
        nxt_cph_wmac_valid[s] = 0;
        candidates.delete();
        for (int i = 0; i < wmac_pool[s].size(); i++) begin
          id = wmac_pool[s][i];
          if (rq_due[s][id] <= edge_now && !rq_hold[s][id] && !(cph_wmac_valid[s] && cph_wmac_id[6*s +: 6] == 6'(id)))
            candidates.push_back(id);
        end
        if (!cph_hold[s] && candidates.size() > 0 && chance(p_wmac_valid)) begin
          id = candidates[urand(0, candidates.size() - 1)];
          nxt_cph_wmac_valid[s] = 1;
          nxt_cph_wmac_id[6*s +: 6] = 6'(id);
          nxt_cph_wmac_mac[56*s +: 56] = rq_mac[s][id];
        end
      end
    end
    for (int p = 0; p < 2; p++)
      nxt_fab_ready[p] = !fab_hold[p] && chance(p_fab_ready);
  endfunction

  // One clk cycle of the environment, sampled at the falling edge

  function automatic void dump_busy();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 64; i++)
        if (rq_busy[s][i])
          $display("  id %0d.%0d write %0d accepted %0d masks %0d returned %0d mode %0d address %h",
                   s, i, rq_write[s][i], rq_accepted[s][i], rq_mask_done[s][i], rq_ret_done[s][i],
                   rq_mode[s][i], rq_addr[s][i]);
  endfunction

  function automatic void engine_step();
    longint edge_now;
    edge_now = cyc + 1;

    // Print the ids still in use after a timeout
    if (dump_request) begin
      dump_request = 0;
      if (errors < 60)
        dump_busy();
    end

    // Start a requested core reset
    if (rst_request && !rst_active) begin
      rst_request = 0;
      rst_active = 1;
      rst_assert_edge = edge_now;
      rst_assert_hcyc = hcyc;
      walk_pending = 0;
      quiet_active = 0;
      quiet_walk_active = 0;
      nxt_rst_n = 0;
      model_core_reset();
      quiet_inputs();
      return;
    end

    // Hold rst_n low for its length
    if (rst_active) begin
      if (!power_on)
        check_quiet();
      if (!rst_n && cyc - rst_assert_edge >= rst_length - 1) begin
        nxt_rst_n = 1;
        rst_active = 0;
        walk_pending = 1;
        power_on = 0;
        walk_first_edge = cyc + 2;
      end
      quiet_inputs();
      return;
    end

    // Wait for the policy walk
    if (walk_pending) begin
      if (req_ready) begin
        walk_pending = 0;
        walk_cycles_last = int'(cyc - walk_first_edge);
        report_quiet();
        if (walk_cycles_last < 256)
          fail($sformatf("req_ready rose %0d cycles after rst_n, before the 256-cycle walk", walk_cycles_last));
      end else begin
        check_quiet();
        if (cyc - walk_first_edge > 600) begin
          fail("req_ready did not rise after the core reset");
          walk_pending = 0;
          end
      end
    end

    // Transfers on the coming edge
    check_held_outputs();
    for (int p = 0; p < 2; p++) begin
      if (fab_valid[p] && !fab_seen[p])
        fab_present(p, cyc);
      if (!fab_ready[p])
        fab_ready_low_edge[p] = edge_now;
    end
    for (int s = 0; s < 4; s++)
      if (cph_mask_valid[s] && mask_order[s].size() == 0 && !walk_pending)
        fail($sformatf("cph_mask_valid[%0d] high with no request waiting", s));
    if (req_valid && req_ready)
      accept_request(edge_now);
    for (int s = 0; s < 4; s++) begin
      if (tag_valid[s] && tag_ready[s])
        tag_command(s, edge_now);
      if (rd_valid[s] && rd_ready[s]) begin
        if (held_id >= 0 && held_id / 64 == s && held_fill_edge == 0
            && f_line[s][int'(rd_tid[4*s +: 4])] == tag_line(tag_base_model, rq_addr[s][held_id % 64])) begin
          held_fill_edge = edge_now;
          held_port_mark = port_lines[s / 2];
        end
        if (plan_on && plan_fill_edge[s] == 0)
          plan_fill_edge[s] = edge_now;
        if (fill_plan.exists(line_key(s, f_line[s][int'(rd_tid[4*s +: 4])])))
          fill_edge[line_key(s, f_line[s][int'(rd_tid[4*s +: 4])])] = edge_now;
        f_busy[s][int'(rd_tid[4*s +: 4])] = 0;
        fetched_edge[line_key(s, f_line[s][int'(rd_tid[4*s +: 4])])] = edge_now;
        tag_block[s] = 0;
      end
      if (cph_mask_valid[s] && cph_mask_ready[s])
        mask_transfer(s, edge_now);
      if (cph_line_valid[s] && cph_line_ready[s])
        line_transfer(s, edge_now);
      if (cph_wmac_valid[s] && cph_wmac_ready[s])
        wmac_transfer(s, edge_now);
    end
    for (int p = 0; p < 2; p++) begin
      if (fab_valid[p] && fab_ready[p])
        fab_transfer(p, edge_now);
      fab_seen[p] = fab_valid[p] && !fab_ready[p];
    end
    record_held_outputs();

    // Release the scripted lines and fills that transfer on the edge after next
    if (plan_on && plan_zero != 0)
      foreach (plan_events[i])
        if (plan_zero + plan_events[i].at == edge_now + 1) begin
          if (plan_events[i].id < 0)
            mem_hold[plan_events[i].slice] = 0;
          else
            rq_hold[plan_events[i].slice][plan_events[i].id] = 0;
        end

    // Release each scripted stream in order, a line only once the one before it has transferred
    if (plan_on && plan_zero != 0)
      for (int s = 0; s < 4; s++)
        if (plan_streams[s].size() != 0 && plan_zero + plan_streams[s][0].at <= edge_now + 1
            && (stream_last[s] < 0 || rq_ret_done[s][stream_last[s]])) begin
          stream_last[s] = plan_streams[s][0].id;
          rq_hold[s][stream_last[s]] = 0;
          void'(plan_streams[s].pop_front());
        end

    // Next inputs
    if (req_valid && !req_ready)
      nxt_req_valid = 1;
    else
      choose_request(edge_now);
    choose_links(edge_now);
  endfunction

  always @(negedge clk)
    if (engine_on)
      engine_step();

  always @(posedge clk) begin
    if (engine_on) begin
      cyc <= cyc + 1;
      rst_n <= nxt_rst_n;
      req_valid <= nxt_req_valid;
      req_sub <= nxt_req_sub;
      req_id <= nxt_req_id;
      req_write <= nxt_req_write;
      req_keyid <= nxt_req_keyid;
      req_addr <= nxt_req_addr;
      tag_ready <= nxt_tag_ready;
      rd_valid <= nxt_rd_valid;
      rd_tid <= nxt_rd_tid;
      rd_uerr <= nxt_rd_uerr;
      rd_data <= nxt_rd_data;
      cph_mask_ready <= nxt_cph_mask_ready;
      cph_line_valid <= nxt_cph_line_valid;
      cph_line_id <= nxt_cph_line_id;
      cph_line_mac <= nxt_cph_line_mac;
      cph_line_data <= nxt_cph_line_data;
      cph_wmac_valid <= nxt_cph_wmac_valid;
      cph_wmac_id <= nxt_cph_wmac_id;
      cph_wmac_mac <= nxt_cph_wmac_mac;
      fab_ready <= nxt_fab_ready;
    end
  end

  always @(posedge hclk) begin
    if (engine_on) begin
      hcyc <= hcyc + 1;
      if (!hresetn_between_edges)
        hresetn <= nxt_hresetn;
      ahb_hsel <= nxt_hsel;
      ahb_haddr <= nxt_haddr;
      ahb_htrans <= nxt_htrans;
      ahb_hwrite <= nxt_hwrite;
      ahb_hsize <= nxt_hsize;
      ahb_hwdata <= nxt_hwdata;
      hready_low <= !nxt_hready;
    end
  end

  // AHB-Lite master

  // Run every access in one process, because Verilator copies a task body into each call site
  task automatic ahb_serve();
    bit [31:0] rdata;
    int resp;
    int waits;
    forever begin
      while (!ahb_request)
        @(ahb_request);
      ahb_bus_cycle(ahb_request_write, ahb_request_addr, ahb_request_wdata, ahb_request_size,
                    ahb_request_immediate, rdata, resp, waits);
      ahb_reply_data = rdata;
      ahb_reply_resp = resp;
      ahb_reply_waits = waits;
      ahb_judge();
      ahb_request = 0;
    end
  endtask

  function automatic bit hclk_register(bit [11:0] addr);
    return addr == REG_ID || addr == REG_STATUS || addr == REG_HOLD || addr == REG_POLICY_INDEX
           || (addr >= REG_KEY_DATA0 && addr <= REG_KEY_DATA0 + 12'hC);
  endfunction

  // Check the response of a register access against its kind
  function automatic void ahb_judge();
    bit [11:0] addr;
    bit [31:0] data;
    addr = ahb_request_addr;
    data = ahb_reply_data;
    if (ahb_request_kind == AHB_KIND_ERROR) begin
      if (ahb_reply_resp != AHB_ERROR)
        fail($sformatf("%s (address %h, size %0d, write %0d) ended with response %0d, not ERROR",
                       ahb_request_what, addr, ahb_request_size, ahb_request_write, ahb_reply_resp));
      else if (ahb_request_decode && ahb_reply_waits != 1)
        fail($sformatf("%s: ERROR took %0d cycles before its last cycle", ahb_request_what, ahb_reply_waits));
    end else if (ahb_request_kind != AHB_KIND_RAW) begin
      if (ahb_reply_resp != AHB_OKAY)
        fail($sformatf("%s of register %h (data %h) ended with response %0d",
                       ahb_request_write ? "write" : "read", addr, ahb_request_wdata, ahb_reply_resp));
      if (hclk_register(addr) && ahb_reply_waits != 0)
        fail($sformatf("access to hclk register %h took %0d wait states", addr, ahb_reply_waits));
      if (!ahb_request_write && addr == REG_STATUS && data[31:5] != 0)
        fail($sformatf("STATUS reserved bits read %h", data));
      if (ahb_request_kind == AHB_KIND_EXPECT && (data & ahb_request_mask) != (ahb_request_expected & ahb_request_mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, ahb_request_expected,
                       ahb_request_mask));
    end
  endfunction

  task automatic ahb_post(int kind, bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, bit immediate);
    ahb_request_kind = kind;
    ahb_request_write = write;
    ahb_request_addr = addr;
    ahb_request_wdata = wdata;
    ahb_request_size = size;
    ahb_request_immediate = immediate;
    ahb_request = 1;
    while (ahb_request)
      @(ahb_request);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            input bit [2:0] size, input bit immediate,
                            output bit [31:0] rdata, output int resp, output int waits);
    ahb_post(AHB_KIND_RAW, write, addr, wdata, size, immediate);
    rdata = ahb_reply_data;
    resp = ahb_reply_resp;
    waits = ahb_reply_waits;
  endtask

  task automatic ahb_bus_cycle(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                               input bit [2:0] size, input bit immediate,
                               output bit [31:0] rdata, output int resp, output int waits);
    if (!immediate) begin
      @(negedge hclk);
      while (!hresetn || !nxt_hresetn)
        @(negedge hclk);
    end

    // Address phase, held while HREADY is low
    nxt_hsel = 1;
    nxt_htrans = 2'b10;
    nxt_haddr = addr;
    nxt_hwrite = write;
    nxt_hsize = size;
    nxt_hready = 1;
    waits = 0;
    @(negedge hclk);
    while (!ahb_hready) begin
      @(negedge hclk);
      waits++;
      if (waits > 400) begin
        fail($sformatf("HREADY stayed low before the access to %h", addr));
        break;
      end
    end
    address_hold_cycles = waits;
    nxt_hsel = 0;
    nxt_htrans = 2'b00;
    ahb_data_phase(addr, wdata, rdata, resp, waits);
  endtask

  // Finish an access whose address phase is taken on the coming edge
  task automatic ahb_data_phase(input bit [11:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output int resp, output int waits);
    bit error_first;
    nxt_hwdata = wdata;
    rdata = '0;
    resp = AHB_OKAY;
    waits = 0;
    error_first = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        resp = AHB_ABORT;
        break;
      end
      if (ahb_hreadyout) begin
        ahb_done_hcyc = hcyc;
        rdata = ahb_hrdata;
        if (ahb_hresp) begin
          resp = AHB_ERROR;
          if (!error_first)
            fail($sformatf("AHB access to %h ended with a one-cycle ERROR", addr));
        end else if (error_first) begin
          fail($sformatf("AHB access to %h dropped hresp before the end of the ERROR", addr));
        end
        break;
      end
      if (error_first)
        fail($sformatf("AHB ERROR to %h is longer than two cycles", addr));
      error_first = ahb_hresp;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %h never completed", addr));
        resp = AHB_ABORT;
        break;
      end
    end
  endtask

  // Run two word accesses back to back. The second address phase is driven
  // through the first data phase, so that the edge ending the first takes it.
  task automatic ahb_pair(input bit write_first, input bit [11:0] addr_first, input bit [31:0] wdata_first,
                          input bit write_second, input bit [11:0] addr_second, input bit [31:0] wdata_second,
                          output bit [31:0] rdata, output int resp_first, output int resp_second,
                          output int waits_second);
    bit [31:0] rdata_first;
    int waits_first;
    @(negedge hclk);
    while (!hresetn || !nxt_hresetn)
      @(negedge hclk);

    // Present the first address phase
    nxt_hsel = 1;
    nxt_htrans = 2'b10;
    nxt_haddr = addr_first;
    nxt_hwrite = write_first;
    nxt_hsize = 3'd2;
    nxt_hready = 1;
    waits_first = 0;
    @(negedge hclk);
    while (!ahb_hready) begin
      @(negedge hclk);
      waits_first++;
      if (waits_first > 400) begin
        fail($sformatf("HREADY stayed low before the access to %h", addr_first));
        break;
      end
    end

    // Hold the second address through the first data phase
    nxt_haddr = addr_second;
    nxt_hwrite = write_second;
    ahb_data_phase(addr_first, wdata_first, rdata_first, resp_first, waits_first);
    nxt_hsel = 0;
    nxt_htrans = 2'b00;
    ahb_data_phase(addr_second, wdata_second, rdata, resp_second, waits_second);
  endtask

  // Run a back-to-back pair and check both responses and the second read's data
  task automatic pair_expect(bit write_first, bit [11:0] addr_first, bit [31:0] wdata_first,
                             bit write_second, bit [11:0] addr_second, bit [31:0] value, bit [31:0] mask,
                             int resp_first_expected, int resp_second_expected, output int waits);
    bit [31:0] data;
    int resp_first;
    int resp_second;
    ahb_pair(write_first, addr_first, wdata_first, write_second, addr_second, value, data, resp_first,
             resp_second, waits);
    if (resp_first != resp_first_expected || resp_second != resp_second_expected)
      fail($sformatf("accesses to %h and %h back to back ended with responses %0d and %0d, expected %0d and %0d",
                     addr_first, addr_second, resp_first, resp_second, resp_first_expected, resp_second_expected));
    else if (!write_second && resp_second == AHB_OKAY && (data & mask) != (value & mask))
      fail($sformatf("register %h read right after an access to %h returns %h, expected %h under mask %h",
                     addr_second, addr_first, data, value, mask));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    ahb_post(AHB_KIND_CHECK, 1'b1, addr, data, 3'd2, 1'b0);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    ahb_post(AHB_KIND_CHECK, 1'b0, addr, 32'h0, 3'd2, 1'b0);
    data = ahb_reply_data;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask);
    ahb_request_expected = expected;
    ahb_request_mask = mask;
    ahb_post(AHB_KIND_EXPECT, 1'b0, addr, 32'h0, 3'd2, 1'b0);
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what, bit decode = 1);
    ahb_request_what = what;
    ahb_request_decode = decode;
    ahb_post(AHB_KIND_ERROR, write, addr, 32'hFFFF_FFFF, size, 1'b0);
  endtask

  // Clock-domain waits

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cyc;
    while (busy_count != 0 || dir_queue.size() != 0 || req_valid || walk_pending || rst_active) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("traffic not done after %0d cycles: %0d ids in use, %0d directed requests waiting",
                       limit, busy_count, dir_queue.size()));
        dump_request = 1;
        break;
      end
    end
  endtask

  task automatic stop_traffic(int limit);
    gen_on = 0;
    wait_idle(limit);
  endtask

  // Register sequences

  task automatic wait_status(int bit_index, bit value, int limit_hclk, string what);
    bit [31:0] data;
    longint start;
    start = hcyc;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value)
        break;
      if (hcyc - start > limit_hclk) begin
        fail($sformatf("STATUS bit %0d did not become %0d (%s)", bit_index, value, what));
        break;
      end
    end
  endtask

  task automatic wait_core_ready();
    wait_status(CORE_READY, 1'b1, 2000, "core ready");
  endtask

  task automatic set_policy(bit [7:0] keyid, bit [31:0] word);
    key_block[keyid]++;
    clk_cycles(8);
    reg_write(REG_POLICY_INDEX, {24'h0, keyid});
    reg_write(REG_POLICY_DATA, word);
    policy[keyid] = word;
    clk_cycles(2);
    key_block[keyid]--;
  endtask

  task automatic load_key(bit [7:0] keyid, bit [127:0] key);
    key_block[keyid]++;
    clk_cycles(8);
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_KEY_DATA0 + 12'(4 * n), key[32*n +: 32]);
    end
    reg_write(REG_KEY_LOAD, {24'h0, keyid});
    key_table[keyid] = key;
    key_uncertain[keyid] = 0;
    clk_cycles(2);
    key_block[keyid]--;
  endtask

  task automatic set_unit(bit [2:0] unit);
    reg_write(REG_UNIT, {29'h0, unit});
    unit_model = unit;
  endtask

  task automatic set_tag_base(bit [2:0] base);
    reg_write(REG_TAG_BASE, {29'h0, base});
    tag_base_model = base;
  endtask

  task automatic bring_up();
    wait_core_ready();
    for (int k = 0; k < 5; k++)
      if (!key_loaded[TRAFFIC_KEYS[k]]) begin
        load_key(TRAFFIC_KEYS[k], rand128());
        key_loaded[TRAFFIC_KEYS[k]] = 1;
      end
    set_policy(KID_ZERO, 32'h0000_0003);
    set_policy(KID_A, {30'($urandom), 2'b11});
    set_policy(KID_B, 32'h0000_0003);
    set_policy(KID_PLAIN, 32'hA5A5_0001);
    set_policy(KID_BAD, 32'h0000_0002);
  endtask

  // Core and fabric resets

  task automatic core_reset(int length);
    rst_length = length;
    rst_request = 1;
    while (!rst_active) @(negedge clk);
    while (rst_active) @(negedge clk);
  endtask

  // Check the slave outputs after an hclk edge with hresetn low
  function automatic void check_reset_outputs();
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("ahb_hreadyout %0d and ahb_hresp %0d during hresetn, expected 1 and 0",
                     ahb_hreadyout, ahb_hresp));
  endfunction

  // Leave the caller at the falling edge before the first hclk edge with hresetn high
  task automatic fabric_reset_edges(int length);
    @(negedge hclk);
    nxt_hresetn = 0;
    nxt_hsel = 0;
    nxt_htrans = 2'b00;
    for (int k = 0; k < length; k++) begin
      @(negedge hclk);

      // Skip the edge that loads hresetn low, as it still samples it high
      if (k > 0)
        check_reset_outputs();
    end
    nxt_hresetn = 1;
  endtask

  task automatic fabric_reset(int length);
    fabric_reset_edges(length);
    @(negedge hclk);
  endtask

  function automatic void present_index_write();
    nxt_hsel = 1;
    nxt_htrans = 2'b10;
    nxt_haddr = REG_POLICY_INDEX;
    nxt_hwrite = 1;
    nxt_hsize = 3'd2;
  endfunction

  // Write POLICY_INDEX in the first cycles after hresetn, behind an interconnect. hresetn is
  // released between two hclk edges, so edge 1 is the first one with it high. A master held in
  // the same reset drives its NONSEQ after edge 1 and edge 2 takes the address phase. A master
  // outside the reset has it on the bus already and edge 1 takes it.
  task automatic bus_reset_write(bit master_outside, string what);
    bit [31:0] data;
    int resp;
    int waits;
    interconnect_on = 1;

    // Assert hresetn for eight cycles
    @(negedge hclk);
    hresetn_between_edges = 1;
    hresetn = 0;
    nxt_hresetn = 0;
    nxt_hsel = 0;
    nxt_htrans = 2'b00;
    for (int k = 0; k < 8; k++) begin
      @(negedge hclk);
      check_reset_outputs();

      // Present the address phase in the last reset cycle
      if (master_outside && k == 6)
        present_index_write();
    end

    // Release hresetn half a cycle before edge 1
    hresetn = 1;
    nxt_hresetn = 1;
    if (!master_outside) begin
      present_index_write();
      @(negedge hclk);
    end
    hresetn_between_edges = 0;

    // Finish the write, wait states allowed
    if (!ahb_hready)
      fail($sformatf("%s: HREADY low with no data phase in progress", what));
    nxt_hsel = 0;
    nxt_htrans = 2'b00;
    ahb_data_phase(REG_POLICY_INDEX, 32'h33, data, resp, waits);
    note($sformatf("%s: POLICY_INDEX write ended with response %0d after %0d wait states", what, resp, waits));
    if (resp != AHB_OKAY)
      fail($sformatf("%s: POLICY_INDEX write ended with response %0d, expected OKAY", what, resp));

    // Read the index back
    reg_read(REG_POLICY_INDEX, data);
    note($sformatf("%s: POLICY_INDEX reads %h", what, data));
    if (data != 32'h33)
      fail($sformatf("%s: POLICY_INDEX reads %h after a write of 33 that ended with response %0d",
                     what, data, resp));
    interconnect_on = 0;
  endtask

  // Directed request helpers

  function automatic void push_request(int s, bit write, bit [7:0] keyid, bit [30:0] addr,
                                       int gap = 0, int delay = -1, bit hold = 0, bit badmac = 0,
                                       int id = -1);
    dreq_t d;
    d.sub = 2'(s);
    d.write = write;
    d.keyid = keyid;
    d.addr = addr;
    d.gap = gap;
    d.delay = delay;
    d.hold = hold;
    d.badmac = badmac;
    d.id = id;
    dir_queue.push_back(d);
  endfunction

  function automatic bit [7:0] good_keyid(int s, bit [30:0] addr);
    bit [63:0] value;
    value = slot_latest(s, tag_line(tag_base_model, addr), addr[2:0]);
    return value[63:56];
  endfunction

  function automatic void release_holds(int s);
    for (int i = 0; i < 64; i++)
      rq_hold[s][i] = 0;
  endfunction

  // Present one read and return its id
  task automatic present_read(int s, bit [7:0] keyid, bit [30:0] addr, int delay, output int id);
    push_request(s, 1'b0, keyid, addr, 0, delay);
    while (dir_queue.size() != 0) @(negedge clk);
    id = dir_last_id;
  endtask

  // Wait for the cph_line_ transfer of one read
  task automatic wait_line_in(int s, int id, string what);
    longint start;
    start = cyc;
    while (!rq_ret_done[s][id] && cyc - start <= 2000)
      @(negedge clk);
    if (!rq_ret_done[s][id])
      fail($sformatf("%s: line %0d.%0d not transferred after 2000 cycles", what, s, id));
  endtask

  // Fast environment with every ready high
  task automatic knobs_fast(int cph_delay);
    p_req = 100;
    p_tag_ready = 100;
    p_rd_valid = 100;
    p_mask_ready = 100;
    p_line_valid = 100;
    p_wmac_valid = 100;
    p_fab_ready = 100;
    mem_delay_min = 4;
    mem_delay_max = 8;
    cph_delay_min = cph_delay;
    cph_delay_max = cph_delay;
  endtask

  task automatic knobs_random();
    p_req = urand(30, 100);
    p_tag_ready = urand(40, 100);
    p_rd_valid = urand(40, 100);
    p_mask_ready = urand(40, 100);
    p_line_valid = urand(40, 100);
    p_wmac_valid = urand(40, 100);
    p_fab_ready = urand(40, 100);
    mem_delay_min = urand(0, 10);
    mem_delay_max = mem_delay_min + urand(0, 120);
    cph_delay_min = urand(0, 10);
    cph_delay_max = cph_delay_min + urand(0, 80);
  endtask

  // Return latency of direct lines

  task automatic latency_probe();
    bit [30:0] addr;
    note("latency probe");
    stop_traffic(20000);
    knobs_fast(40);
    for (int s = 0; s < 4; s++)
      push_request(s, 1'b0, good_keyid(s, make_addr(0, SET_PROBE + s, 0)), make_addr(0, SET_PROBE + s, 0));
    wait_idle(4000);
    clk_cycles(40);
    measure_on = 1;
    for (int round = 0; round < 4; round++)
      for (int slot = 0; slot < 8; slot++)
        for (int s = 0; s < 4; s++) begin
          addr = make_addr(0, SET_PROBE + s, slot);
          if (slot == 6)
            push_request(s, 1'b0, KID_PLAIN, addr);
          else if (slot == 7)
            push_request(s, 1'b0, KID_BAD, addr);
          else
            push_request(s, 1'b0, good_keyid(s, addr), addr);
        end
    wait_idle(8000);
    measure_on = 0;
  endtask

  // Status bits

  task automatic check_sticky(bit check_fail, bit refused, string what);
    bit [31:0] data;
    clk_cycles(600);
    reg_read(REG_STATUS, data);
    if (data[CHECK_FAIL] != check_fail || data[REFUSED] != refused)
      fail($sformatf("%s: STATUS %h, expected CHECK_FAIL %0d and REFUSED %0d", what, data, check_fail, refused));
  endtask

  task automatic clear_sticky();
    reg_write(REG_STATUS, 32'h0000_001C);
  endtask

  // Victim choice

  // Run one request alone and compare its tag_ commands with up to two expected ones
  task automatic victim_step(int s, bit write, bit [30:0] addr, int count, bit [31:0] first, bit [31:0] second,
                             string what);
    bit [31:0] expected [$];
    int busy_before;
    longint start;
    if (count > 0)
      expected.push_back(first);
    if (count > 1)
      expected.push_back(second);
    busy_before = busy_count;
    tag_log_start();
    if (write)
      push_request(s, 1'b1, KID_A, addr);
    else
      push_request(s, 1'b0, good_keyid(s, addr), addr);

    // Wait for this request only, because a held write may stay in flight
    start = cyc;
    while (dir_queue.size() != 0 || req_valid || busy_count > busy_before) begin
      @(negedge clk);
      if (cyc - start > 4000) begin
        fail($sformatf("%s: request in slice %0d not done after 4000 cycles", what, s));
        break;
      end
    end
    clk_cycles(60);
    tag_log_on = 0;
    tag_log_expect(s, expected, what);
  endtask

  // Lines A to D share one set that starts with both ways invalid
  task automatic victim_sequence(int s, int set);
    bit [30:0] addr [6];
    bit [31:0] fetch [6];
    bit [31:0] writeback [6];
    bit [31:0] expected [$];
    for (int k = 0; k < 6; k++) begin
      addr[k] = make_addr(24 + k, set, k);
      fetch[k] = {1'b0, tag_line(tag_base_model, addr[k])};
      writeback[k] = {1'b1, tag_line(tag_base_model, addr[k])};
    end
    victim_step(s, 1'b0, addr[0], 1, fetch[0], 0, "read A into an empty set");
    victim_step(s, 1'b1, addr[1], 1, fetch[1], 0, "write B into the invalid way");
    victim_step(s, 1'b0, addr[0], 0, 0, 0, "read hit on A");
    victim_step(s, 1'b0, addr[2], 2, writeback[1], fetch[2], "read C evicts dirty B, the LRU way");
    victim_step(s, 1'b0, addr[0], 0, 0, 0, "read hit on A after the fill of C");
    victim_step(s, 1'b0, addr[1], 1, fetch[1], 0, "read B evicts clean C, the LRU way");
    victim_step(s, 1'b0, addr[2], 1, fetch[2], 0, "read C evicts A, older than the fill of B");
    victim_step(s, 1'b1, addr[1], 0, 0, 0, "write hit on B");
    victim_step(s, 1'b0, addr[0], 1, fetch[0], 0, "read A evicts C, older than the hit on B");
    victim_step(s, 1'b0, addr[3], 2, writeback[1], fetch[3], "read D evicts dirty B");

    // Pass over a way reserved by a write whose MAC is held, with eleven
    // other held writes ahead of it in the pending-write table
    for (int k = 0; k < 11; k++)
      push_request(s, 1'b1, KID_B, make_addr(60, k, k % 8), 0, -1, 1'b1);
    while (dir_queue.size() != 0 || req_valid) @(negedge clk);
    clk_cycles(200);
    tag_log_start();
    push_request(s, 1'b1, KID_A, {addr[0][30:3], 3'd5}, 0, -1, 1'b1);
    clk_cycles(100);
    tag_log_on = 0;
    tag_log_expect(s, expected, "write hit on A with its MAC held");
    victim_step(s, 1'b0, addr[3], 0, 0, 0, "read hit on D");
    victim_step(s, 1'b0, addr[2], 1, fetch[2], 0, "read C passes over A, reserved by a pending write");
    victim_step(s, 1'b0, addr[3], 1, fetch[3], 0, "read D evicts C while A stays reserved");
    release_holds(s);
    wait_idle(4000);
    clk_cycles(60);
    victim_step(s, 1'b0, addr[2], 2, writeback[0], fetch[2], "read C evicts A, dirty after its merge");

    // Pass over a way whose fetch is in flight, behind five other held fetches
    mem_hold[s] = 1;
    for (int k = 0; k < 5; k++) begin
      bit [30:0] other;
      other = make_addr(61, 11 + k, k);
      push_request(s, 1'b0, good_keyid(s, other), other);
    end
    while (dir_queue.size() != 0 || req_valid) @(negedge clk);
    clk_cycles(100);
    tag_log_start();
    push_request(s, 1'b0, good_keyid(s, addr[4]), addr[4]);
    clk_cycles(100);
    tag_log_on = 0;
    expected.push_back(fetch[4]);
    tag_log_expect(s, expected, "read E evicts D with its return held");
    victim_step(s, 1'b0, addr[2], 0, 0, 0, "read hit on C while E is in flight");
    tag_log_start();
    push_request(s, 1'b0, good_keyid(s, addr[5]), addr[5]);
    clk_cycles(100);
    tag_log_on = 0;
    expected.delete();
    expected.push_back(fetch[5]);
    tag_log_expect(s, expected, "read F evicts C, the way of E is in flight");
    mem_hold[s] = 0;
    wait_idle(4000);
    clk_cycles(60);
    victim_step(s, 1'b0, addr[4], 0, 0, 0, "read hit on E");
    victim_step(s, 1'b0, addr[2], 1, fetch[2], 0, "read C evicts F, the LRU way");
  endtask

  // A miss to another line and a hit behind it go on while a writeback waits on tag_ready
  task automatic miss_past_writeback(int s, int set);
    bit [30:0] dirty_line;
    bit [30:0] newer_line;
    bit [30:0] evicting;
    bit [30:0] cold;
    bit [30:0] warm;
    bit [31:0] expected [$];
    int busy_before;
    dirty_line = make_addr(24, set, 0);
    newer_line = make_addr(25, set, 1);
    evicting = make_addr(26, set, 2);
    cold = make_addr(27, set + 4, 3);
    warm = make_addr(28, set + 8, 4);
    push_request(s, 1'b1, KID_A, dirty_line);
    push_request(s, 1'b1, KID_B, newer_line);
    push_request(s, 1'b0, good_keyid(s, warm), warm);
    wait_idle(4000);
    clk_cycles(60);

    tag_block[s] = 1;
    busy_before = busy_count;
    tag_log_start();
    push_request(s, 1'b0, good_keyid(s, evicting), evicting);
    push_request(s, 1'b0, good_keyid(s, cold), cold);
    push_request(s, 1'b0, good_keyid(s, warm), warm);
    while (dir_queue.size() != 0 || req_valid) @(negedge clk);
    clk_cycles(200);
    if (busy_count != busy_before + 2)
      fail($sformatf("slice %0d: %0d requests in flight with tag_ready low, expected only the 2 misses",
                     s, busy_count - busy_before));
    tag_block[s] = 0;
    wait_idle(4000);
    clk_cycles(60);
    tag_log_on = 0;
    expected.push_back({1'b1, tag_line(tag_base_model, dirty_line)});
    expected.push_back({1'b0, tag_line(tag_base_model, evicting)});
    expected.push_back({1'b0, tag_line(tag_base_model, cold)});
    tag_log_expect(s, expected, "writeback held by tag_ready, then two misses and a hit");
  endtask

  // Sixteen writes with held MACs fill the pending-write table, so a 17th waits
  task automatic fill_pending_writes(int s);
    bit [30:0] addr [17];
    note($sformatf("pending-write table of slice %0d filled", s));
    for (int k = 0; k < 17; k++)
      addr[k] = make_addr(50, SET_FILL + k, k % 8);
    for (int k = 0; k < 16; k++)
      push_request(s, 1'b1, k % 2 ? KID_A : KID_B, addr[k], 0, -1, 1'b1);
    push_request(s, 1'b1, KID_A, addr[16]);
    while (dir_queue.size() != 0 || req_valid) @(negedge clk);
    clk_cycles(300);
    if (writes_in_table(s) != 16)
      fail($sformatf("slice %0d has %0d writes past their masks, expected 16 with held MACs",
                     s, writes_in_table(s)));
    release_holds(s);
    wait_idle(6000);
    clk_cycles(60);
    for (int k = 0; k < 17; k++)
      push_request(s, 1'b0, good_keyid(s, addr[k]), addr[k]);
    wait_idle(6000);
  endtask

  // Present one write whose MAC waits for release_hold_of, and return its id
  task automatic present_held_write(int s, bit [7:0] keyid, bit [30:0] addr, output int id);
    push_request(s, 1'b1, keyid, addr, 0, -1, 1'b1);
    while (dir_queue.size() != 0) @(negedge clk);
    id = dir_last_id;
  endtask

  function automatic void release_hold_of(int s, int id);
    rq_hold[s][id] = 0;
  endfunction

  // The table is filled and its first eight writes merge, so that eight more
  // writes to the other slots take the freed places below the earlier writes
  // of their slots. A read of each slot must wait for the later write.
  task automatic pending_writes_reordered(int s);
    bit [30:0] addr [16];
    int first [16];
    int second [8];
    int read;
    longint start;
    note($sformatf("slice %0d: later writes to a slot placed below the earlier ones", s));
    for (int k = 0; k < 16; k++)
      addr[k] = make_addr(54, SET_FILL + k / 8, k % 8);
    wait_idle(6000);
    clk_cycles(60);

    // Fill the table with held MACs
    for (int k = 0; k < 16; k++)
      present_held_write(s, KID_A, addr[k], first[k]);
    clk_cycles(200);

    // Merge the first eight
    for (int k = 0; k < 8; k++)
      release_hold_of(s, first[k]);
    start = cyc;
    for (int k = 0; k < 8; k++)
      while (rq_busy[s][first[k]] && cyc - start <= 2000)
        @(negedge clk);
    clk_cycles(60);

    // Write the other eight slots again
    for (int k = 0; k < 8; k++)
      present_held_write(s, KID_B, addr[8 + k], second[k]);
    clk_cycles(100);

    // Read each slot, then merge its earlier write and after a pause its later one
    for (int k = 0; k < 8; k++) begin
      present_read(s, KID_B, addr[8 + k], -1, read);
      clk_cycles(40);
      release_hold_of(s, first[8 + k]);
      clk_cycles(60);
      if (!rq_busy[s][read])
        fail($sformatf("slice %0d returned read %0d of address %h before the later write to its slot merged",
                       s, read, addr[8 + k]));
      release_hold_of(s, second[k]);
      start = cyc;
      while (rq_busy[s][read] && cyc - start <= 2000)
        @(negedge clk);
    end
    wait_idle(6000);
  endtask

  // Misses to distinct sets with the memory side holding every return
  task automatic fetch_burst(int s);
    bit [30:0] addr;
    longint last_change;
    int count;
    note($sformatf("20 misses into slice %0d with tag_ready and rd_ held", s));
    fetch_peak[s] = 0;
    tag_block[s] = 1;
    mem_hold[s] = 1;
    for (int k = 0; k < 20; k++) begin
      addr = make_addr(30 + k, SET_BURST + k, k % 8);
      if (k % 3 == 2)
        push_request(s, 1'b1, KID_B, addr);
      else
        push_request(s, 1'b0, good_keyid(s, addr), addr);
    end
    clk_cycles(300);

    // Take fetches until no new one comes, then return them in random order
    tag_block[s] = 0;
    count = 0;
    last_change = cyc;
    while (cyc - last_change < 200) begin
      @(negedge clk);
      if (fetches_out(s) != count) begin
        count = fetches_out(s);
        last_change = cyc;
      end
    end
    note($sformatf("%0d fetches in flight with every return held", count));
    if (count != 8)
      fail($sformatf("slice %0d issued %0d fetches for 20 misses with returns held, expected 8", s, count));
    mem_delay_min = 0;
    mem_delay_max = 0;
    mem_hold[s] = 0;
    wait_idle(8000);
    note($sformatf("peak of %0d fetches in flight in slice %0d", fetch_peak[s], s));
    knobs_fast(6);
  endtask

  // One slice holds most dirty lines and its writebacks wait on tag_ready
  task automatic flush_led_by(int lead);
    bit [31:0] data;
    note($sformatf("flush led by slice %0d", lead));
    knobs_fast(6);
    for (int k = 0; k < 32; k++)
      push_request(lead, 1'b1, k % 2 ? KID_A : KID_B, make_addr(44 + lead, k, k % 8));
    for (int s = 0; s < 4; s++)
      if (s != lead)
        for (int k = 0; k < 2; k++)
          push_request(s, 1'b1, KID_A, make_addr(44 + lead, 40 + k, k));
    wait_idle(8000);
    clk_cycles(60);

    tag_block[lead] = 1;
    reg_write(REG_FLUSH, 32'h1);
    for (int poll = 0; poll < 6; poll++) begin
      clk_cycles(100);
      reg_read(REG_STATUS, data);
      if (data[FLUSH_DONE])
        fail($sformatf("FLUSH_DONE set while slice %0d has dirty lines and tag_ready low", lead));
      if (!data[FLUSH_BUSY])
        fail($sformatf("FLUSH_BUSY clear while slice %0d has dirty lines and tag_ready low", lead));
    end
    tag_block[lead] = 0;
    wait_status(FLUSH_DONE, 1'b1, 8000, "flush led by one slice");
    check_flushed();
    reg_write(REG_STATUS, 32'h4);
  endtask

  // Every line of every slice dirty, then two flushes and a read of each line
  task automatic flush_every_line();
    bit [30:0] addr;
    bit [32:0] key;
    int seen [bit [32:0]];
    bit [31:0] none [$];
    note("256 dirty lines per slice, flushed twice");
    knobs_fast(6);
    for (int set = 0; set < 128; set++)
      for (int way = 0; way < 2; way++)
        for (int s = 0; s < 4; s++)
          push_request(s, 1'b1, way == 0 ? KID_A : KID_B, make_addr(40 + way, set, urand(0, 7)));
    wait_idle(20000);
    clk_cycles(100);

    // Write back each line exactly once
    tag_log_start();
    reg_write(REG_FLUSH, 32'h1);
    wait_status(FLUSH_DONE, 1'b1, 8000, "flush of every line");
    tag_log_on = 0;
    for (int s = 0; s < 4; s++) begin
      seen.delete();
      foreach (tag_log[s][i]) begin
        key = line_key(s, tag_log[s][i][30:0]);
        if (!tag_log[s][i][31])
          fail($sformatf("slice %0d fetched line %h during the flush", s, tag_log[s][i][30:0]));
        else if (seen.exists(key))
          fail($sformatf("slice %0d wrote back line %h twice in one flush", s, tag_log[s][i][30:0]));
        seen[key] = 1;
      end
      for (int set = 0; set < 128; set++)
        for (int way = 0; way < 2; way++) begin
          key = line_key(s, tag_line(tag_base_model, make_addr(40 + way, set, 0)));
          if (!seen.exists(key))
            fail($sformatf("slice %0d did not write back dirty line %h", s, key[30:0]));
        end
    end
    check_flushed();
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h1, 32'h7);

    // Second flush finds every line clean
    tag_log_start();
    reg_write(REG_FLUSH, 32'h1);
    wait_status(FLUSH_DONE, 1'b1, 8000, "second flush");
    tag_log_on = 0;
    for (int s = 0; s < 4; s++)
      tag_log_expect(s, none, "second flush with nothing written");
    reg_write(REG_STATUS, 32'h4);

    // Lines stay valid after the flush
    tag_log_start();
    for (int set = 0; set < 128; set++)
      for (int way = 0; way < 2; way++)
        for (int s = 0; s < 4; s++) begin
          addr = make_addr(40 + way, set, urand(0, 7));
          push_request(s, 1'b0, good_keyid(s, addr), addr);
        end
    wait_idle(20000);
    tag_log_on = 0;
    for (int s = 0; s < 4; s++)
      tag_log_expect(s, none, "reads of flushed lines");
  endtask

  // Tests

  task automatic test_directed();
    bit [30:0] addr;
    bit [511:0] masks [$];
    int waits;
    int pair_waits_min;
    int pair_waits_max;

    // Check reset values
    note("register reset values");
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_HOLD, 32'h0, '1);
    reg_expect(REG_POLICY_INDEX, 32'h0, 32'hFF);
    reg_expect(REG_UNIT, 32'h0, 32'h7);
    reg_expect(REG_TAG_BASE, 32'h7, 32'h7);
    reg_expect(REG_STATUS, 32'h1, '1);

    // Write read-only registers
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_HOLD, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFE3);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_HOLD, 32'h0, '1);
    reg_expect(REG_STATUS, 32'h1, '1);

    // Read write-only registers
    for (int n = 0; n < 4; n++)
      reg_expect(REG_KEY_DATA0 + 12'(4 * n), 32'h0, '1);
    reg_expect(REG_KEY_LOAD, 32'h0, '1);
    reg_expect(REG_FLUSH, 32'h0, '1);

    // Read back policy words with reserved bits
    bring_up();
    for (int k = 0; k < 5; k++) begin
      bit [7:0] keyid;
      keyid = k == 0 ? KID_A : (k == 1 ? KID_PLAIN : (k == 2 ? KID_BAD : (k == 3 ? KID_ZERO : KID_B)));
      reg_write(REG_POLICY_INDEX, {24'h0, keyid});
      reg_expect(REG_POLICY_INDEX, {24'h0, keyid}, 32'hFF);
      reg_expect(REG_POLICY_DATA, policy[keyid], '1);
    end
    reg_write(REG_UNIT, 32'h0000_0005);
    reg_expect(REG_UNIT, 32'h5, 32'h7);
    reg_write(REG_UNIT, 32'h0000_0000);

    // Run accesses back to back, the second taken on the edge that ends the first
    note("back-to-back register accesses");
    pair_expect(1'b1, REG_POLICY_INDEX, {24'h0, KID_SPARE}, 1'b0, REG_POLICY_INDEX, {24'h0, KID_SPARE}, 32'hFF,
                AHB_OKAY, AHB_OKAY, waits);
    if (waits != 0)
      fail($sformatf("POLICY_INDEX read right after its write took %0d wait states", waits));
    pair_expect(1'b1, REG_POLICY_DATA, 32'h5A5A_0002, 1'b0, REG_POLICY_DATA, 32'h5A5A_0002, '1,
                AHB_OKAY, AHB_OKAY, waits);
    policy[KID_SPARE] = 32'h5A5A_0002;
    pair_expect(1'b0, REG_ID, 32'h0, 1'b0, REG_TAG_BASE, {29'h0, tag_base_model}, 32'h7, AHB_OKAY, AHB_OKAY, waits);
    pair_expect(1'b1, REG_TAG_BASE, {29'h0, tag_base_model}, 1'b0, REG_ID, ID_VALUE, '1, AHB_OKAY, AHB_OKAY, waits);
    if (waits != 0)
      fail($sformatf("ID read right after a core write took %0d wait states", waits));
    pair_expect(1'b0, UNMAPPED[0], 32'h0, 1'b0, REG_UNIT, {29'h0, unit_model}, 32'h7, AHB_ERROR, AHB_OKAY, waits);
    pair_expect(1'b0, REG_UNIT, 32'h0, 1'b1, UNMAPPED[4], 32'h0, 32'h0, AHB_OKAY, AHB_ERROR, waits);

    // Write then read a core register at each phase between the clocks,
    // which repeats every five hclk cycles
    pair_waits_min = 1000;
    pair_waits_max = 0;
    for (int k = 0; k < 10; k++) begin
      hclk_cycles(k);
      pair_expect(1'b1, REG_UNIT, 32'(k), 1'b0, REG_UNIT, 32'(k), 32'h7, AHB_OKAY, AHB_OKAY, waits);
      unit_model = 3'(k);
      pair_waits_min = waits < pair_waits_min ? waits : pair_waits_min;
      pair_waits_max = waits > pair_waits_max ? waits : pair_waits_max;
    end
    note($sformatf("core read right after a core write took %0d to %0d wait states", pair_waits_min, pair_waits_max));
    set_unit(3'd0);

    // Victim choice in one set of each slice
    knobs_fast(6);
    for (int s = 0; s < 4; s++) begin
      note($sformatf("victim choice in slice %0d", s));
      victim_sequence(s, SET_VICTIM + s);
      miss_past_writeback(s, SET_VICTIM + 4 + s);
      fill_pending_writes(s);
      pending_writes_reordered(s);
    end
    for (int s = 0; s < 4; s++)
      fetch_burst(s);

    // Write then read each slice
    note("write then read");
    knobs_fast(6);
    for (int s = 0; s < 4; s++)
      for (int slot = 0; slot < 8; slot++) begin
        addr = make_addr(3, SET_WARM + 2 * slot, slot);
        push_request(s, 1'b1, slot[0] ? KID_A : KID_B, addr);
        push_request(s, 1'b0, slot[0] ? KID_A : KID_B, addr, 0);
      end
    wait_idle(6000);

    // Masks of one address differ across slices and units
    note("masks across slices and units");
    capture_on = 1;
    mask_capture.delete();
    addr = make_addr(5, SET_WARM + 20, 3);
    for (int s = 0; s < 4; s++)
      push_request(s, 1'b0, KID_ZERO, addr);
    wait_idle(4000);
    set_unit(3'd6);
    push_request(0, 1'b0, KID_ZERO, addr);
    push_request(3, 1'b0, KID_ZERO, addr);
    wait_idle(4000);
    capture_on = 0;
    masks = mask_capture;
    if (masks.size() != 6)
      fail($sformatf("captured %0d mask sets, expected 6", masks.size()));
    for (int i = 0; i < masks.size(); i++)
      for (int j = i + 1; j < masks.size(); j++)
        if (masks[i] == masks[j])
          fail($sformatf("masks %0d and %0d of one address are equal", i, j));
    set_unit(3'd0);

    // Write then read at fixed gaps
    foreach (GAPS[g]) begin
      note($sformatf("write then read at a gap of %0d cycles", GAPS[g]));
      for (int s = 0; s < 4; s++) begin
        addr = make_addr(7 + g, SET_WARM + 4 + s, urand(0, 7));
        push_request(s, 1'b1, KID_B, addr, 0, urand(0, 60));
        push_request(s, 1'b0, KID_B, addr, GAPS[g]);
        wait_idle(4000);
        addr = make_addr(7 + g, SET_WARM + 4 + s, urand(0, 7));
        push_request(s, 1'b1, KID_A, addr, 0, 3);
        push_request(s, 1'b0, KID_A, addr, GAPS[g]);
        wait_idle(4000);
      end
    end

    // Write MACs returned in reverse order
    note("two writes with MACs in reverse order");
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(11, SET_WARM + 8 + s, s);
      push_request(s, 1'b1, KID_A, addr, 0, 150);
      push_request(s, 1'b1, KID_B, addr, 2, 10);
      push_request(s, 1'b0, KID_B, addr, 2);
      push_request(s, 1'b0, KID_B, addr, 200);
    end
    wait_idle(6000);

    // Read miss, then a write whose MAC beats the fill
    note("read miss with a later write merged before the fill");
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(13, SET_COLD + s, 5);
      mem_hold[s] = 1;
      push_request(s, 1'b0, good_keyid(s, addr), addr, 0, 2);
      push_request(s, 1'b1, KID_A, addr, 2, 3);
      while (dir_queue.size() != 0) @(negedge clk);
      clk_cycles(120);
      mem_hold[s] = 0;
      push_request(s, 1'b0, KID_A, addr, 0);
      wait_idle(4000);
    end

    // Fill waits for its victim writeback
    note("tag_ready low after each fetch");
    block_after_fetch = 1;
    gen_write_pct = 50;
    gen_hot_pct = 20;
    gen_wide_pct = 80;
    gen_subs = 4'b1111;
    knobs_random();
    p_tag_ready = 100;
    gen_on = 1;
    clk_cycles(4000);
    stop_traffic(20000);
    block_after_fetch = 0;

    // No sticky bits from clean traffic
    check_sticky(1'b0, 1'b0, "clean traffic");

    // Move the tag region
    note("tag base moved");
    set_tag_base(3'd2);
    reg_expect(REG_TAG_BASE, 32'h2, 32'h7);
    knobs_fast(8);
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(2, SET_WARM + 30, s);
      push_request(s, 1'b1, KID_A, addr);
      push_request(s, 1'b0, KID_A, addr);
      push_request(s, 1'b1, KID_A, region_addr(SET_WARM + 30, s));
      push_request(s, 1'b0, KID_A, region_addr(SET_WARM + 30, s));
      push_request(s, 1'b0, good_keyid(s, {3'd7, addr[27:0]}), {3'd7, addr[27:0]});
    end
    wait_idle(6000);
    set_tag_base(3'd7);
    check_sticky(1'b0, 1'b1, "refused in the tag region");
    clear_sticky();
    check_sticky(1'b0, 1'b0, "after clearing");
  endtask

  task automatic test_random();
    int phases;
    phases = 10;
    gen_subs = 4'b1111;
    for (int phase = 0; phase < phases; phase++) begin
      knobs_random();
      case (seed % 3)
        1: begin
          gen_hot_pct = urand(10, 40);
          gen_wide_pct = urand(30, 60);
          gen_write_pct = urand(20, 60);
        end
        2: begin
          gen_hot_pct = urand(50, 90);
          gen_wide_pct = 100 - gen_hot_pct;
          gen_write_pct = urand(40, 70);
        end
        default: begin
          gen_hot_pct = urand(0, 20);
          gen_wide_pct = urand(50, 90);
          gen_write_pct = urand(20, 50);
          gen_badmac_pct = 3;
          gen_badkey_pct = 3;
        end
      endcase
      gen_refuse_pct = urand(0, 4);
      gen_plain_pct = urand(0, 10);
      block_after_fetch = chance(30);
      gen_rotate = chance(30);
      gen_on = 1;
      note($sformatf("random phase %0d: hot %0d wide %0d write %0d ready %0d/%0d/%0d/%0d block %0d",
                     phase, gen_hot_pct, gen_wide_pct, gen_write_pct, p_tag_ready, p_mask_ready,
                     p_fab_ready, p_req, block_after_fetch));
      if (seed % 3 == 0) begin
        for (int k = 0; k < 3; k++) begin
          reg_expect(REG_ID, ID_VALUE, '1);
          set_policy(KID_SPARE, $urandom);
          reg_expect(REG_POLICY_DATA, policy[KID_SPARE], '1);
          load_key(KID_SPARE, rand128());
          reg_expect(REG_UNIT, {29'h0, unit_model}, 32'h7);
        end
      end
      clk_cycles(5000);
      if (phase % 2 == 1)
        stop_traffic(30000);
    end
    stop_traffic(30000);
    block_after_fetch = 0;
  endtask

  task automatic test_errors();
    bit [31:0] data;
    bit [30:0] addr;
    bit [30:0] line;

    // Decode and size errors
    note("AHB error responses");
    reg_write(REG_POLICY_INDEX, 32'h0000_0042);
    foreach (BAD_SIZES[i]) begin
      expect_error(1'b1, REG_POLICY_INDEX, BAD_SIZES[i], "hclk write of a size other than word");
      expect_error(1'b0, REG_ID, BAD_SIZES[i], "hclk read of a size other than word");
      expect_error(1'b1, REG_UNIT, BAD_SIZES[i], "core write of a size other than word");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, REG_POLICY_INDEX + 12'(offset), 3'd2, "unaligned hclk write");
      expect_error(1'b0, REG_STATUS + 12'(offset), 3'd2, "unaligned read");
      expect_error(1'b1, REG_TAG_BASE + 12'(offset), 3'd2, "unaligned core write");
    end
    foreach (UNMAPPED[i]) begin
      expect_error(1'b0, UNMAPPED[i], 3'd2, "read of an unmapped address");
      expect_error(1'b1, UNMAPPED[i], 3'd2, "write of an unmapped address");
    end
    reg_expect(REG_POLICY_INDEX, 32'h42, 32'hFF);
    reg_expect(REG_TAG_BASE, 32'h7, 32'h7);
    reg_expect(REG_UNIT, 32'h0, 32'h7);

    // Address phases that are not accesses
    note("AHB idle, busy and hready-low address phases");
    for (int kind = 0; kind < 4; kind++) begin
      @(negedge hclk);
      nxt_hsel = kind != 3;
      nxt_htrans = kind == 0 ? 2'b00 : (kind == 1 ? 2'b01 : 2'b10);
      nxt_hready = kind != 2;
      nxt_haddr = REG_POLICY_INDEX;
      nxt_hwrite = 1;
      nxt_hsize = 3'd2;
      @(negedge hclk);
      nxt_hsel = 0;
      nxt_htrans = 2'b00;
      nxt_hready = 1;
      nxt_hwdata = 32'h0000_00E7;
      @(negedge hclk);
      reg_expect(REG_POLICY_INDEX, 32'h42, 32'hFF);
    end

    // Core accesses during the walk
    note("core accesses before CORE_READY");
    bring_up();
    knobs_fast(8);
    addr = make_addr(1, SET_WARM + 1, 2);
    push_request(0, 1'b1, KID_A, addr);
    wait_idle(4000);
    rst_length = 20;
    rst_request = 1;
    while (!rst_active) @(negedge clk);
    hclk_cycles(6);
    reg_read(REG_STATUS, data);
    if (data[CORE_READY])
      fail("CORE_READY still set during core reset");
    for (int n = 0; n < 4; n++)
      reg_write(REG_KEY_DATA0 + 12'(4 * n), $urandom);
    expect_error(1'b1, REG_TAG_BASE, 3'd2, "TAG_BASE write before CORE_READY", 1'b0);
    expect_error(1'b0, REG_UNIT, 3'd2, "UNIT read before CORE_READY", 1'b0);
    expect_error(1'b1, REG_KEY_LOAD, 3'd2, "KEY_LOAD before CORE_READY", 1'b0);
    expect_error(1'b1, REG_POLICY_DATA, 3'd2, "POLICY_DATA write before CORE_READY", 1'b0);
    expect_error(1'b0, REG_POLICY_DATA, 3'd2, "POLICY_DATA read before CORE_READY", 1'b0);
    expect_error(1'b1, REG_FLUSH, 3'd2, "FLUSH before CORE_READY", 1'b0);
    while (rst_active) @(negedge clk);
    wait_core_ready();
    reg_expect(REG_TAG_BASE, 32'h7, 32'h7);
    reg_expect(REG_POLICY_DATA, 32'h0, '1);
    bring_up();
    set_policy(KID_LAST, 32'h0000_0001);
    push_request(0, 1'b0, KID_A, addr);
    push_request(0, 1'b0, good_keyid(0, addr), addr);
    for (int s = 0; s < 4; s++)
      push_request(s, 1'b0, KID_LAST, addr);
    wait_idle(4000);
    check_sticky(1'b1, 1'b0, "KeyID mismatch after reset");
    clear_sticky();

    // Refused requests
    note("refused writes and reads of their tag lines");
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(2, SET_WARM + 40, 0);
      for (int slot = 0; slot < 8; slot++)
        push_request(s, 1'b1, KID_A, {addr[30:3], 3'(slot)});
      push_request(s, 1'b1, KID_BAD, {addr[30:3], 3'd3});
      push_request(s, 1'b1, KID_PLAIN, {addr[30:3], 3'd4});
      push_request(s, 1'b1, KID_A, region_addr(SET_WARM + 40, 5));
      line = tag_line(tag_base_model, addr);
      push_request(s, 1'b1, KID_A, line);
      push_request(s, 1'b0, KID_BAD, {addr[30:3], 3'd3});
      for (int slot = 0; slot < 8; slot++)
        push_request(s, 1'b0, KID_A, {addr[30:3], 3'(slot)}, 4);
    end
    wait_idle(8000);
    check_sticky(1'b0, 1'b1, "refused requests");
    clear_sticky();
    check_sticky(1'b0, 1'b0, "after clearing REFUSED");

    // Wrong MACs and KeyIDs
    note("MAC and KeyID mismatches");
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(4, SET_WARM + 41, 1);
      push_request(s, 1'b1, KID_B, addr);
      push_request(s, 1'b0, KID_B, addr, 0, -1, 0, 1);
      push_request(s, 1'b0, KID_A, addr);
      push_request(s, 1'b0, KID_PLAIN, addr, 0, -1, 0, 1);
    end
    wait_idle(6000);
    check_sticky(1'b1, 1'b0, "poisoned checked reads");
    clear_sticky();

    // Uncorrectable tag lines
    note("uncorrectable tag lines");
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(6, SET_UERR, 0);
      line = tag_line(tag_base_model, addr);
      uerr_lines[s].push_back(line);
      push_request(s, 1'b0, good_keyid(s, addr), addr);
      push_request(s, 1'b1, KID_A, {addr[30:3], 3'd2});
      for (int slot = 0; slot < 8; slot++)
        push_request(s, 1'b0, good_keyid(s, {addr[30:3], 3'(slot)}), {addr[30:3], 3'(slot)}, 2);
      push_request(s, 1'b0, KID_PLAIN, {addr[30:3], 3'd6});
    end
    wait_idle(6000);

    // Random traffic with every error input
    note("random traffic with errors");
    gen_subs = 4'b1111;
    gen_hot_pct = 30;
    gen_wide_pct = 50;
    gen_write_pct = 40;
    gen_refuse_pct = 5;
    gen_badkey_pct = 5;
    gen_badmac_pct = 5;
    gen_plain_pct = 5;
    knobs_random();
    gen_on = 1;
    clk_cycles(12000);
    stop_traffic(30000);
    gen_refuse_pct = 0;
    gen_badkey_pct = 0;
    gen_badmac_pct = 0;
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [30:0] addr;
    int resp;
    int waits;
    bit [127:0] key_last;

    // Traffic and a flush before the reset
    note("writes, flush, core reset, reads");
    set_policy(KID_LAST, 32'h0000_0003);
    key_last = key_table[KID_LAST];
    set_unit(3'd3);
    knobs_random();
    gen_subs = 4'b1111;
    gen_hot_pct = 20;
    gen_wide_pct = 40;
    gen_write_pct = 50;
    gen_on = 1;
    clk_cycles(3000);
    stop_traffic(30000);
    reg_write(REG_FLUSH, 32'h1);
    wait_status(FLUSH_DONE, 1'b1, 4000, "flush before reset");
    check_flushed();
    reg_write(REG_STATUS, 32'h4);

    // Mid-traffic reset with a core command in flight
    gen_on = 1;
    clk_cycles(1500);
    reg_write(REG_POLICY_INDEX, {24'h0, KID_LAST});
    fork
      ahb_access(1'b1, REG_POLICY_DATA, 32'h0000_0003, 3'd2, 1'b0, data, resp, waits);
      begin
        hclk_cycles(4);
        rst_length = 40;
        rst_request = 1;
      end
    join
    check_command_response(resp, "policy write in flight during rst_n");
    while (!rst_active) @(negedge clk);
    gen_on = 0;
    hclk_cycles(6);
    reg_read(REG_STATUS, data);
    if (data[CORE_READY])
      fail("CORE_READY set four hclk cycles after rst_n");

    // First request after the walk is refused by the cleared table
    push_request(1, 1'b0, KID_A, make_addr(1, SET_WARM + 3, 1));
    push_request(2, 1'b1, KID_A, make_addr(1, SET_WARM + 3, 2));
    while (rst_active) @(negedge clk);
    while (walk_pending) @(negedge clk);
    note($sformatf("walk took %0d cycles", walk_cycles_last));
    wait_status(CORE_READY, 1'b1, 3000, "after rst_n");

    // Policy write to KeyID 255 as the first access
    reg_write(REG_POLICY_DATA, 32'h8000_0001);
    policy[KID_LAST] = 32'h8000_0001;
    reg_expect(REG_POLICY_DATA, 32'h8000_0001, '1);
    reg_expect(REG_POLICY_INDEX, {24'h0, KID_LAST}, 32'hFF);
    reg_expect(REG_UNIT, 32'h0, 32'h7);
    reg_expect(REG_TAG_BASE, 32'h7, 32'h7);
    knobs_fast(10);
    for (int s = 0; s < 4; s++)
      push_request(s, 1'b0, KID_LAST, make_addr(2, SET_WARM + 5, s));
    wait_idle(4000);
    if (key_table[KID_LAST] != key_last)
      fail("key of KeyID 255 changed across rst_n");
    check_sticky(1'b0, 1'b1, "refused first request after reset");

    // Traffic again, reading the flushed lines
    bring_up();
    clear_sticky();
    knobs_random();
    gen_badkey_pct = 0;
    gen_on = 1;
    clk_cycles(3000);
    stop_traffic(30000);

    // Reset again right after a request
    for (int k = 0; k < 3; k++) begin
      gen_on = 1;
      clk_cycles(urand(200, 900));
      rst_length = urand(16, 40);
      rst_request = 1;
      while (!rst_active) @(negedge clk);
      gen_on = 0;
      push_request(urand(0, 3), 1'b0, KID_A, make_addr(1, SET_WARM + 3, 1));
      while (rst_active) @(negedge clk);
      wait_core_ready();
      bring_up();
    end
    wait_idle(10000);

    // One miss at a time leaves every entry of the waiting queue naming tag id 0
    note("victim choice right after rst_n");
    knobs_fast(6);
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 4; s++) begin
        addr = make_addr(56 + k, SET_VICTIM + s, k);
        push_request(s, 1'b0, good_keyid(s, addr), addr);
      end
      wait_idle(4000);
    end
    core_reset(20);
    while (rst_active || walk_pending) @(negedge clk);
    wait_core_ready();
    bring_up();
    knobs_fast(6);
    for (int s = 0; s < 4; s++)
      reset_victim_steps(s, SET_VICTIM + 4 + s);
  endtask

  // The cache and the miss tracker start empty after rst_n, so the least recently used way is evicted
  task automatic reset_victim_steps(int s, int set);
    bit [30:0] addr [3];
    bit [31:0] fetch [3];
    for (int k = 0; k < 3; k++) begin
      addr[k] = make_addr(64 + k, set, k);
      fetch[k] = {1'b0, tag_line(tag_base_model, addr[k])};
    end
    victim_step(s, 1'b0, addr[0], 1, fetch[0], 0, "read A after rst_n");
    victim_step(s, 1'b1, addr[1], 1, fetch[1], 0, "write B into the other way");
    victim_step(s, 1'b0, addr[2], 1, fetch[2], 0, "read C evicts A, the LRU way");
  endtask

  // A command still open four hclk cycles after rst_n must end with ERROR
  task automatic check_command_response(int resp, string what);
    if (resp == AHB_OKAY && ahb_done_hcyc > rst_assert_hcyc + 4)
      fail($sformatf("%s ended OKAY %0d hclk cycles after rst_n", what, ahb_done_hcyc - rst_assert_hcyc));
    if (resp == AHB_ABORT)
      fail($sformatf("%s did not complete", what));
  endtask

  // Memory holds every merged slot once a flush is done
  task automatic check_flushed();
    int count;
    count = 0;
    foreach (slot_history[key]) begin
      if (slot_history[key].size() == 0)
        continue;
      if (memory_slot(int'(key[35:34]), key[33:3], key[2:0]) != slot_history[key][slot_history[key].size() - 1]) begin
        fail($sformatf("after the flush slice %0d line %h slot %0d holds %h, expected %h",
                       key[35:34], key[33:3], key[2:0], memory_slot(int'(key[35:34]), key[33:3], key[2:0]),
                       slot_history[key][slot_history[key].size() - 1]));
      end
      count++;
    end
    note($sformatf("flush checked %0d slots, %0d writebacks so far", count, writeback_count));
  endtask

  task automatic test_fabric_reset();
    bit [31:0] data;
    int resp;
    int waits;
    bit [127:0] key_old;
    bit [127:0] key_new;

    // Accesses in the first cycles after hresetn
    note("policy index write with the master released with hresetn");
    bus_reset_write(1'b0, "master in reset");
    note("policy index write with the master outside hresetn");
    bus_reset_write(1'b1, "master outside reset");
    wait_core_ready();

    // Mid-traffic fabric reset with accesses in flight
    note("hresetn during traffic");
    knobs_random();
    gen_subs = 4'b1111;
    gen_hot_pct = 20;
    gen_wide_pct = 50;
    gen_write_pct = 40;
    gen_refuse_pct = 0;
    gen_on = 1;
    for (int k = 0; k < 4; k++) begin
      clk_cycles(urand(300, 900));
      reg_write(REG_POLICY_INDEX, {24'h0, KID_SPARE});
      fork
        ahb_access(1'b1, REG_POLICY_DATA, 32'h0000_0001 + 32'(k << 4), 3'd2, 1'b0, data, resp, waits);
        begin
          hclk_cycles(urand(1, 10));
          fabric_reset_edges(urand(8, 20));
        end
      join

      // Core access in the first cycle after hresetn
      ahb_access(1'b0, REG_POLICY_DATA, 32'h0, 3'd2, 1'b1, data, resp, waits);
      if (resp == AHB_OKAY && data != policy[KID_ZERO])
        fail($sformatf("first POLICY_DATA read after hresetn returned %h, expected %h", data, policy[KID_ZERO]));
      if (resp == AHB_ABORT)
        fail("first access after hresetn did not complete");
      note($sformatf("first core read after hresetn ended with response %0d, address held %0d cycles",
                     resp, address_hold_cycles));
      reg_expect(REG_POLICY_INDEX, 32'h0, 32'hFF);
      reg_read(REG_STATUS, data);
      if (data[4:2] != 0)
        fail($sformatf("STATUS sticky bits %b right after hresetn", data[4:2]));
      wait_core_ready();
      reg_write(REG_POLICY_INDEX, {24'h0, KID_SPARE});
      reg_read(REG_POLICY_DATA, data);
      if (data != policy[KID_SPARE] && data != 32'h0000_0001 + 32'(k << 4))
        fail($sformatf("policy word after hresetn in flight reads %h", data));
      policy[KID_SPARE] = data;
    end
    stop_traffic(30000);

    // Core write in the first cycle after hresetn
    note("core write in the first cycle after hresetn");
    for (int k = 0; k < 2; k++) begin
      fabric_reset_edges(8);
      ahb_access(1'b1, REG_UNIT, {29'h0, 3'(k + 4)}, 3'd2, 1'b1, data, resp, waits);
      wait_core_ready();
      reg_read(REG_UNIT, data);
      if (resp == AHB_OKAY && data[2:0] != 3'(k + 4))
        fail($sformatf("UNIT write ended OKAY after hresetn but reads %0d", data[2:0]));
      if (resp == AHB_ERROR && data[2:0] != unit_model)
        fail($sformatf("UNIT write ended ERROR after hresetn but reads %0d", data[2:0]));
      note($sformatf("first core write after hresetn ended with response %0d", resp));
      unit_model = data[2:0];
    end
    set_unit(3'd0);

    // hresetn at each hclk edge of a KEY_LOAD
    note("hresetn at each edge of a key load");
    set_policy(KID_SPARE, 32'h0000_0003);
    if (!key_loaded[KID_SPARE]) begin
      load_key(KID_SPARE, rand128());
      key_loaded[KID_SPARE] = 1;
    end
    knobs_fast(6);
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      key_old = key_table[KID_SPARE];
      key_new = rand128();
      for (int n = 0; n < 4; n++)
        reg_write(REG_KEY_DATA0 + 12'(4 * n), key_new[32*n +: 32]);
      key_block[KID_SPARE]++;
      fork
        ahb_access(1'b1, REG_KEY_LOAD, {24'h0, KID_SPARE}, 3'd2, 1'b0, data, resp, waits);
        begin
          hclk_cycles(1 + edge_index);
          fabric_reset_edges(8);
        end
      join
      if (resp == AHB_OKAY) begin
        key_table[KID_SPARE] = key_new;
      end else begin
        key_uncertain[KID_SPARE] = 1;
        key_candidate[KID_SPARE] = key_new;
      end
      key_block[KID_SPARE]--;
      wait_core_ready();
      for (int s = 0; s < 4; s++)
        push_request(s, 1'b0, KID_SPARE, make_addr(edge_index, SET_WARM + 7, s));
      wait_idle(4000);
      if (key_uncertain[KID_SPARE])
        fail("no mask showed which key KeyID C4 holds");
      key_uncertain[KID_SPARE] = 0;
      load_key(KID_SPARE, rand128());
      for (int s = 0; s < 4; s++)
        push_request(s, 1'b0, KID_SPARE, make_addr(edge_index, SET_WARM + 8, s));
      wait_idle(4000);
    end
  endtask

  task automatic test_reset_sweep();
    bit [31:0] data;
    int resp;
    int resp_first;
    int waits;
    bit [2:0] value;

    // Each reset alone and both together at minimum length
    note("minimum resets alone and together");
    for (int k = 0; k < 3; k++) begin
      knobs_random();
      gen_subs = 4'b1111;
      gen_hot_pct = 30;
      gen_wide_pct = 40;
      gen_write_pct = 40;
      gen_on = 1;
      clk_cycles(urand(200, 600));
      case (k)
        0: core_reset(16);
        1: fabric_reset(8);
        default: fork
          core_reset(16);
          fabric_reset(8);
        join
      endcase
      gen_on = 0;
      wait_core_ready();
      if (k != 1)
        bring_up();
      stop_traffic(30000);
      reg_expect(REG_ID, ID_VALUE, '1);
    end

    // Resets in each cycle of a core command
    note("resets in each cycle of a command crossing");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < (kind == 0 ? 40 : 16); offset++) begin
        value = 3'(urand(1, 7));
        fork
          ahb_access(1'b1, REG_UNIT, {29'h0, value}, 3'd2, 1'b0, data, resp, waits);
          begin
            @(posedge hclk);
            if (kind == 0) begin
              clk_cycles(offset);
              core_reset(16);
            end else if (kind == 1) begin
              hclk_cycles(offset);
              fabric_reset(8);
            end else begin
              hclk_cycles(offset);
              fork
                core_reset(16);
                fabric_reset(8);
              join
            end
          end
        join
        if (kind == 0)
          check_command_response(resp, $sformatf("UNIT write with rst_n at cycle %0d", offset));
        wait_core_ready();
        reg_read(REG_UNIT, data);
        if (kind == 1) begin
          if (resp == AHB_OKAY && data[2:0] != value)
            fail($sformatf("UNIT write ended OKAY but reads %0d", data[2:0]));
          if (data[2:0] != value && data[2:0] != unit_model)
            fail($sformatf("UNIT reads %0d after hresetn, expected %0d or %0d", data[2:0], unit_model, value));
        end else if (data[2:0] != 0 && data[2:0] != value) begin
          fail($sformatf("UNIT reads %0d after rst_n, expected 0 or %0d", data[2:0], value));
        end
        unit_model = data[2:0];

        // Next command must complete exactly
        value = 3'(urand(0, 7));
        set_unit(value);
        reg_expect(REG_UNIT, {29'h0, value}, 32'h7);
      end

    // Assert rst_n in each cycle of a core read that waits behind a write
    note("rst_n across back-to-back core commands");
    for (int offset = 0; offset < 24; offset++) begin
      value = 3'(urand(1, 7));
      fork
        ahb_pair(1'b1, REG_UNIT, {29'h0, value}, 1'b0, REG_UNIT, 32'h0, data, resp_first, resp, waits);
        begin
          @(posedge hclk);
          clk_cycles(8 + offset);
          core_reset(16);
        end
      join
      check_command_response(resp, $sformatf("UNIT read behind a write with rst_n at cycle %0d", 8 + offset));
      if (resp == AHB_OKAY && data[2:0] != 0 && data[2:0] != value)
        fail($sformatf("UNIT read behind a write of %0d returned %0d across rst_n", value, data[2:0]));
      wait_core_ready();
      reg_read(REG_UNIT, data);
      if (data[2:0] != 0 && data[2:0] != value)
        fail($sformatf("UNIT reads %0d after rst_n, expected 0 or %0d", data[2:0], value));
      unit_model = data[2:0];
    end
    set_unit(3'd0);
    bring_up();
  endtask

  task automatic test_flush();
    bit [31:0] data;
    bit [30:0] addr;
    for (int round = 0; round < 5; round++) begin
      note($sformatf("flush round %0d", round));
      knobs_random();
      gen_subs = 4'b1111;
      gen_hot_pct = 30;
      gen_wide_pct = 60;
      gen_write_pct = 60;
      gen_on = 1;
      clk_cycles(2500);
      stop_traffic(30000);

      // Writes whose MACs wait in the cipher
      knobs_fast(6);
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 6; k++) begin
          addr = make_addr(urand(0, 23), urand(0, 15), urand(0, 7));
          push_request(s, 1'b1, KID_A, addr, 0, 6, 1'b1);
        end
      while (dir_queue.size() != 0) @(negedge clk);
      while (req_valid) @(negedge clk);
      clk_cycles(40);
      reg_write(REG_FLUSH, 32'h1);
      req_forbidden = 1;
      push_request(round % 4, 1'b0, KID_A, make_addr(1, SET_WARM, 1));
      reg_read(REG_STATUS, data);
      if (data[FLUSH_DONE])
        fail("FLUSH_DONE set while write MACs are outstanding");
      clk_cycles(300);
      reg_read(REG_STATUS, data);
      if (!data[FLUSH_BUSY])
        fail("FLUSH_BUSY clear while the flush waits on write MACs");
      if (data[FLUSH_DONE])
        fail("FLUSH_DONE set while write MACs are outstanding");
      req_forbidden = 0;
      for (int s = 0; s < 4; s++)
        release_holds(s);
      wait_status(FLUSH_DONE, 1'b1, 4000, "flush");
      check_flushed();
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h1, 32'h7);
      wait_idle(8000);
    end

    // Flush with nothing dirty
    tag_log_start();
    reg_write(REG_FLUSH, 32'h1);
    wait_status(FLUSH_DONE, 1'b1, 4000, "clean flush");
    tag_log_on = 0;
    for (int s = 0; s < 4; s++)
      if (tag_log[s].size() != 0)
        fail($sformatf("flush with nothing dirty: slice %0d issued%s", s, tag_list(tag_log[s])));
    check_flushed();
    reg_write(REG_STATUS, 32'h4);
    for (int lead = 0; lead < 4; lead++)
      flush_led_by(lead);
    flush_every_line();
  endtask

  // A held line that ends a direct run resets the run, so the fourth direct line
  // after it still goes ahead of a held line. The port is released at either
  // parity of the cycles that the fourth line has waited in the slice.
  task automatic direct_before_held(int s, int phase);
    int p;
    int other;
    int held_first;
    int held_late;
    int sibling [2];
    int direct [4];
    int waiting;
    bit [30:0] addr;
    longint start;
    string order;
    p = s / 2;
    other = s ^ 1;
    note($sformatf("slice %0d: direct line behind a stalled port, held tag arriving, release at parity %0d", s, phase));
    knobs_fast(8);

    // Warm one tag line
    addr = make_addr(70, 72, 0);
    push_request(s, 1'b0, good_keyid(s, addr), addr);
    wait_idle(4000);

    // End any direct run with a held line
    mem_hold[s] = 1;
    addr = make_addr(71 + phase, 74 + 2 * phase, 1);
    present_read(s, good_keyid(s, addr), addr, 2, held_first);
    wait_line_in(s, held_first, "first held line");
    clk_cycles(20);
    mem_hold[s] = 0;
    wait_idle(4000);

    // Hold a second line for its tag
    mem_hold[s] = 1;
    addr = make_addr(71 + phase, 75 + 2 * phase, 2);
    present_read(s, good_keyid(s, addr), addr, 2, held_late);
    wait_line_in(s, held_late, "second held line");
    clk_cycles(20);

    // Fill the port's output queue with two lines of the sibling slice
    fab_hold[p] = 1;
    for (int k = 0; k < 2; k++)
      present_read(other, KID_PLAIN, make_addr(70, 72, 5 + k), 2, sibling[k]);
    for (int k = 0; k < 2; k++)
      wait_line_in(other, sibling[k], "sibling line");
    clk_cycles(20);

    // Send four direct lines, so that the last one waits in the verify unit
    order_log[s].delete();
    order_on = 1;
    for (int k = 0; k < 4; k++) begin
      addr = make_addr(70, 72, 1 + k);
      present_read(s, good_keyid(s, addr), addr, 30, direct[k]);
    end
    for (int k = 0; k < 4; k++)
      wait_line_in(s, direct[k], "direct line");
    waiting = direct[0];
    for (int k = 1; k < 4; k++)
      if (rq_line_edge[s][direct[k]] > rq_line_edge[s][waiting])
        waiting = direct[k];

    // Deliver the held line's tag while the port is still stalled
    mem_hold[s] = 0;
    start = cyc;
    while (fetches_out(s) != 0 && cyc - start <= 2000)
      @(negedge clk);
    clk_cycles(40);

    // Release the port at the chosen parity
    while ((cyc - rq_line_edge[s][waiting]) % 2 != phase)
      @(negedge clk);
    note($sformatf("slice %0d: port %0d released %0d cycles after line %0d arrived", s, p,
                   cyc - rq_line_edge[s][waiting], waiting));
    fab_hold[p] = 0;
    wait_idle(4000);
    order_on = 0;

    // Expect the four direct lines first, the held line last
    order = "";
    foreach (order_log[s][i])
      order = {order, $sformatf(" %0d", order_log[s][i])};
    if (order_log[s].size() != 5 || order_log[s][4] != held_late)
      fail($sformatf("slice %0d returned lines%s after the stall, expected the direct lines %0d %0d %0d %0d before held line %0d",
                     s, order, direct[0], direct[1], direct[2], direct[3], held_late));
    else
      note($sformatf("slice %0d returned lines%s, held line %0d last", s, order, held_late));
  endtask

  // A held line waits behind a stalled port with three direct lines ahead of
  // it. Then fab_ready rises for one cycle, which frees one place for the
  // slice, while two more direct lines arrive back to back. Both must come
  // out at every offset between the freed place and their arrival.
  task automatic direct_at_freed_place(int s, int offset);
    int p;
    int other;
    int held_first;
    int held_late;
    int sibling [2];
    int filler [3];
    int pair [2];
    bit [30:0] addr;
    longint start;
    p = s / 2;
    other = s ^ 1;
    note($sformatf("slice %0d: two direct lines around one freed place, offset %0d", s, offset));
    knobs_fast(8);

    // Warm one tag line
    addr = make_addr(76, 78, 0);
    push_request(s, 1'b0, good_keyid(s, addr), addr);
    wait_idle(4000);

    // End any direct run with a held line
    mem_hold[s] = 1;
    addr = make_addr(80 + offset, 80, 1);
    present_read(s, good_keyid(s, addr), addr, 2, held_first);
    wait_line_in(s, held_first, "first held line");
    clk_cycles(20);
    mem_hold[s] = 0;
    wait_idle(4000);

    // Hold a second line for its tag
    mem_hold[s] = 1;
    addr = make_addr(80 + offset, 81, 2);
    present_read(s, good_keyid(s, addr), addr, 2, held_late);
    wait_line_in(s, held_late, "second held line");
    clk_cycles(20);

    // Fill the port's output queue with two lines of the sibling slice
    fab_hold[p] = 1;
    for (int k = 0; k < 2; k++)
      present_read(other, KID_PLAIN, make_addr(76, 78, 5 + k), 2, sibling[k]);
    for (int k = 0; k < 2; k++)
      wait_line_in(other, sibling[k], "sibling line");
    clk_cycles(20);

    // Fill the landing queue and the slice's output register
    for (int k = 0; k < 3; k++)
      present_read(s, KID_PLAIN, make_addr(76, 78, 1 + k), 2, filler[k]);
    for (int k = 0; k < 3; k++)
      wait_line_in(s, filler[k], "direct line ahead");

    // Deliver the held line's tag while the port is stalled
    mem_hold[s] = 0;
    start = cyc;
    while (fetches_out(s) != 0 && cyc - start <= 2000)
      @(negedge clk);
    clk_cycles(40);

    // Queue two direct lines behind their hold
    for (int k = 0; k < 2; k++) begin
      addr = make_addr(76, 78, 3 + k);
      push_request(s, 1'b0, good_keyid(s, addr), addr, 0, 2, 1'b1);
      while (dir_queue.size() != 0) @(negedge clk);
      pair[k] = dir_last_id;
    end
    start = cyc;
    while (!(rq_mask_done[s][pair[0]] && rq_mask_done[s][pair[1]]) && cyc - start <= 2000)
      @(negedge clk);
    clk_cycles(20);

    // Release the pair and pulse fab_ready at the chosen offset
    for (int step = -4; step <= 4; step++) begin
      if (step == 0) begin
        release_hold_of(s, pair[0]);
        release_hold_of(s, pair[1]);
      end
      fab_hold[p] = step != offset;
      @(negedge clk);
    end
    clk_cycles(20);
    fab_hold[p] = 0;

    // Expect every line out
    start = cyc;
    while ((rq_busy[s][pair[0]] || rq_busy[s][pair[1]]) && cyc - start <= 1000)
      @(negedge clk);
    for (int k = 0; k < 2; k++)
      if (rq_busy[s][pair[k]]) begin
        fail($sformatf("slice %0d lost direct line %0d, released with fab_ready high for one cycle at offset %0d",
                       s, pair[k], offset));
        // Forget the lost line so that the run goes on
        rq_busy[s][pair[k]] = 0;
        rq_accepted[s][pair[k]] = 0;
        busy_count--;
      end
    wait_idle(4000);
  endtask

  task automatic test_hold();
    bit [31:0] data;
    bit [30:0] addr;
    int count;
    longint release_edge;
    longint stream_end_edge;

    // Held lines counted in HOLD
    note("held lines in HOLD");
    knobs_fast(8);
    for (int s = 0; s < 4; s++) begin
      mem_hold[s] = 1;
      count = s + 2;
      for (int k = 0; k < count; k++) begin
        addr = make_addr(2, SET_COLD + 4 * s + k, k);
        push_request(s, 1'b0, good_keyid(s, addr), addr);
      end
    end
    while (dir_queue.size() != 0) @(negedge clk);
    clk_cycles(400);
    reg_read(REG_HOLD, data);
    for (int s = 0; s < 4; s++)
      if (data[8*s +: 7] != 7'(s + 2))
        fail($sformatf("HOLD of slice %0d reads %0d, expected %0d", s, data[8*s +: 7], s + 2));
    for (int s = 0; s < 4; s++)
      mem_hold[s] = 0;
    wait_idle(4000);
    clk_cycles(400);
    reg_expect(REG_HOLD, 32'h0, '1);

    // Direct line behind a stalled port and a held line whose tag arrives meanwhile
    for (int s = 0; s < 4; s++)
      for (int phase = 0; phase < 2; phase++)
        direct_before_held(s, phase);

    // A single freed place as two direct lines arrive, with a held line waiting
    for (int s = 0; s < 4; s++)
      for (int offset = -3; offset <= 2; offset++)
        direct_at_freed_place(s, offset);

    // Held line while its port is saturated by direct lines
    note("held line under a saturated port");
    gen_warm_lines = 16;
    knobs_fast(6);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < gen_warm_lines; k++)
        push_request(s, 1'b0, good_keyid(s, make_addr(0, SET_WARM + k, 0)), make_addr(0, SET_WARM + k, 0));
    wait_idle(8000);
    for (int p = 0; p < 2; p++) begin
      knobs_fast(30);
      mem_hold[2 * p] = 1;
      addr = make_addr(9, SET_COLD + 20 + p, 4);
      push_request(2 * p, 1'b0, good_keyid(2 * p, addr), addr, 0, 2);
      while (dir_queue.size() != 0) @(negedge clk);
      clk_cycles(4);
      held_id = 64 * 2 * p + dir_last_id;
      held_out_edge = 0;
      held_fill_edge = 0;
      gen_hot_pct = 0;
      gen_wide_pct = 0;
      gen_write_pct = 0;
      gen_plain_pct = 30;
      gen_subs = 4'b0011 << (2 * p);
      gen_rotate = 1;
      gen_next_sub = 2 * p;
      gen_on = 1;
      clk_cycles(300);
      reg_read(REG_HOLD, data);
      if (data[16*p +: 7] == 0)
        fail($sformatf("HOLD shows no held line in slice %0d", 2 * p));
      mem_hold[2 * p] = 0;
      release_edge = cyc;
      clk_cycles(1500);
      gen_on = 0;
      stream_end_edge = cyc;
      if (held_out_edge == 0 || held_fill_edge == 0)
        fail($sformatf("held line of slice %0d did not leave in 1500 cycles of a saturated port", 2 * p));
      else if (held_out_edge - held_fill_edge > 200)
        fail($sformatf("held line of slice %0d starved for %0d cycles after its fill behind %0d direct lines",
                       2 * p, held_out_edge - held_fill_edge, held_lines_passed));
      if (held_out_edge != 0 && held_fill_edge != 0)
        note($sformatf("tag line filled %0d cycles after its release, held line left %0d cycles after the fill behind %0d lines of its port, stream stopped %0d cycles after the release",
                       held_fill_edge - release_edge, held_out_edge - held_fill_edge, held_lines_passed,
                       stream_end_edge - release_edge));
      stop_traffic(20000);
      held_id = -1;
      gen_rotate = 0;
      gen_plain_pct = 0;
    end
  endtask

  task automatic test_workload();
    bit [30:0] addr;
    real interval;
    int count;

    // Warm the lines of every slice
    note("warm-up");
    gen_warm_lines = 32;
    knobs_fast(6);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < gen_warm_lines; k++)
        push_request(s, 1'b1, KID_A, make_addr(0, SET_WARM + k, k % 8));
    wait_idle(10000);
    clk_cycles(60);

    // Request interval of one slice
    note("request stream into slice 0");
    gen_hot_pct = 0;
    gen_wide_pct = 0;
    gen_write_pct = 0;
    gen_subs = 4'b0001;
    knobs_fast(4);
    log_on = 1;
    log_slice = 0;
    accept_log.delete();
    fab_log.delete();
    gen_on = 1;
    clk_cycles(1200);
    gen_on = 0;
    log_on = 0;
    wait_idle(4000);
    count = accept_log.size();
    if (count > 300) begin
      interval = real'(accept_log[count - 51] - accept_log[100]) / real'(count - 151);
      $display("FIGURE request_interval_cycles %0.2f", interval);
      note($sformatf("%0d requests accepted, window from request 100 to %0d", count, count - 51));
      if (interval > 2.05)
        note("slice takes requests slower than one every two cycles");
    end else begin
      fail($sformatf("only %0d requests accepted into slice 0", count));
    end

    // Verify interval with lines offered every cycle
    note("line stream into slice 0");
    cph_hold[0] = 1;
    for (int k = 0; k < 60; k++) begin
      addr = make_addr(0, SET_WARM + (k % gen_warm_lines), k % 8);
      push_request(0, 1'b0, good_keyid(0, addr), addr, 0, 0);
    end
    while (dir_queue.size() != 0) @(negedge clk);
    while (line_pool[0].size() != 60) @(negedge clk);
    clk_cycles(40);
    log_on = 1;
    fab_log.delete();
    cph_hold[0] = 0;
    wait_idle(4000);
    log_on = 0;
    count = fab_log.size();
    if (count == 60) begin
      interval = real'(fab_log[54] - fab_log[5]) / 49.0;
      $display("FIGURE verify_interval_cycles %0.2f", interval);
    end else begin
      fail($sformatf("%0d of 60 lines left slice 0", count));
    end

    // Both slices of each port in phase with a miss in the stream
    for (int p = 0; p < 2; p++) begin
      note($sformatf("slices %0d and %0d at full rate with a tag miss", 2 * p, 2 * p + 1));
      knobs_fast(36);
      mem_delay_min = 60;
      mem_delay_max = 60;
      cph_delay_extra[2 * p] = 1;
      measure_on = 1;
      gen_subs = 4'b0011 << (2 * p);
      gen_rotate = 1;
      gen_next_sub = 2 * p;
      gen_plain_pct = 10;
      gen_on = 1;
      clk_cycles(500);
      gen_on = 0;
      while (req_valid) @(negedge clk);
      addr = make_addr(5, SET_COLD + 30 + p, 2);
      push_request(2 * p, 1'b0, good_keyid(2 * p, addr), addr);
      while (dir_queue.size() != 0) @(negedge clk);
      gen_on = 1;
      clk_cycles(800);
      stop_traffic(8000);
      cph_delay_extra[2 * p] = 0;

      // Release a batch of lines on both slices at once
      cph_hold[2 * p] = 1;
      cph_hold[2 * p + 1] = 1;
      for (int k = 0; k < 40; k++)
        for (int s = 2 * p; s < 2 * p + 2; s++) begin
          if (k == 20 && s == 2 * p)
            addr = make_addr(6, SET_COLD + 32 + p, 1);
          else
            addr = make_addr(0, SET_WARM + (k % gen_warm_lines), (k + s) % 8);
          push_request(s, 1'b0, good_keyid(s, addr), addr, 0, 0);
        end
      while (dir_queue.size() != 0) @(negedge clk);
      while (line_pool[2 * p].size() + line_pool[2 * p + 1].size() != 80) @(negedge clk);
      clk_cycles(40);
      cph_hold[2 * p] = 0;
      cph_hold[2 * p + 1] = 0;
      wait_idle(4000);
      measure_on = 0;
      gen_rotate = 0;
      gen_plain_pct = 0;
    end

    // Mixed traffic for activity
    note("mixed traffic on every slice");
    knobs_fast(12);
    gen_write_pct = 30;
    gen_on = 1;
    clk_cycles(8000);
    stop_traffic(8000);
  endtask

  // Late-line case on one port. Role 0 is the slice of the late line and role 1
  // its sibling. Edges count from the late line's cph_line_ transfer, and the
  // lines are listed in request order.
  localparam int PAIR_LINES = 7;
  localparam int PAIR_ROLE [7]    = '{0, 1, 0, 0, 1, 1, 0};
  localparam int PAIR_ID [7]      = '{11, 58, 21, 12, 13, 48, 41};
  localparam int PAIR_EDGE [7]    = '{-7, 0, -3, 0, 2, -13, -9};
  localparam bit PAIR_HELD [7]    = '{0, 0, 0, 0, 0, 1, 1};
  localparam bit PAIR_REFUSED [7] = '{0, 0, 0, 1, 0, 0, 0};
  localparam int PAIR_FILL [2]    = '{-10, -8};
  localparam int PAIR_MOVES [3]   = '{0, -1, 1};

  // In the failing case the fetches are at -15 (sibling) and -14 (late). An
  // idle slice fetches on alternate edges only, so both cannot be met. The
  // sibling's read is accepted at -25, on an edge of the other parity from
  // fetch edges, which puts the fetches at -16 and -14 and the sibling's
  // masks out at -14 for its held line at -13.
  localparam int PAIR_ACCEPT = -25;

  typedef int pair_order_t [$];

  function automatic string pair_edge(longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // Sort the lines of a case by an edge
  function automatic pair_order_t pair_sort(longint key [PAIR_LINES]);
    pair_order_t order;
    int k;
    for (int n = 0; n < PAIR_LINES; n++) begin
      k = 0;
      while (k < order.size() && key[order[k]] <= key[n])
        k++;
      order.insert(k, n);
    end
    return order;
  endfunction

  // Both slices of a port hold a line for its tag, and the two tags return
  // close together while both slices take direct lines. The sibling's lines
  // and fill move by shift cycles against the late slice, both fills move by
  // fill_move, and turn_late gives the port's next held turn to the late slice.
  task automatic held_pair_case(int p, bit swap, int shift, int fill_move, bit turn_late, int fetch_parity,
                                int index);
    int late;
    int sibling;
    int first_held;
    int slice [PAIR_LINES];
    int at [PAIR_LINES];
    int fill [2];
    longint key [PAIR_LINES];
    pair_order_t order;
    int latency;
    bit [30:0] addr;
    bit pending;
    bit off_plan;
    longint accept_edge;
    longint start;
    string text;
    late = 2 * p + int'(swap);
    sibling = late ^ 1;
    note($sformatf("case %0d: port %0d, late line in slice %0d, slice %0d moved by %0d, fills moved by %0d, held turn with slice %0d",
                   index, p, late, sibling, shift, fill_move, turn_late ? late : sibling));
    knobs_fast(2);
    mem_delay_min = 0;
    mem_delay_max = 0;
    measure_on = 1;
    for (int n = 0; n < PAIR_LINES; n++) begin
      slice[n] = PAIR_ROLE[n] == 0 ? late : sibling;
      at[n] = PAIR_EDGE[n] + (PAIR_ROLE[n] == 1 ? shift : 0);
    end
    fill[0] = PAIR_FILL[0] + fill_move;
    fill[1] = PAIR_FILL[1] + fill_move + shift;

    // Pass a held line of the other slice, which hands the next held turn over
    first_held = turn_late ? sibling : late;
    addr = make_addr(150 + index, SET_PAIR_COLD + index % 8, 7);
    push_request(first_held, 1'b0, good_keyid(first_held, addr), addr);
    wait_idle(4000);

    // Run four direct lines through each slice, so that a held line waiting
    // in a slice takes the next turn there, as in a full-rate stream
    for (int n = 0; n < 4; n++)
      for (int s = 2 * p; s < 2 * p + 2; s++) begin
        addr = make_addr(0, SET_PAIR, n);
        push_request(s, 1'b0, good_keyid(s, addr), addr, 0, 2);
      end
    wait_idle(4000);

    // Queue the direct reads behind their holds
    for (int n = 0; n < PAIR_LINES; n++)
      if (!PAIR_HELD[n]) begin
        addr = make_addr(0, SET_PAIR, 1 + n);
        push_request(slice[n], 1'b0, PAIR_REFUSED[n] ? KID_BAD : good_keyid(slice[n], addr), addr, 0, 2, 1'b1,
                     1'b0, PAIR_ID[n]);
      end
    while (dir_queue.size() != 0) @(negedge clk);
    clk_cycles(60);

    // Script the lines and fills from the sibling's accept edge
    accept_edge = cyc + 4;
    if ((accept_edge + fetch_parity) % 2 == 0)
      accept_edge++;
    plan_zero = accept_edge - PAIR_ACCEPT - shift;
    plan_events.delete();
    for (int n = 0; n < PAIR_LINES; n++)
      plan_events.push_back('{slice[n], PAIR_ID[n], at[n]});
    plan_events.push_back('{late, -1, fill[0]});
    plan_events.push_back('{sibling, -1, fill[1]});
    for (int s = 0; s < 4; s++) begin
      plan_fetch_edge[s] = 0;
      plan_fill_edge[s] = 0;
    end
    mem_hold[late] = 1;
    mem_hold[sibling] = 1;
    plan_on = 1;

    // Miss in both slices, the sibling first
    for (int n = 0; n < PAIR_LINES; n++)
      if (PAIR_HELD[n]) begin
        addr = make_addr(90 + index, SET_PAIR_COLD + index % 8, n);
        push_request(slice[n], 1'b0, good_keyid(slice[n], addr), addr,
                     PAIR_ROLE[n] == 1 ? int'(accept_edge - last_dir_edge) : 1, 0, 1'b1, 1'b0, PAIR_ID[n]);
      end
    while (dir_queue.size() != 0) @(negedge clk);

    // Wait for every line of the case
    start = cyc;
    do begin
      @(negedge clk);
      pending = 0;
      for (int n = 0; n < PAIR_LINES; n++)
        pending |= rq_busy[slice[n]][PAIR_ID[n]];
    end while (pending && cyc - start <= 1000);
    if (pending)
      fail($sformatf("case %0d: lines still in flight 1000 cycles after the held reads", index));

    // Let go of whatever the plan missed
    mem_hold[late] = 0;
    mem_hold[sibling] = 0;
    release_holds(late);
    release_holds(sibling);
    wait_idle(4000);
    plan_on = 0;
    measure_on = 0;

    // Report the edges, and whether they kept to the plan
    off_plan = plan_fill_edge[late] - plan_zero != fill[0] || plan_fill_edge[sibling] - plan_zero != fill[1];
    note($sformatf("slice %0d fetched at %s and filled at %s, slice %0d fetched at %s and filled at %s",
                   late, pair_edge(plan_fetch_edge[late] - plan_zero), pair_edge(plan_fill_edge[late] - plan_zero),
                   sibling, pair_edge(plan_fetch_edge[sibling] - plan_zero),
                   pair_edge(plan_fill_edge[sibling] - plan_zero)));
    for (int n = 0; n < PAIR_LINES; n++) begin
      key[n] = rq_line_edge[slice[n]][PAIR_ID[n]] - plan_zero;
      off_plan |= key[n] != at[n];
    end
    order = pair_sort(key);
    text = "cph_line_ transfers at";
    foreach (order[i]) begin
      text = {text, $sformatf(" %s with %0d.%0d", pair_edge(key[order[i]]), slice[order[i]], PAIR_ID[order[i]])};
      if (PAIR_HELD[order[i]])
        text = {text, " (held)"};
      if (i < order.size() - 1)
        text = {text, ","};
    end
    note(text);
    if (off_plan)
      note("cph_line_ or rd_ edges moved off the plan");

    // List the lines in their order on fab_
    for (int n = 0; n < PAIR_LINES; n++)
      key[n] = rq_offer_edge[slice[n]][PAIR_ID[n]] - plan_zero;
    order = pair_sort(key);
    text = $sformatf("fab_valid[%0d] rose after", p);
    foreach (order[i]) begin
      text = {text, $sformatf(" %s with %0d.%0d", pair_edge(key[order[i]]), slice[order[i]], PAIR_ID[order[i]])};
      if (i < order.size() - 1)
        text = {text, ","};
    end
    note(text);

    // Count the direct lines that fab_present timed
    for (int n = 0; n < PAIR_LINES; n++) begin
      latency = int'(rq_offer_edge[slice[n]][PAIR_ID[n]] - rq_line_edge[slice[n]][PAIR_ID[n]]);
      if (PAIR_HELD[n] && rq_timed[slice[n]][PAIR_ID[n]])
        fail($sformatf("case %0d: held line %0d.%0d was timed as a direct line", index, slice[n], PAIR_ID[n]));
      else if (!PAIR_HELD[n] && !rq_timed[slice[n]][PAIR_ID[n]])
        fail($sformatf("case %0d: direct line %0d.%0d was not timed", index, slice[n], PAIR_ID[n]));
      else if (!PAIR_HELD[n]) begin
        pair_timed++;
        if (latency > pair_worst)
          pair_worst = latency;
      end
    end
  endtask

  task automatic test_held_pair();
    bit [30:0] addr;
    int fetch_parity;
    int index;

    // Warm the tag line of the direct reads and note the parity of fetch edges
    note("warm-up");
    knobs_fast(8);
    for (int s = 0; s < 4; s++)
      plan_fetch_edge[s] = 0;
    plan_zero = 0;
    plan_on = 1;
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(0, SET_PAIR, 0);
      push_request(s, 1'b0, good_keyid(s, addr), addr);
    end
    wait_idle(4000);
    plan_on = 0;
    fetch_parity = int'(plan_fetch_edge[0] % 2);
    clk_cycles(40);

    // Run the listed case first, then its variants
    index = 0;
    for (int p = 0; p < 2; p++)
      for (int swap = 0; swap < 2; swap++)
        foreach (PAIR_MOVES[i])
          foreach (PAIR_MOVES[j])
            for (int turn_late = 0; turn_late < 2; turn_late++) begin
              held_pair_case(p, 1'(swap), PAIR_MOVES[i], PAIR_MOVES[j], 1'(turn_late), fetch_parity, index);
              index++;
            end
    note($sformatf("%0d direct lines timed in %0d cases, worst %0d cycles", pair_timed, index, pair_worst));
  endtask

  // Held lines in both slices of a port, released into two streams of direct
  // lines. Edges count from plan_zero, on which slice 2p takes a direct line.
  // A line that cph_line_ready holds back moves the rest of its stream.
  localparam int BURST_FIRST   = -40;
  localparam int BURST_LAST    = 24;
  localparam int BURST_LINES   = (BURST_LAST - BURST_FIRST) / 2 + 1;
  localparam int BURST_FILL    = -33;
  localparam int BURST_HELD_ID = 48;

  // Tag line returns of the failing trace, slice 2 with six held lines and
  // slice 3 with four, with slice 3's direct lines one edge after slice 2's
  localparam int TRACE_FILLS_LOW [6]  = '{-33, -31, -27, -23, -19, -15};
  localparam int TRACE_FILLS_HIGH [4] = '{-31, -29, -25, -21};

  typedef int burst_fills_t [$];

  task automatic held_burst_case(int p, int offset, int parity, burst_fills_t fills_low, burst_fills_t fills_high,
                                 int index, string spacing);
    int slice [2];
    int count [2];
    burst_fills_t fills [2];
    burst_fills_t edges;
    int planned;
    int latency;
    int worst;
    int worst_slice;
    int worst_id;
    int timed;
    int lines_waited;
    int fills_waited;
    int id;
    bit [30:0] addr;
    bit [30:0] held_addr [2][6];
    bit [32:0] key;
    bit pending;
    longint start;
    longint stream_end;
    longint last_held;
    string phase;
    string text;
    slice[0] = 2 * p;
    slice[1] = 2 * p + 1;
    fills[0] = fills_low;
    fills[1] = fills_high;
    count[0] = fills_low.size();
    count[1] = fills_high.size();
    phase = offset == 0 ? "on the same edge" : "one edge apart";
    note($sformatf("case %0d: port %0d, %0d held in slice %0d and %0d in slice %0d, tag lines %s, direct lines %s, plan parity %0d",
                   index, p, count[0], slice[0], count[1], slice[1], spacing, phase, parity));
    knobs_fast(2);
    mem_delay_min = 0;
    mem_delay_max = 0;
    measure_on = 1;

    // Park the held reads' lines in the hold buffers, every third one with a bad MAC
    mem_hold[slice[0]] = 1;
    mem_hold[slice[1]] = 1;
    for (int k = 0; k < 6; k++)
      for (int r = 0; r < 2; r++)
        if (k < count[r]) begin
          held_addr[r][k] = make_addr(300 + index, SET_BURST_COLD + k, k);
          push_request(slice[r], 1'b0, good_keyid(slice[r], held_addr[r][k]), held_addr[r][k], 0, 2, 1'b0,
                       k % 3 == 1, BURST_HELD_ID + k);
        end
    while (dir_queue.size() != 0) @(negedge clk);
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < count[r]; k++)
        wait_line_in(slice[r], BURST_HELD_ID + k, $sformatf("case %0d: held read", index));

    // Queue the direct reads behind their holds, unchecked and checked in turn
    for (int k = 0; k < BURST_LINES; k++)
      for (int r = 0; r < 2; r++) begin
        addr = make_addr(0, SET_BURST_WARM, k % 8);
        if (k % 2 == 0)
          push_request(slice[r], 1'b0, KID_PLAIN, addr, 0, 2, 1'b1, 1'b0, k);
        else
          push_request(slice[r], 1'b0, good_keyid(slice[r], addr), addr, 0, 2, 1'b1, k % 8 == 3, k);
      end
    while (dir_queue.size() != 0) @(negedge clk);
    start = cyc;
    do begin
      @(negedge clk);
      pending = 0;
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < BURST_LINES; k++)
          pending |= !rq_mask_done[slice[r]][k];
    end while (pending && cyc - start <= 2000);
    if (pending)
      fail($sformatf("case %0d: masks of the direct reads not sent after 2000 cycles", index));
    clk_cycles(20);

    // Script the direct streams and the tag line returns
    plan_zero = cyc + 4 - BURST_FIRST;
    if (plan_zero % 2 != parity)
      plan_zero++;
    plan_events.delete();
    fill_plan.delete();
    fill_edge.delete();
    for (int r = 0; r < 2; r++) begin
      plan_streams[slice[r]].delete();
      stream_last[slice[r]] = -1;
      for (int k = 0; k < BURST_LINES; k++)
        plan_streams[slice[r]].push_back('{slice[r], k, BURST_FIRST + 2 * k + (r == 1 ? offset : 0)});
      for (int k = 0; k < count[r]; k++)
        fill_plan[line_key(slice[r], tag_line(tag_base_model, held_addr[r][k]))] = fills[r][k];
    end
    mem_hold[slice[0]] = 0;
    mem_hold[slice[1]] = 0;
    plan_on = 1;

    // Wait for every line of the case
    start = cyc;
    do begin
      @(negedge clk);
      pending = 0;
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < BURST_LINES; k++)
          pending |= rq_busy[slice[r]][k];
        for (int k = 0; k < count[r]; k++)
          pending |= rq_busy[slice[r]][BURST_HELD_ID + k];
      end
    end while (pending && cyc - start <= 1000);
    if (pending)
      fail($sformatf("case %0d: lines still in flight 1000 cycles after the plan started", index));
    release_holds(slice[0]);
    release_holds(slice[1]);
    wait_idle(4000);
    plan_on = 0;
    measure_on = 0;
    fill_plan.delete();

    // Time the direct lines, and count those that cph_line_ready held back
    worst = 0;
    worst_slice = slice[0];
    worst_id = 0;
    timed = 0;
    lines_waited = 0;
    stream_end = 0;
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < BURST_LINES; k++) begin
        planned = BURST_FIRST + 2 * k + (r == 1 ? offset : 0);
        if (k > 0 && rq_line_edge[slice[r]][k - 1] - plan_zero + 2 > planned)
          planned = int'(rq_line_edge[slice[r]][k - 1] - plan_zero) + 2;
        if (rq_line_edge[slice[r]][k] - plan_zero != planned)
          lines_waited++;
        if (rq_line_edge[slice[r]][k] > stream_end)
          stream_end = rq_line_edge[slice[r]][k];
        latency = int'(rq_offer_edge[slice[r]][k] - rq_line_edge[slice[r]][k]);
        if (!rq_timed[slice[r]][k]) begin
          fail($sformatf("case %0d: direct line %0d.%0d was not timed", index, slice[r], k));
        end else begin
          timed++;
          if (latency > worst) begin
            worst = latency;
            worst_slice = slice[r];
            worst_id = k;
          end
        end
      end

    // Expect each held line after its own tag line, and never timed
    last_held = 0;
    fills_waited = 0;
    text = "";
    for (int r = 0; r < 2; r++) begin
      edges.delete();
      for (int k = 0; k < count[r]; k++) begin
        id = BURST_HELD_ID + k;
        key = line_key(slice[r], tag_line(tag_base_model, held_addr[r][k]));
        if (rq_timed[slice[r]][id])
          fail($sformatf("case %0d: held line %0d.%0d was timed as a direct line", index, slice[r], id));
        if (!fill_edge.exists(key)) begin
          fail($sformatf("case %0d: tag line of held read %0d.%0d was not returned", index, slice[r], id));
          continue;
        end
        if (rq_offer_edge[slice[r]][id] <= fill_edge[key])
          fail($sformatf("case %0d: line %0d.%0d reached fab_ at %s, before its tag line returned at %s",
                         index, slice[r], id, pair_edge(rq_offer_edge[slice[r]][id] - plan_zero),
                         pair_edge(fill_edge[key] - plan_zero)));
        if (rq_offer_edge[slice[r]][id] > last_held)
          last_held = rq_offer_edge[slice[r]][id];
        edges.push_back(int'(fill_edge[key] - plan_zero));
      end
      edges.sort();
      if (r == 1)
        text = {text, ","};
      text = {text, $sformatf(" slice %0d at", slice[r])};
      foreach (edges[k]) begin
        text = {text, $sformatf(" %s", pair_edge(edges[k]))};
        if (k < fills[r].size() && edges[k] != fills[r][k])
          fills_waited++;
      end
    end
    if (index < 2 || fills_waited != 0)
      note($sformatf("tag lines returned in%s", text));
    burst_lines_waited += lines_waited;
    burst_fills_waited += fills_waited;
    burst_timed += timed;
    if (worst > burst_worst)
      burst_worst = worst;
    note($sformatf("case %0d: worst %0d cycles over %0d direct lines (%0d.%0d from %s), %0d moved by cph_line_ready, last direct line in at %s, last held line out at %s",
                   index, worst, timed, worst_slice, worst_id, pair_edge(rq_line_edge[worst_slice][worst_id] - plan_zero),
                   lines_waited, pair_edge(stream_end - plan_zero), pair_edge(last_held - plan_zero)));
  endtask

  task automatic test_held_burst();
    burst_fills_t low;
    burst_fills_t high;
    bit [30:0] addr;
    int index;

    // Warm the tag line of the checked direct reads
    note("warm-up");
    knobs_fast(8);
    for (int s = 0; s < 4; s++) begin
      addr = make_addr(0, SET_BURST_WARM, 0);
      push_request(s, 1'b0, good_keyid(s, addr), addr);
    end
    wait_idle(4000);
    clk_cycles(40);

    // Run the failing trace first, at both parities of the plan
    index = 0;
    for (int parity = 0; parity < 2; parity++) begin
      low.delete();
      high.delete();
      foreach (TRACE_FILLS_LOW[k])
        low.push_back(TRACE_FILLS_LOW[k]);
      foreach (TRACE_FILLS_HIGH[k])
        high.push_back(TRACE_FILLS_HIGH[k]);
      held_burst_case(1, 1, parity, low, high, index, "as in the trace");
      index++;
    end

    // Sweep the counts, the spacing of the tag lines and the phase of the streams
    for (int p = 0; p < 2; p++)
      for (int offset = 0; offset < 2; offset++)
        for (int spacing = 0; spacing < 3; spacing++)
          for (int count_low = 1; count_low <= 6; count_low++)
            for (int count_high = 1; count_high <= 6; count_high++) begin
              low.delete();
              high.delete();
              for (int k = 0; k < count_low; k++)
                low.push_back(BURST_FILL + k * (2 + spacing));
              for (int k = 0; k < count_high; k++)
                high.push_back(BURST_FILL + spacing + k * (2 + spacing));
              held_burst_case(p, offset, (count_low + count_high + spacing) % 2, low, high, index,
                              $sformatf("%0d edges apart in a slice and %0d between the slices", 2 + spacing, spacing));
              index++;
            end

    note($sformatf("%0d direct lines timed in %0d cases, worst %0d cycles, %0d lines held by cph_line_ready, %0d tag lines off their edge",
                   burst_timed, index, burst_worst, burst_lines_waited, burst_fills_waited));
    if (burst_timed == 0)
      fail("no direct line of the held bursts was timed");
    $display("FIGURE held_burst_latency_cycles %0d", burst_worst);
  endtask

  // Start-up

  initial begin
    // Read the run settings
    $timeformat(-9, 1, " ns", 0);
    test_name = "directed";
    seed = 1;
    clk_period = 0.892;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed * 7919 + test_name.len()));
    hclk_jitter = test_name == "random" && seed % 3 == 0;
    hclk_phase = 0.371 + 0.113 * (seed % 5);
    watchdog_ns = 400_000;

    // Clear the bench state before any clock edge
    errors = 0;
    cyc = 0;
    hcyc = 0;
    engine_on = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    req_valid = 0;
    req_sub = '0;
    req_id = '0;
    req_write = 0;
    req_keyid = '0;
    req_addr = '0;
    tag_ready = '0;
    rd_valid = '0;
    rd_tid = '0;
    rd_uerr = '0;
    rd_data = '0;
    cph_mask_ready = '0;
    cph_line_valid = '0;
    cph_line_id = '0;
    cph_line_mac = '0;
    cph_line_data = '0;
    cph_wmac_valid = '0;
    cph_wmac_id = '0;
    cph_wmac_mac = '0;
    fab_ready = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    hready_low = 0;
    address_hold_cycles = 0;
    interconnect_on = 0;
    hresetn_between_edges = 0;
    slave_data_phase = 0;
    nxt_rst_n = 0;
    nxt_req_valid = 0;
    nxt_req_sub = '0;
    nxt_req_id = '0;
    nxt_req_write = 0;
    nxt_req_keyid = '0;
    nxt_req_addr = '0;
    nxt_tag_ready = '0;
    nxt_rd_valid = '0;
    nxt_rd_tid = '0;
    nxt_rd_uerr = '0;
    nxt_rd_data = '0;
    nxt_cph_mask_ready = '0;
    nxt_cph_line_valid = '0;
    nxt_cph_line_id = '0;
    nxt_cph_line_mac = '0;
    nxt_cph_line_data = '0;
    nxt_cph_wmac_valid = '0;
    nxt_cph_wmac_id = '0;
    nxt_cph_wmac_mac = '0;
    nxt_fab_ready = '0;
    nxt_hresetn = 0;
    nxt_hsel = 0;
    nxt_haddr = '0;
    nxt_htrans = '0;
    nxt_hwrite = 0;
    nxt_hsize = 3'd2;
    nxt_hwdata = '0;
    nxt_hready = 1;
    ahb_request = 0;
    dump_request = 0;
    quiet_active = 0;
    quiet_last = 0;
    quiet_walk_active = 0;
    for (int k = 0; k < 256; k++) begin
      policy[k] = '0;
      key_table[k] = '0;
      key_uncertain[k] = 0;
      key_candidate[k] = '0;
      key_block[k] = 0;
      key_loaded[k] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      mem_hold[s] = 0;
      cph_hold[s] = 0;
      cph_delay_extra[s] = 0;
      tag_block[s] = 0;
      last_wmac_edge[s] = -1000;
      last_line_edge[s] = -1000;
      for (int i = 0; i < 64; i++) begin
        rq_busy[s][i] = 0;
        rq_accepted[s][i] = 0;
        rq_hold[s][i] = 0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      fab_ready_low_edge[p] = 0;
      fab_seen[p] = 0;
      fab_hold[p] = 0;
    end
    model_core_reset();
    unit_model = 0;
    tag_base_model = 3'd7;
    busy_count = 0;
    gen_on = 0;
    gen_rotate = 0;
    gen_next_sub = 0;
    gen_subs = 4'b1111;
    gen_write_pct = 30;
    gen_refuse_pct = 0;
    gen_badkey_pct = 0;
    gen_badmac_pct = 0;
    gen_plain_pct = 0;
    gen_hot_pct = 20;
    gen_wide_pct = 60;
    gen_warm_lines = 32;
    measure_on = 0;
    req_forbidden = 0;
    block_after_fetch = 0;
    capture_on = 0;
    log_on = 0;
    log_slice = 0;
    lat_max = 0;
    lat_count = 0;
    held_id = -1;
    held_out_edge = 0;
    held_fill_edge = 0;
    held_port_mark = 0;
    held_lines_passed = 0;
    order_on = 0;
    plan_on = 0;
    plan_zero = 0;
    pair_timed = 0;
    pair_worst = 0;
    burst_timed = 0;
    burst_worst = 0;
    burst_lines_waited = 0;
    burst_fills_waited = 0;
    for (int s = 0; s < 4; s++)
      stream_last[s] = -1;
    port_lines[0] = 0;
    port_lines[1] = 0;
    last_dir_edge = 0;
    dir_last_sub = -1;
    dir_last_id = -1;
    fetch_count = 0;
    writeback_count = 0;
    tag_log_on = 0;
    for (int s = 0; s < 4; s++)
      fetch_peak[s] = 0;
    fab_count = 0;
    poison_count = 0;
    rst_request = 0;
    rst_active = 1;
    power_on = 1;
    rst_assert_edge = 0;
    rst_assert_hcyc = 0;
    ahb_done_hcyc = 0;
    walk_pending = 0;
    walk_first_edge = 0;
    walk_cycles_last = 0;
    rst_length = test_name == "reset_sweep" ? 16 : 24;
    knobs_fast(8);
    clk = 0;
    hclk = 0;
    note($sformatf("seed %0d, clk period %0.3f ns, hclk phase %0.3f ns%s", seed, clk_period, hclk_phase,
                   hclk_jitter ? " with jitter" : ""));
    engine_on = 1;

    // Clocks
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever begin
          hclk = 1;
          #(hclk_jitter ? 1.25 + 0.001 * $urandom_range(0, 60) - 0.030 : 1.25);
          hclk = 0;
          #(hclk_jitter ? 1.25 + 0.001 * $urandom_range(0, 60) - 0.030 : 1.25);
        end
      end
      ahb_serve();
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL watchdog after %0d ns in %s", watchdog_ns, test_name);
        $finish;
      end
    join_none

    // Release hresetn, at its minimum length in the reset sweep
    repeat (test_name == "reset_sweep" ? 7 : 11)
      @(negedge hclk);
    nxt_hresetn = 1;
    while (rst_active) @(negedge clk);
    while (walk_pending) @(negedge clk);
    note($sformatf("out of reset, walk took %0d cycles", walk_cycles_last));

    // Run the test
    if (test_name != "directed") begin
      bring_up();
      clear_sticky();
    end

    // Run each step of a comma-separated list in order
    begin
      string step_name;
      int    start;
      start = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          step_name = test_name.substr(start, k - 1);
          start = k + 1;
          case (step_name)
            "directed":     test_directed();
            "random":       test_random();
            "errors":       test_errors();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "reset_sweep":  test_reset_sweep();
            "flush":        test_flush();
            "hold":         test_hold();
            "workload":     test_workload();
            "held_pair":    test_held_pair();
            "held_burst":   test_held_burst();
            default:        fail($sformatf("unknown test %s", step_name));
          endcase
        end
      end
    end
    bring_up();
    latency_probe();

    // Verdict
    stop_traffic(20000);
    note($sformatf("%0d lines returned, %0d poisoned, %0d fetches, %0d writebacks, %0d direct lines timed",
                   fab_count, poison_count, fetch_count, writeback_count, lat_count));
    if (lat_count == 0)
      fail("no direct line was timed");
    $display("FIGURE return_latency_cycles %0d", lat_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
