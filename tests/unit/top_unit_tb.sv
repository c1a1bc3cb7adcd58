// Top-level unit test

`timescale 1ps / 1ps

// Slice stand-in. It stands for the hardened slice so that the top's own
// logic can be checked alone, and it is never part of the design.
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

  logic         stall_requests = 1'b0;
  logic         stall_keys = 1'b0;
  logic [47:0]  received [$];
  logic [135:0] keys [$];
  logic [519:0] lines [$];
  logic [519:0] inputs [$];
  logic [551:0] arrivals [$];
  int           flush_timer = -1;
  int           resets_seen = 0;
  logic         pulse_check_fail = 1'b0;
  logic         pulse_refused = 1'b0;
  logic [6:0]   hold_level = 7'd0;
  logic [2:0]   seen_unit;
  logic [2:0]   seen_tag_base;

  // Return model. lines holds lines that may leave now, as {held, poison, id,
  // data}. inputs holds direct lines still to be taken from the cipher side,
  // and arrivals those taken, each with the edge from which it may leave.
  int           edges = 0;
  int           next_input_edge = 0;
  int           transfer_edge [64];
  int           direct_streak = 0;
  int           held_turns = 0;
  logic         credit = 1'b1;
  logic         held_load;
  logic         offer;
  logic         direct_due;
  logic         direct_next;
  int           direct_index;
  int           held_index;
  logic [519:0] line;

  assign scan_out       = scan_in ^ {4{scan_en & test_mode}};
  assign tag_valid      = 1'b0;
  assign tag_write      = 1'b0;
  assign tag_tid        = '0;
  assign tag_addr       = '0;
  assign tag_data       = '0;
  assign rd_ready       = 1'b0;
  assign cph_mask_valid = 1'b0;
  assign cph_mask_id    = '0;
  assign cph_mask_write = 1'b0;
  assign cph_mask_abort = 1'b0;
  assign cph_mask_data  = '0;
  assign cph_line_ready = 1'b0;
  assign cph_wmac_ready = 1'b0;
  assign spare_out      = '0;
  assign sts_hold_count = hold_level;
  assign key_ready      = rst_n && !stall_keys;

  always_ff @(posedge clk) begin
    edges++;
    seen_unit <= cfg_unit;
    seen_tag_base <= cfg_tag_base;
    if (!rst_n) begin
      sreq_ready     <= 1'b0;
      ret_valid      <= 1'b0;
      sts_flush_done <= 1'b0;
      sts_check_fail <= 1'b0;
      sts_refused    <= 1'b0;
      flush_timer    <= -1;
      resets_seen    <= resets_seen + 1;
      credit         = 1'b1;
      direct_streak  = 0;
    end else begin
      // Take a request at most every two cycles
      if (sreq_valid && sreq_ready) begin
        received.push_back({sreq_id, sreq_write, sreq_keyid, sreq_addr, sreq_key_valid, sreq_integrity});
        sreq_ready <= 1'b0;
      end else begin
        sreq_ready <= !stall_requests;
      end

      // Record keys
      if (key_valid && key_ready) begin
        keys.push_back({key_keyid, key_data});
      end

      // Take a line from the cipher side at most every two cycles
      if (inputs.size() != 0 && edges >= next_input_edge) begin
        line = inputs.pop_front();
        transfer_edge[line[517:512]] = edges;
        arrivals.push_back({32'(edges + 2), line});
        next_input_edge = edges + 2;
      end

      // Offer a line as the verify unit does. Direct lines go first, and a
      // held line goes only with a credit, never into the slot of a direct
      // line due at the next edge. After four direct lines in a row a held
      // line with a credit takes the next turn, and the direct line behind
      // it leaves a cycle late.
      held_load = 1'b0;
      if (!ret_valid || ret_ready) begin
        offer = 1'b1;
        direct_due = arrivals.size() != 0 && int'(arrivals[0][551:520]) <= edges;
        direct_next = arrivals.size() != 0 && int'(arrivals[0][551:520]) == edges + 1;
        direct_index = -1;
        held_index = -1;
        foreach (lines[k]) begin
          if (!lines[k][519] && direct_index < 0)
            direct_index = k;
          if (lines[k][519] && held_index < 0)
            held_index = k;
        end
        if (held_index >= 0 && credit && direct_streak == 4) begin
          line = lines[held_index];
          lines.delete(held_index);
          held_load = 1'b1;
          held_turns++;
          if (arrivals.size() != 0 && int'(arrivals[0][551:520]) <= edges + 1) begin
            arrivals[0][551:520] = arrivals[0][551:520] + 32'd1;
            if (next_input_edge < int'(arrivals[0][551:520]))
              next_input_edge = int'(arrivals[0][551:520]);
          end
        end else if (direct_due) begin
          line = arrivals.pop_front()[519:0];
        end else if (direct_index >= 0) begin
          line = lines[direct_index];
          lines.delete(direct_index);
        end else if (held_index >= 0 && credit && !direct_next) begin
          line = lines[held_index];
          lines.delete(held_index);
          held_load = 1'b1;
        end else begin
          offer = 1'b0;
        end
        if (held_load)
          direct_streak = 0;
        else if (offer && direct_streak != 4)
          direct_streak++;
        ret_valid <= offer;
        if (offer)
          {ret_held, ret_poison, ret_id, ret_data} <= line;
      end

      // Keep at most one credit
      credit = ret_held_credit || (credit && !held_load);

      // Finish a flush after a delay that differs per slice
      sts_flush_done <= flush_timer == 0;
      if (cfg_flush) begin
        flush_timer <= 40 + 10 * int'(cfg_slice);
      end else if (flush_timer >= 0) begin
        flush_timer <= flush_timer - 1;
      end

      sts_check_fail   <= pulse_check_fail;
      sts_refused      <= pulse_refused;
      pulse_check_fail <= 1'b0;
      pulse_refused    <= 1'b0;
    end
  end

endmodule

module top_unit_tb;

  localparam int CLK_HALF  = 446;
  localparam int HCLK_HALF = 1250;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [18:0]   scan_in = '0;
  logic [18:0]   scan_out;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [1:0]    req_sub = '0;
  logic [5:0]    req_id = '0;
  logic          req_write = 1'b0;
  logic [7:0]    req_keyid = '0;
  logic [30:0]   req_addr = '0;

  logic [3:0]    tag_valid;
  logic [3:0]    tag_write;
  logic [15:0]   tag_tid;
  logic [123:0]  tag_addr;
  logic [2047:0] tag_data;
  logic [3:0]    rd_ready;
  logic [3:0]    cph_mask_valid;
  logic [23:0]   cph_mask_id;
  logic [3:0]    cph_mask_write;
  logic [3:0]    cph_mask_abort;
  logic [2047:0] cph_mask_data;
  logic [3:0]    cph_line_ready;
  logic [3:0]    cph_wmac_ready;

  logic [1:0]    fab_valid;
  logic [1:0]    fab_ready = 2'b11;
  logic [15:0]   fab_id;
  logic [1:0]    fab_poison;
  logic [1023:0] fab_data;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  int            errors = 0;
  int            core_cycle = 0;
  int            last_access_cycles;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(333);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;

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
    .tag_ready      (4'hF),
    .tag_write      (tag_write),
    .tag_tid        (tag_tid),
    .tag_addr       (tag_addr),
    .tag_data       (tag_data),
    .rd_valid       (4'h0),
    .rd_ready       (rd_ready),
    .rd_tid         (16'h0),
    .rd_uerr        (4'h0),
    .rd_data        ('0),
    .cph_mask_valid (cph_mask_valid),
    .cph_mask_ready (4'hF),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data),
    .cph_line_valid (4'h0),
    .cph_line_ready (cph_line_ready),
    .cph_line_id    (24'h0),
    .cph_line_mac   ('0),
    .cph_line_data  ('0),
    .cph_wmac_valid (4'h0),
    .cph_wmac_ready (cph_wmac_ready),
    .cph_wmac_id    (24'h0),
    .cph_wmac_mac   ('0),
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
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // Checking helpers
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", message);
    end
  endtask

  task automatic step(input string name);
    $display("[%0t ns] %s", $time / 1000, name);
  endtask

  // Run one AHB access; inputs change and outputs are sampled on the
  // falling edge, so the values seen are those of the next rising edge
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int cycles;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 1;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        @(negedge hclk);
        cycles++;
        check(ahb_hresp && ahb_hreadyout, "second ERROR cycle");
      end else begin
        @(negedge hclk);
        cycles++;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    last_access_cycles = cycles;
    if (error) begin
      check(cycles >= 2, "ERROR response takes two cycles");
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb_access(1'b1, address, 3'd2, wdata, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    ahb_access(1'b0, address, 3'd2, 32'd0, rdata, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit error;
    ahb_read(address, rdata, error);
    check(!error && rdata == value, $sformatf("%s reads %08x, expected %08x (error %0d)", name, rdata, value, error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string name);
    bit error;
    ahb_write(address, value, error);
    check(!error, $sformatf("%s write ends OKAY", name));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string name);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, address, size, 32'hFFFF_FFFF, rdata, error);
    check(error, $sformatf("%s ends with ERROR", name));
  endtask

  // Requests, driven on the falling edge of clk
  task automatic send_request(input logic [1:0] sub, input logic [5:0] id, input logic write,
                              input logic [7:0] keyid, input logic [30:0] addr);
    @(negedge clk);
    req_valid = 1'b1;
    req_sub   = sub;
    req_id    = id;
    req_write = write;
    req_keyid = keyid;
    req_addr  = addr;
    while (!req_ready) @(negedge clk);
    @(posedge clk);
    #1;
    req_valid = 1'b0;
  endtask

  function automatic logic [47:0] expected_word(input logic [5:0] id, input logic write, input logic [7:0] keyid,
                                                input logic [30:0] addr, input logic [31:0] policy);
    return {id, write, keyid, addr, policy[0], policy[1]};
  endfunction

  // Slice stand-ins by number
  task automatic push_line(input int slice, input logic [519:0] line);
    case (slice)
      0: dut.u_slice0.lines.push_back(line);
      1: dut.u_slice1.lines.push_back(line);
      2: dut.u_slice2.lines.push_back(line);
      default: dut.u_slice3.lines.push_back(line);
    endcase
  endtask

  task automatic push_input(input int slice, input logic [519:0] line);
    case (slice)
      0: dut.u_slice0.inputs.push_back(line);
      1: dut.u_slice1.inputs.push_back(line);
      2: dut.u_slice2.inputs.push_back(line);
      default: dut.u_slice3.inputs.push_back(line);
    endcase
  endtask

  function automatic int input_count(input int slice);
    case (slice)
      0: return dut.u_slice0.inputs.size();
      1: return dut.u_slice1.inputs.size();
      2: return dut.u_slice2.inputs.size();
      default: return dut.u_slice3.inputs.size();
    endcase
  endfunction

  function automatic int transfer_edge_of(input int slice, input int id);
    case (slice)
      0: return dut.u_slice0.transfer_edge[id];
      1: return dut.u_slice1.transfer_edge[id];
      2: return dut.u_slice2.transfer_edge[id];
      default: return dut.u_slice3.transfer_edge[id];
    endcase
  endfunction

  function automatic int held_turns_of(input int slice);
    case (slice)
      0: return dut.u_slice0.held_turns;
      1: return dut.u_slice1.held_turns;
      2: return dut.u_slice2.held_turns;
      default: return dut.u_slice3.held_turns;
    endcase
  endfunction

  // Direct entries of a slice's landing queue, as {valid, urgency, id}
  function automatic logic [17:0] landing_of(input int slice);
    case (slice)
      0: return {dut.g_spine[0].u_spine.entry_valid_s[0], dut.g_spine[0].u_spine.entry_urgency_s[0],
                 dut.g_spine[0].u_spine.entry_id_s[0]};
      1: return {dut.g_spine[0].u_spine.entry_valid_s[1], dut.g_spine[0].u_spine.entry_urgency_s[1],
                 dut.g_spine[0].u_spine.entry_id_s[1]};
      2: return {dut.g_spine[1].u_spine.entry_valid_s[0], dut.g_spine[1].u_spine.entry_urgency_s[0],
                 dut.g_spine[1].u_spine.entry_id_s[0]};
      default: return {dut.g_spine[1].u_spine.entry_valid_s[1], dut.g_spine[1].u_spine.entry_urgency_s[1],
                       dut.g_spine[1].u_spine.entry_id_s[1]};
    endcase
  endfunction

  // Fabric port monitor
  logic [7:0]   fab_seen_id [2][$];
  logic [511:0] fab_seen_data [2][$];
  logic         fab_seen_poison [2][$];
  int           fab_seen_cycle [2][$];

  task automatic clear_fab_seen();
    for (int p = 0; p < 2; p++) begin
      fab_seen_id[p].delete();
      fab_seen_data[p].delete();
      fab_seen_poison[p].delete();
      fab_seen_cycle[p].delete();
    end
  endtask

  // Lines of the bound step by slice and id, and their figures
  bit           timed_out [4][64];
  int           release_cycle [4][64];
  logic [511:0] expect_data [4][64];
  bit           traffic_running = 1'b0;
  int           bound_outstanding = 0;
  int           bound_timed = 0;
  int           bound_worst = 0;
  int           bound_best = 1000;
  int           bound_over = 0;
  int           bound_histogram [16];
  int           held_timed = 0;
  int           held_in_traffic = 0;
  int           held_worst = 0;

  // Credit state per slice: 0 the slice holds its credit, 1 its held line is
  // on ret_, 2 the line has landed, 3 it has left on fab_
  int           held_stage [4];
  logic [5:0]   held_out_id [4];
  bit           held_stalled [4];
  int           credit_pulses [4];
  int           last_held_slice [2];
  int           monitor_errors = 0;

  function automatic void monitor_fail(input string message);
    monitor_errors++;
    if (monitor_errors <= 10)
      $display("  FAIL cycle %0d: %s", core_cycle, message);
  endfunction

  // Account for one line leaving on fab_
  function automatic void line_left(input int port, input logic [7:0] tag, input logic [511:0] data);
    int slice = int'(tag[7:6]);
    int id = int'(tag[5:0]);
    int latency;
    if (held_stage[slice] == 2 && id == int'(held_out_id[slice]))
      held_stage[slice] = 3;
    if (timed_out[slice][id]) begin
      latency = core_cycle - transfer_edge_of(slice, id);
      bound_timed++;
      bound_histogram[latency > 15 ? 15 : latency]++;
      if (latency > bound_worst)
        bound_worst = latency;
      if (latency < bound_best)
        bound_best = latency;
      if (latency > 6) begin
        bound_over++;
        monitor_fail($sformatf("direct line %0d.%0d left %0d cycles after its transfer", slice, id, latency));
      end
    end else if (release_cycle[slice][id] >= 0) begin
      latency = core_cycle - release_cycle[slice][id];
      held_timed++;
      if (traffic_running)
        held_in_traffic++;
      if (latency > held_worst)
        held_worst = latency;
    end else begin
      return;
    end
    if (data !== expect_data[slice][id])
      monitor_fail($sformatf("data of line %0d.%0d differs", slice, id));
    timed_out[slice][id] = 1'b0;
    release_cycle[slice][id] = -1;
    bound_outstanding--;
  endfunction

  // Held-line grant rule of one port, from the spine's landing queues
  task automatic check_held_grant(input int port, input logic [1:0] direct0, input logic [1:0] direct1,
                                  input logic [1:0] held, input logic [1:0] pop, input logic space);
    bit direct = direct0 != 2'b00 || direct1 != 2'b00;
    if (pop != 2'b00 && direct)
      monitor_fail($sformatf("port %0d grants a held line while a direct line is in its landing queues", port));
    if (held != 2'b00 && !direct && space && pop == 2'b00)
      monitor_fail($sformatf("port %0d keeps a held line in a cycle free of direct lines", port));
    if (held == 2'b11 && pop != 2'b00 && int'(pop[1]) == last_held_slice[port])
      monitor_fail($sformatf("port %0d grants slice %0d's held line twice while both wait", port, 2 * port + int'(pop[1])));
    if (pop != 2'b00)
      last_held_slice[port] = int'(pop[1]);
  endtask

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      held_stage[slice] = 0;
      credit_pulses[slice] = 0;
      for (int id = 0; id < 64; id++) begin
        timed_out[slice][id] = 1'b0;
        release_cycle[slice][id] = -1;
      end
    end
    last_held_slice = '{-1, -1};
  end

  always @(posedge clk) begin
    // Lines leaving on fab_
    for (int p = 0; p < 2; p++) begin
      if (fab_valid[p] && fab_ready[p]) begin
        fab_seen_id[p].push_back(fab_id[8*p +: 8]);
        fab_seen_data[p].push_back(fab_data[512*p +: 512]);
        fab_seen_poison[p].push_back(fab_poison[p]);
        fab_seen_cycle[p].push_back(core_cycle);
        line_left(p, fab_id[8*p +: 8], fab_data[512*p +: 512]);
      end
    end

    // Credits: one per slice, and only once its held line has landed and left
    // the port. Where the port has stalled since the line landed, it may still
    // be in the output queue when its held entry gives the credit.
    for (int slice = 0; slice < 4; slice++) begin
      if (!dut.slice_reset_n[slice]) begin
        held_stage[slice] = 0;
        continue;
      end
      if (held_stage[slice] == 2 && !fab_ready[slice / 2])
        held_stalled[slice] = 1'b1;
      if (dut.ret_held_credit[slice]) begin
        credit_pulses[slice]++;
        if (held_stage[slice] == 0)
          monitor_fail($sformatf("slice %0d gets a second credit", slice));
        else if (held_stage[slice] == 1 || (held_stage[slice] == 2 && !held_stalled[slice]))
          monitor_fail($sformatf("slice %0d gets a credit before its held line %0d has left", slice, held_out_id[slice]));
        held_stage[slice] = 0;
      end
      // A held line sent without a credit trips the landing queue's own assertion
      if (dut.ret_valid[slice] && dut.ret_held[slice] && held_stage[slice] == 0) begin
        held_stage[slice] = 1;
        held_out_id[slice] = dut.ret_id[6*slice +: 6];
      end
      if (dut.ret_valid[slice] && dut.ret_held[slice] && dut.ret_ready[slice] && held_stage[slice] == 1) begin
        held_stage[slice] = 2;
        held_stalled[slice] = 1'b0;
      end
    end

    // Held lines take the port only when no direct line has landed
    if (!dut.core_sync_n) begin
      last_held_slice = '{-1, -1};
    end else begin
      check_held_grant(0, dut.g_spine[0].u_spine.entry_valid_s[0], dut.g_spine[0].u_spine.entry_valid_s[1],
                       dut.g_spine[0].u_spine.held_valid_s, dut.g_spine[0].u_spine.held_pop_s,
                       dut.g_spine[0].u_spine.space);
      check_held_grant(1, dut.g_spine[1].u_spine.entry_valid_s[0], dut.g_spine[1].u_spine.entry_valid_s[1],
                       dut.g_spine[1].u_spine.held_valid_s, dut.g_spine[1].u_spine.held_pop_s,
                       dut.g_spine[1].u_spine.space);
    end
  end

  // Direct lines into every slice, each taken at most every two cycles, with
  // held lines released among them. input_percent is the chance that a slice
  // with no line waiting gets one in a cycle, held_per_mille that of a held
  // line. Every line must leave once the traffic stops.
  task automatic bound_phase(input string name, input int cycles, input int input_percent, input int held_per_mille);
    int direct_serial [4];
    int held_serial [4];
    int turns_before [4];
    int released;
    int drain;
    int id;
    logic [511:0] data;
    bound_timed = 0;
    bound_worst = 0;
    bound_best = 1000;
    bound_over = 0;
    held_timed = 0;
    held_in_traffic = 0;
    held_worst = 0;
    released = 0;
    for (int k = 0; k < 16; k++) bound_histogram[k] = 0;
    for (int slice = 0; slice < 4; slice++) begin
      direct_serial[slice] = 0;
      held_serial[slice] = 0;
      turns_before[slice] = held_turns_of(slice);
    end
    $display("  %s: %0d cycles, a direct line offered in %0d%% of free cycles, held lines at %0d per 1000 cycles",
             name, cycles, input_percent, held_per_mille);
    traffic_running = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int slice = 0; slice < 4; slice++) begin
        data = 512'({8'(slice), 32'(core_cycle)});
        id = direct_serial[slice] % 40;
        if (input_count(slice) == 0 && $urandom_range(99) < input_percent && !timed_out[slice][id]) begin
          timed_out[slice][id] = 1'b1;
          expect_data[slice][id] = data;
          bound_outstanding++;
          push_input(slice, {1'b0, 1'b0, 6'(id), data});
          direct_serial[slice]++;
        end
        id = 40 + held_serial[slice] % 24;
        if ($urandom_range(999) < held_per_mille && release_cycle[slice][id] < 0) begin
          release_cycle[slice][id] = core_cycle;
          expect_data[slice][id] = ~data;
          bound_outstanding++;
          push_line(slice, {1'b1, 1'(id % 3 == 0), 6'(id), ~data});
          held_serial[slice]++;
          released++;
        end
      end
    end
    traffic_running = 1'b0;
    drain = 0;
    while (bound_outstanding != 0 && drain < 500) begin
      @(posedge clk);
      drain++;
    end
    $display("    direct lines timed %0d, %0d to %0d cycles from transfer to fab_valid, %0d over 6",
             bound_timed, bound_best, bound_worst, bound_over);
    for (int k = 0; k < 16; k++) begin
      if (bound_histogram[k] != 0) $display("      %2d cycles: %0d", k, bound_histogram[k]);
    end
    $display("    held lines released %0d, %0d left during the traffic, worst %0d cycles from release to fab_",
             released, held_in_traffic, held_worst);
    $display("    held turns in the slices %0d %0d %0d %0d, all lines out %0d cycles after the traffic",
             held_turns_of(0) - turns_before[0], held_turns_of(1) - turns_before[1],
             held_turns_of(2) - turns_before[2], held_turns_of(3) - turns_before[3], drain);
    check(bound_outstanding == 0, $sformatf("%s: every line leaves once the traffic stops (%0d left)", name, bound_outstanding));
    check(bound_over == 0, $sformatf("%s: every direct line leaves within six cycles of its transfer", name));
    check(bound_best == 4, $sformatf("%s: an uncontended direct line takes four cycles", name));
    check(held_timed == released, $sformatf("%s: every held line released leaves", name));
  endtask

  // Reset checks: no transfer accepted while the logic behind it is reset
  always @(negedge clk) begin
    if (!dut.top_reset_n) begin
      check(!req_ready, "req_ready low while the core is in reset");
      check(fab_valid == 2'b00, "fab_valid low while the core is in reset");
    end
  end

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          start;
    int          walk_start;
    int          walk_cycles;
    int          count;
    int          accepted;
    logic [47:0] word;
    logic [31:0] policy [256];

    $display("top unit test");

    // Power-up reset
    step("reset");
    repeat (20) @(posedge clk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    check(!req_ready, "req_ready low after reset");
    wait (dut.top_reset_n);
    walk_start = core_cycle;

    // Core access during the walk
    step("core access before CORE_READY");
    expect_read(12'h000, 32'h4D45_4501, "ID");
    check(last_access_cycles == 1, "ID read without wait states");
    ahb_read(12'h004, rdata, error);
    check(!error && rdata[0] == 1'b0, "CORE_READY is 0 during the walk");
    expect_error(1'b1, 12'h044, 3'd2, "POLICY_DATA write during the walk");
    expect_error(1'b0, 12'h010, 3'd2, "UNIT read during the walk");

    wait (dut.walk_done);
    walk_cycles = core_cycle - walk_start;
    $display("  walk length %0d clk cycles from the end of reset", walk_cycles);
    check(walk_cycles >= 256 && walk_cycles <= 258, "walk takes 256 cycles");
    for (int k = 0; k < 256; k++) begin
      check(dut.u_policy_steer.u_policy_table.u_macro.mem[k] == 32'd0, "table cleared");
      if (errors > 4) break;
    end
    wait (req_ready);
    $display("  req_ready rises %0d cycles after the end of reset", core_cycle - walk_start);

    // Wait for CORE_READY
    step("CORE_READY");
    count = 0;
    do begin
      ahb_read(12'h004, rdata, error);
      count++;
    end while (!rdata[0] && count < 20);
    check(rdata[0], "CORE_READY rises after the walk");

    // Register access and decode errors
    step("registers and errors");
    expect_read(12'h014, 32'd7, "TAG_BASE reset");
    $display("  core register read takes %0d hclk cycles in the data phase", last_access_cycles);
    expect_read(12'h010, 32'd0, "UNIT reset");
    expect_write(12'h010, 32'hFFFF_FFF5, "UNIT");
    $display("  core register write takes %0d hclk cycles in the data phase", last_access_cycles);
    expect_read(12'h010, 32'd5, "UNIT");
    $display("  core register read back takes %0d hclk cycles", last_access_cycles);
    expect_write(12'h014, 32'd3, "TAG_BASE");
    expect_read(12'h014, 32'd3, "TAG_BASE");
    check(dut.u_slice2.seen_unit == 3'd5 && dut.u_slice2.seen_tag_base == 3'd3, "cfg_unit and cfg_tag_base reach the slices");
    expect_write(12'h014, 32'd7, "TAG_BASE");
    expect_read(12'h008, 32'd0, "HOLD reset");
    expect_read(12'h040, 32'd0, "POLICY_INDEX reset");
    expect_write(12'h040, 32'h0000_01AB, "POLICY_INDEX");
    expect_read(12'h040, 32'h0000_00AB, "POLICY_INDEX");
    expect_read(12'h020, 32'd0, "KEY_DATA0 is write-only");
    expect_read(12'h018, 32'd0, "FLUSH is write-only");
    expect_read(12'h030, 32'd0, "KEY_LOAD is write-only");
    expect_write(12'h000, 32'd0, "ID write ignored");
    expect_read(12'h000, 32'h4D45_4501, "ID unchanged");
    expect_error(1'b0, 12'h00C, 3'd2, "unmapped 0x00C");
    expect_error(1'b1, 12'h048, 3'd2, "unmapped 0x048");
    expect_error(1'b0, 12'h800, 3'd2, "unmapped 0x800");
    expect_error(1'b0, 12'h002, 3'd2, "misaligned");
    expect_error(1'b1, 12'h010, 3'd1, "halfword write to UNIT");
    expect_read(12'h010, 32'd5, "UNIT unchanged by the failed write");
    expect_error(1'b0, 12'h000, 3'd0, "byte read");

    // Policy table
    step("policy table");
    for (int k = 0; k < 256; k++) begin
      policy[k] = 32'd0;
    end
    policy[8'h11] = 32'hA5A5_0003;
    policy[8'h22] = 32'h0000_0001;
    policy[8'h33] = 32'h0000_0002;
    policy[8'hFF] = 32'h8000_0003;
    foreach (policy[k]) begin
      if (policy[k] != 32'd0) begin
        expect_write(12'h040, 32'(k), "POLICY_INDEX");
        expect_write(12'h044, policy[k], "POLICY_DATA");
      end
    end
    expect_write(12'h040, 32'h11, "POLICY_INDEX");
    expect_read(12'h044, 32'hA5A5_0003, "POLICY_DATA with reserved bits");
    expect_write(12'h040, 32'hFF, "POLICY_INDEX");
    expect_read(12'h044, 32'h8000_0003, "POLICY_DATA of KeyID 255");

    // Key load, with slice 3 holding key_ready low for a while
    step("key load");
    expect_write(12'h020, 32'h0302_0100, "KEY_DATA0");
    expect_write(12'h024, 32'h0706_0504, "KEY_DATA1");
    expect_write(12'h028, 32'h0B0A_0908, "KEY_DATA2");
    expect_write(12'h02C, 32'h0F0E_0D0C, "KEY_DATA3");
    dut.u_slice3.stall_keys = 1'b1;
    fork
      begin
        repeat (60) @(posedge clk);
        dut.u_slice3.stall_keys = 1'b0;
      end
    join_none
    expect_write(12'h030, 32'h0000_0022, "KEY_LOAD");
    $display("  key load with a 60-cycle stall takes %0d hclk cycles", last_access_cycles);
    check(last_access_cycles > 20, "KEY_LOAD waits for every slice");
    for (int s = 0; s < 4; s++) begin
      logic [135:0] key;
      case (s)
        0: begin check(dut.u_slice0.keys.size() == 1, "slice 0 takes one key"); key = dut.u_slice0.keys[0]; end
        1: begin check(dut.u_slice1.keys.size() == 1, "slice 1 takes one key"); key = dut.u_slice1.keys[0]; end
        2: begin check(dut.u_slice2.keys.size() == 1, "slice 2 takes one key"); key = dut.u_slice2.keys[0]; end
        default: begin check(dut.u_slice3.keys.size() == 1, "slice 3 takes one key"); key = dut.u_slice3.keys[0]; end
      endcase
      check(key == {8'h22, 128'h0F0E0D0C_0B0A0908_07060504_03020100}, $sformatf("slice %0d key and KeyID", s));
    end

    // Steering at one request a cycle over the four slices
    step("steering");
    start = core_cycle;
    accepted = 0;
    @(negedge clk);
    for (int k = 0; k < 64; k++) begin
      req_valid = 1'b1;
      req_sub   = 2'(k);
      req_id    = 6'(k / 4);
      req_write = k[2];
      req_keyid = (k % 3 == 0) ? 8'h11 : ((k % 3 == 1) ? 8'h22 : 8'h44);
      req_addr  = 31'(k * 977);
      @(posedge clk);
      if (req_ready) begin
        accepted++;
      end else begin
        k--;
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
    $display("  64 requests over four slices accepted in %0d cycles", core_cycle - start);
    check(core_cycle - start <= 70, "one request a cycle over four slices");
    repeat (20) @(posedge clk);
    for (int k = 0; k < 64; k++) begin
      logic [7:0] keyid;
      keyid = (k % 3 == 0) ? 8'h11 : ((k % 3 == 1) ? 8'h22 : 8'h44);
      word = expected_word(6'(k / 4), k[2], keyid, 31'(k * 977), policy[keyid]);
      case (k % 4)
        0: check(dut.u_slice0.received[k / 4] == word, $sformatf("slice 0 request %0d", k / 4));
        1: check(dut.u_slice1.received[k / 4] == word, $sformatf("slice 1 request %0d", k / 4));
        2: check(dut.u_slice2.received[k / 4] == word, $sformatf("slice 2 request %0d", k / 4));
        default: check(dut.u_slice3.received[k / 4] == word, $sformatf("slice 3 request %0d", k / 4));
      endcase
    end

    // One slice alone runs at its own rate, and a stalled slice holds the port
    step("steering to one slice");
    start = core_cycle;
    for (int k = 0; k < 16; k++) begin
      send_request(2'd1, 6'(k), 1'b0, 8'hFF, 31'(k));
    end
    $display("  16 requests to one slice accepted in %0d cycles", core_cycle - start);
    check(core_cycle - start <= 36, "one slice takes a request every two cycles");
    dut.u_slice2.stall_requests = 1'b1;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          send_request(2'd2, 6'(k + 20), 1'b1, 8'h33, 31'(k));
        end
        send_request(2'd0, 6'd50, 1'b0, 8'h33, 31'd7);
      end
    join_none
    repeat (40) @(posedge clk);
    check(!req_ready, "a full slice buffer holds the request port");
    check(dut.u_slice0.received.size() == 16, "requests behind the stalled slice wait");
    dut.u_slice2.stall_requests = 1'b0;
    repeat (40) @(posedge clk);
    check(dut.u_slice0.received.size() == 17, "the held request leaves once the slice drains");
    check(dut.u_slice2.received.size() == 22, "the stalled slice gets its six requests");
    check(dut.u_slice2.received[21] == expected_word(6'd25, 1'b1, 8'h33, 31'd5, policy[8'h33]), "stalled slice order");

    // Return spine latency and turns
    step("return spine");
    dut.u_slice0.lines.push_back({1'b0, 1'b0, 6'd1, 512'h1001});
    dut.u_slice1.lines.push_back({1'b0, 1'b1, 6'd2, 512'h1002});
    dut.u_slice2.lines.push_back({1'b0, 1'b0, 6'd3, 512'h1003});
    repeat (6) @(posedge clk);
    check(fab_seen_id[0].size() == 2 && fab_seen_id[1].size() == 1, "three lines leave");
    check(fab_seen_id[0][0] == {2'd0, 6'd1} && fab_seen_id[0][1] == {2'd1, 6'd2}, "port 0 ids and turn order");
    check(fab_seen_id[1][0] == {2'd2, 6'd3} && fab_seen_data[1][0] == 512'h1003, "port 1 id and data");

    // Held line behind a steady stream of direct lines
    clear_fab_seen();
    dut.u_slice2.lines.push_back({1'b1, 1'b1, 6'd40, 512'h2040});
    for (int k = 0; k < 12; k++) begin
      dut.u_slice3.lines.push_back({1'b0, 1'b0, 6'(k), 512'(k)});
    end
    fab_ready[1] = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    fab_ready[1] = 1'b1;
    repeat (20) @(posedge clk);
    check(fab_seen_id[1].size() == 13, "held and direct lines all leave");
    count = -1;
    foreach (fab_seen_id[1][k]) begin
      if (fab_seen_id[1][k] == {2'd2, 6'd40}) count = k;
    end
    $display("  held line leaves after %0d direct lines", count);
    check(count == 12, "held line waits while a direct line is in the port's landing queues");
    if (count > 0) begin
      $display("  cycles from the line ahead of the held line to the held line: %0d",
               fab_seen_cycle[1][count] - fab_seen_cycle[1][count - 1]);
      check(fab_seen_cycle[1][count] - fab_seen_cycle[1][count - 1] == 1,
            "held line leaves in the first cycle without a direct line");
    end

    // Held lines of one slice, a credit each, behind a stream of the other's
    // direct lines
    clear_fab_seen();
    for (int k = 0; k < 4; k++) begin
      dut.u_slice2.lines.push_back({1'b1, 1'b0, 6'(41 + k), 512'(k + 'h2041)});
    end
    for (int k = 0; k < 12; k++) begin
      dut.u_slice3.lines.push_back({1'b0, 1'b0, 6'(k + 16), 512'(k + 16)});
    end
    repeat (40) @(posedge clk);
    check(fab_seen_id[1].size() == 16, "the held lines and the direct lines leave");
    begin
      int first;
      int last;
      first = -1;
      last = -1;
      foreach (fab_seen_id[1][k]) begin
        if (fab_seen_id[1][k][7:6] == 2'd3) begin
          if (first < 0) first = fab_seen_cycle[1][k];
          last = fab_seen_cycle[1][k];
        end
      end
      $display("  12 direct lines leave over %0d cycles beside 4 held lines", last - first + 1);
      check(last - first == 11, "held lines take no cycle from the direct lines");
    end

    // Held lines of one slice leave in the order the slice sent them
    begin
      int order [$];
      foreach (fab_seen_id[1][k]) begin
        if (fab_seen_id[1][k][7:6] == 2'd2) order.push_back(int'(fab_seen_id[1][k][5:0]));
      end
      $display("  held lines of slice 2 leave as %p", order);
      check(order.size() == 4 && order[0] == 41 && order[1] == 42 && order[2] == 43 && order[3] == 44,
            "held lines of one slice leave in landing order");
    end

    // Held lines keep their order while the port stalls between grants
    clear_fab_seen();
    for (int k = 0; k < 8; k++) begin
      dut.u_slice2.lines.push_back({1'b1, 1'b0, 6'(50 + k), 512'(k + 'h2050)});
    end
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      fab_ready[1] = 1'(k % 3 == 0);
    end
    fab_ready[1] = 1'b1;
    for (int k = 0; k < 60 && fab_seen_id[1].size() < 8; k++) @(posedge clk);
    begin
      int order [$];
      bit ascending;
      foreach (fab_seen_id[1][k]) order.push_back(int'(fab_seen_id[1][k][5:0]));
      ascending = order.size() == 8;
      for (int k = 1; k < order.size(); k++) begin
        if (order[k] < order[k - 1]) ascending = 0;
      end
      $display("  held lines under back-pressure leave as %p", order);
      check(ascending, "held lines of one slice keep their order under back-pressure");
    end

    // Random back-pressure keeps every line intact
    clear_fab_seen();
    for (int k = 0; k < 30; k++) begin
      dut.u_slice0.lines.push_back({1'(k % 5 == 0), 1'(k % 2), 6'(k), 512'(k + 'h300)});
      dut.u_slice1.lines.push_back({1'(k % 7 == 0), 1'(k % 3 == 0), 6'(k), 512'(k + 'h400)});
    end
    for (int k = 0; k < 200; k++) begin
      @(negedge clk);
      fab_ready[0] = 1'($urandom_range(0, 2) != 0);
    end
    fab_ready[0] = 1'b1;
    repeat (10) @(posedge clk);
    check(fab_seen_id[0].size() == 60, $sformatf("60 lines leave port 0 under back-pressure (%0d)", fab_seen_id[0].size()));
    foreach (fab_seen_id[0][k]) begin
      logic [1:0] sub;
      logic [5:0] id;
      {sub, id} = fab_seen_id[0][k];
      check(fab_seen_data[0][k] == 512'(id + (sub == 2'd0 ? 'h300 : 'h400)), "data follows its id");
    end

    // With port 0 stalled, slice 0's held lines fill the output queue and its
    // held entry, after which the slice gets no further credit
    step("held-line credits");
    clear_fab_seen();
    @(negedge clk);
    fab_ready[0] = 1'b0;
    count = credit_pulses[0];
    for (int k = 0; k < 5; k++) begin
      dut.u_slice0.lines.push_back({1'b1, 1'b0, 6'(20 + k), 512'(k + 'h520)});
    end
    repeat (30) @(posedge clk);
    $display("  port 0 stalled: slice 0 got %0d credits, %0d held lines wait in the slice",
             credit_pulses[0] - count, dut.u_slice0.lines.size());
    check(credit_pulses[0] - count == 2 && dut.u_slice0.lines.size() == 2 && !dut.u_slice0.credit,
          "a stalled port takes three held lines of a slice and gives no fourth credit");
    @(negedge clk);
    fab_ready[0] = 1'b1;
    repeat (40) @(posedge clk);
    begin
      int order [$];
      foreach (fab_seen_id[0][k]) order.push_back(int'(fab_seen_id[0][k][5:0]));
      $display("  held lines of slice 0 leave as %p, %0d credits in all", order, credit_pulses[0] - count);
      check(order.size() == 5 && order[0] == 20 && order[4] == 24, "the waiting held lines leave once the port moves");
      check(dut.u_slice0.credit, "slice 0 holds a credit once its held lines have left");
    end

    // Held lines of both slices of port 0 meet at the port, which moves one
    // line every eight cycles
    step("held lines of both slices take turns");
    clear_fab_seen();
    @(negedge clk);
    fab_ready[0] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      dut.u_slice0.lines.push_back({1'b1, 1'b0, 6'(30 + k), 512'(k + 'h630)});
      dut.u_slice1.lines.push_back({1'b1, 1'b0, 6'(30 + k), 512'(k + 'h730)});
    end
    repeat (20) @(posedge clk);
    for (int k = 0; k < 80 && fab_seen_id[0].size() < 8; k++) begin
      @(negedge clk);
      fab_ready[0] = 1'(k % 8 == 0);
    end
    @(negedge clk);
    fab_ready[0] = 1'b1;
    repeat (10) @(posedge clk);
    begin
      int order [$];
      bit alternate;
      foreach (fab_seen_id[0][k]) order.push_back(int'(fab_seen_id[0][k][7:6]));
      alternate = order.size() == 8;
      for (int k = 1; k < order.size(); k++) begin
        if (order[k] == order[k - 1]) alternate = 0;
      end
      $display("  held lines leave port 0 from slices %p", order);
      check(alternate, "held lines of the two slices take turns");
    end

    // Two direct lines of one slice reach urgency 3 together behind a stalled
    // port and must leave oldest first. The first two lines fill the output
    // queue, and the next two land in entries 0 and 1. For the older line in
    // entry 1, a third lands first and leaves on a one-cycle fab_ready, and
    // the newest line then lands in entry 0. The lines alternate poison, so a
    // line in entry 0 must keep its own while a line of the other value lands
    // in entry 1.
    step("two direct lines in one landing queue");
    for (int slice = 0; slice < 4; slice++) begin
      for (int older_entry = 0; older_entry < 2; older_entry++) begin
        int port;
        int count_lines;
        int older_id;
        int newer_id;
        int expected [$];
        int order [$];
        bit poisons [$];
        logic [17:0] landing;
        port = slice / 2;
        count_lines = 4 + older_entry;
        older_id = 20 + count_lines - 2;
        newer_id = 20 + count_lines - 1;
        expected.delete();
        order.delete();
        poisons.delete();
        clear_fab_seen();

        // Fill the output queue and both direct entries
        @(negedge clk);
        fab_ready[port] = 1'b0;
        for (int k = 0; k < count_lines; k++) begin
          push_line(slice, {1'b0, 1'((k + older_entry) % 2), 6'(20 + k), 512'('h800 + 'h40 * slice + k)});
          expected.push_back(20 + k);
        end
        repeat (10) @(posedge clk);

        // Let the line ahead of the older one leave
        if (older_entry == 1) begin
          landing = landing_of(slice);
          check(landing[17:16] == 2'b11 && landing[5:0] == 6'(older_id - 1) && landing[11:6] == 6'(older_id),
                $sformatf("slice %0d: line %0d in entry 0 and line %0d in entry 1", slice, older_id - 1, older_id));
          @(negedge clk);
          fab_ready[port] = 1'b1;
          @(negedge clk);
          fab_ready[port] = 1'b0;
          repeat (10) @(posedge clk);
        end

        // Both urgencies saturated, older line in the chosen entry
        landing = landing_of(slice);
        $display("  slice %0d: entry 0 holds line %0d at urgency %0d, entry 1 line %0d at urgency %0d", slice,
                 landing[5:0], landing[13:12], landing[11:6], landing[15:14]);
        check(landing[17:16] == 2'b11 && landing[15:12] == 4'hF,
              $sformatf("slice %0d: both direct entries full at urgency 3", slice));
        check(landing[6 * older_entry +: 6] == 6'(older_id) && landing[6 * (1 - older_entry) +: 6] == 6'(newer_id),
              $sformatf("slice %0d: older line %0d in entry %0d", slice, older_id, older_entry));

        @(negedge clk);
        fab_ready[port] = 1'b1;
        repeat (10) @(posedge clk);
        foreach (fab_seen_id[port][k]) begin
          int id;
          id = int'(fab_seen_id[port][k][5:0]);
          order.push_back(id);
          poisons.push_back(fab_seen_poison[port][k]);
          check(fab_seen_id[port][k][7:6] == 2'(slice) && fab_seen_poison[port][k] == 1'((id - 20 + older_entry) % 2)
                && fab_seen_data[port][k] == 512'('h800 + 'h40 * slice + id - 20),
                $sformatf("slice %0d: line %0d leaves with its own slice, poison and data", slice, id));
        end
        $display("  slice %0d, older line in entry %0d: lines leave as %p with poison %p", slice, older_entry, order, poisons);
        check(order == expected, $sformatf("slice %0d: line %0d in entry %0d leaves before line %0d of equal urgency",
                                           slice, older_id, older_entry, newer_id));
      end
    end

    // Single direct line latency, offer to fab_valid
    fork
      begin
        @(posedge dut.u_slice1.ret_valid);
        start = core_cycle;
        @(posedge fab_valid[0]);
        $display("  direct line reaches fab_valid %0d cycle after the slice offers it", core_cycle - start);
        check(core_cycle - start <= 2, "spine adds only its landing and output registers");
      end
    join_none
    dut.u_slice1.lines.push_back({1'b0, 1'b0, 6'd9, 512'h9});
    repeat (8) @(posedge clk);

    // Direct lines at one every two cycles into each slice while held lines
    // of both slices of each port are released
    step("six-cycle bound with held lines released");
    fab_ready = 2'b11;
    bound_phase("every slice at full rate", 800, 100, 30);
    bound_phase("every slice with gaps", 1500, 40, 30);

    // Status snapshot and sticky bits
    step("status");
    dut.u_slice1.hold_level = 7'd45;
    dut.u_slice3.hold_level = 7'd64;
    @(negedge clk);
    dut.u_slice1.pulse_check_fail = 1'b1;
    repeat (3) @(negedge clk);
    dut.u_slice2.pulse_refused = 1'b1;
    repeat (80) @(posedge clk);
    expect_read(12'h004, 32'h0000_0019, "STATUS after check fail and refusal");
    expect_read(12'h008, 32'h4000_2D00, "HOLD");
    expect_write(12'h004, 32'h0000_0008, "STATUS clear CHECK_FAIL");
    expect_read(12'h004, 32'h0000_0011, "STATUS after clearing CHECK_FAIL");
    expect_write(12'h004, 32'hFFFF_FFFF, "STATUS clear all");
    expect_read(12'h004, 32'h0000_0001, "STATUS cleared");

    // Flush with a request queued behind a stalled slice
    step("flush");
    dut.u_slice0.stall_requests = 1'b1;
    fork
      begin
        send_request(2'd0, 6'd60, 1'b1, 8'h11, 31'd99);
      end
    join_none
    repeat (10) @(posedge clk);
    fork
      begin
        repeat (30) @(posedge clk);
        check(!dut.cfg_flush && dut.flush_busy, "flush waits for the queued request");
        dut.u_slice0.stall_requests = 1'b0;
      end
    join_none
    expect_write(12'h018, 32'd1, "FLUSH");
    @(negedge clk);
    check(!req_ready, "req_ready low during the flush");
    repeat (20) @(posedge clk);
    ahb_read(12'h004, rdata, error);
    check(rdata[1], "FLUSH_BUSY set");
    wait (dut.flush_done);
    check(dut.u_slice0.received.size() == 18, "the queued write reached its slice before the flush");
    repeat (80) @(posedge clk);
    expect_read(12'h004, 32'h0000_0005, "STATUS shows FLUSH_DONE");
    wait (req_ready);

    // hclk reset during a key load: done at most once, link recovers
    step("hclk reset during a key load");
    dut.u_slice0.stall_keys = 1'b1;
    fork
      begin
        ahb_write(12'h030, 32'h0000_0033, error);
      end
    join_none
    repeat (40) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    disable fork;
    // Access in the first cycle after the pin rises
    expect_read(12'h000, 32'h4D45_4501, "ID right after hclk reset");
    $display("  first access after hclk reset takes %0d hclk cycles", last_access_cycles);
    fork
      begin
        repeat (20) @(posedge clk);
        dut.u_slice0.stall_keys = 1'b0;
      end
    join_none
    expect_write(12'h010, 32'd6, "UNIT after hclk reset");
    expect_read(12'h010, 32'd6, "UNIT after hclk reset");
    check(dut.u_slice1.keys.size() == 2 && dut.u_slice0.keys.size() == 2, "the interrupted key load happened once");
    check(dut.u_slice0.keys[1][135:128] == 8'h33, "interrupted key load KeyID");

    // Access in the same cycle as the hresetn pin rises, inside the
    // synchronizer's delay, is held until the logic leaves reset
    step("access in the first hclk cycle after hclk reset");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none
    expect_read(12'h000, 32'h4D45_4501, "ID read in the first cycle after hclk reset");
    $display("  ID read started with the pin release takes %0d hclk cycles", last_access_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none
    expect_write(12'h010, 32'd2, "UNIT write in the first cycle after hclk reset");
    $display("  UNIT write started with the pin release takes %0d hclk cycles", last_access_cycles);
    expect_read(12'h010, 32'd2, "UNIT after the early write");

    // hclk reset at each cycle of a key load: carried out at most once
    step("hclk reset sweep over a key load");
    for (int offset = 0; offset < 14; offset++) begin
      int keys_before;
      keys_before = dut.u_slice2.keys.size();
      fork
        begin
          ahb_write(12'h030, 32'(8'h50 + offset), error);
        end
      join_none
      repeat (offset + 1) @(negedge hclk);
      hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      disable fork;
      expect_write(12'h014, 32'(offset % 8), "TAG_BASE after hclk reset");
      expect_read(12'h014, 32'(offset % 8), "TAG_BASE after hclk reset");
      check(dut.u_slice2.keys.size() - keys_before <= 1, $sformatf("key load at offset %0d done at most once", offset));
      if (dut.u_slice2.keys.size() != keys_before) begin
        check(dut.u_slice2.keys[keys_before][135:128] == 8'(8'h50 + offset), "key load KeyID");
      end
      for (int s = 0; s < 3; s++) begin
        check(dut.u_slice0.keys.size() == dut.u_slice2.keys.size(), "every slice takes the same keys");
      end
    end
    expect_write(12'h014, 32'd7, "TAG_BASE");

    // Core reset while a core access waits
    step("core reset during a core access");
    dut.u_slice1.stall_keys = 1'b1;
    fork
      begin
        ahb_write(12'h030, 32'h0000_0044, error);
        check(error, "key load cut by the core reset ends with ERROR");
      end
    join_none
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    start = $time;
    fork
      begin
        int edges;
        edges = 0;
        while (req_ready) begin
          @(posedge clk);
          #1;
          edges++;
        end
        $display("  req_ready low after rising edge %0d with rst_n low", edges);
        while (dut.slice_reset_n != 4'b0000) begin
          @(posedge clk);
          #1;
          edges++;
        end
        $display("  slice resets asserted after rising edge %0d with rst_n low", edges);
      end
      begin
        wait (!dut.core_ready);
        $display("  CORE_READY falls %0d ps after rst_n", $time - start);
        check($time - start <= 4 * 2 * HCLK_HALF, "CORE_READY falls within four hclk cycles");
      end
    join_none
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    dut.u_slice1.stall_keys = 1'b0;
    repeat (300) @(posedge clk);
    ahb_read(12'h004, rdata, error);
    check(rdata[0], "CORE_READY after the second walk");
    expect_read(12'h010, 32'd0, "UNIT back to reset value");
    expect_read(12'h014, 32'd7, "TAG_BASE back to reset value");
    expect_write(12'h040, 32'hFF, "POLICY_INDEX");
    expect_read(12'h044, 32'd0, "policy table cleared by the walk");

    // Core reset at each cycle of a core write, in both clock phases
    step("core reset sweep over a UNIT write");
    for (int offset = 0; offset < 24; offset += 2) begin
      bit okay_seen;
      fork
        begin
          ahb_write(12'h010, 32'd3, error);
          okay_seen = !error;
        end
        begin
          repeat (offset + 1) @(negedge clk);
          rst_n = 1'b0;
          repeat (16) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      $display("  core reset %0d clk cycles into a UNIT write, response %s", offset, okay_seen ? "OKAY" : "ERROR");
      count = 0;
      do begin
        ahb_read(12'h004, rdata, error);
        count++;
      end while (!rdata[0] && count < 200);
      check(rdata[0], "CORE_READY returns");
      expect_read(12'h010, 32'd0, "UNIT reset after the sweep reset");
      expect_write(12'h010, 32'd4, "UNIT after the sweep reset");
      expect_read(12'h010, 32'd4, "UNIT after the sweep reset");
    end
    step("hreset and core reset together");
    fork
      begin
        ahb_write(12'h044, 32'd1, error);
      end
    join_none
    repeat (5) @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    disable fork;
    count = 0;
    do begin
      ahb_read(12'h004, rdata, error);
      count++;
    end while (!rdata[0] && count < 200);
    check(rdata[0], "CORE_READY after both resets");
    expect_write(12'h040, 32'd9, "POLICY_INDEX");
    expect_write(12'h044, 32'h3, "POLICY_DATA after both resets");
    expect_read(12'h044, 32'h3, "POLICY_DATA after both resets");

    // Scan connection
    step("scan");
    scan_in = 19'h5A5A5;
    #1;
    check(scan_out == 19'h0, "chain ends held low outside test mode");
    test_mode = 1'b1;
    #1;
    check(scan_out[15:0] == 16'hA5A5 && scan_out[18:16] == 3'b000, "slice chains reach scan_out in test mode");
    test_mode = 1'b0;

    $display("credits given to the slices %0d %0d %0d %0d, %0d monitor failures",
             credit_pulses[0], credit_pulses[1], credit_pulses[2], credit_pulses[3], monitor_errors);
    errors += monitor_errors;
    if (errors == 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(40_000_000);
    $display("TOP UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
