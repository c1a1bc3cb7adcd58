// Four-state control output check

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF = 0.446;
  localparam real HCLK_HALF = 1.25;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic released = 1'b0;
  int   cycle = 0;
  int   unknown_cycles = 0;
  int   checked_cycles = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

`ifdef LEVEL_TOP
  localparam int SLICES = 4;
`else
  localparam int SLICES = 1;
`endif

  // Cipher partition answers, driven by the responder below
  logic [SLICES-1:0]   line_valid = '0;
  logic [6*SLICES-1:0] line_id = '0;
  logic [SLICES-1:0]   wmac_valid = '0;
  logic [6*SLICES-1:0] wmac_id = '0;

`ifdef LEVEL_TOP

  // Top ports, every input at an idle value
  logic          req_valid = 1'b0;
  wire           req_ready;
  logic [1:0]    req_sub = '0;
  logic [5:0]    req_id = '0;
  logic          req_write = 1'b0;
  logic [7:0]    req_keyid = '0;
  logic [30:0]   req_addr = '0;
  wire  [3:0]    tag_valid;
  wire  [3:0]    tag_write;
  wire  [15:0]   tag_tid;
  wire  [123:0]  tag_addr;
  wire  [2047:0] tag_data;
  wire  [3:0]    rd_ready;
  wire  [3:0]    cph_mask_valid;
  wire  [23:0]   cph_mask_id;
  wire  [3:0]    cph_mask_write;
  wire  [3:0]    cph_mask_abort;
  wire  [2047:0] cph_mask_data;
  wire  [3:0]    cph_line_ready;
  wire  [3:0]    cph_wmac_ready;
  wire  [1:0]    fab_valid;
  wire  [15:0]   fab_id;
  wire  [1:0]    fab_poison;
  wire  [1023:0] fab_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [18:0]   scan_out;

  mee_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_sub        (req_sub),
    .req_id         (req_id),
    .req_write      (req_write),
    .req_keyid      (req_keyid),
    .req_addr       (req_addr),
    .tag_valid      (tag_valid),
    .tag_ready      (4'hf),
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
    .cph_mask_ready (4'hf),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data),
    .cph_line_valid (line_valid),
    .cph_line_ready (cph_line_ready),
    .cph_line_id    (line_id),
    .cph_line_mac   ('0),
    .cph_line_data  ('0),
    .cph_wmac_valid (wmac_valid),
    .cph_wmac_ready (cph_wmac_ready),
    .cph_wmac_id    (wmac_id),
    .cph_wmac_mac   ('0),
    .fab_valid      (fab_valid),
    .fab_ready      (2'b11),
    .fab_id         (fab_id),
    .fab_poison     (fab_poison),
    .fab_data       (fab_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  wire [SLICES-1:0]   mask_taken = cph_mask_valid;
  wire [SLICES-1:0]   mask_write = cph_mask_write;
  wire [6*SLICES-1:0] mask_id = cph_mask_id;
  wire [SLICES-1:0]   line_taken = line_valid & cph_line_ready;
  wire [SLICES-1:0]   wmac_taken = wmac_valid & cph_wmac_ready;
  wire [1:0]          returned = fab_valid;

  // Control outputs by name, for the report
  localparam int OUTPUTS = 9;
  wire [OUTPUTS-1:0] unknown = {
    ^req_ready === 1'bx,
    ^tag_valid === 1'bx,
    ^rd_ready === 1'bx,
    ^cph_mask_valid === 1'bx,
    ^cph_line_ready === 1'bx,
    ^cph_wmac_ready === 1'bx,
    ^fab_valid === 1'bx,
    ^ahb_hreadyout === 1'bx,
    ^ahb_hresp === 1'bx
  };
  string names [OUTPUTS] = '{"ahb_hresp", "ahb_hreadyout", "fab_valid", "cph_wmac_ready", "cph_line_ready",
                             "cph_mask_valid", "rd_ready", "tag_valid", "req_ready"};

  // One AHB-Lite access, address phase then data phase
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
  endtask

  // One request, held until it is taken
  task automatic request(input logic [1:0] sub, input logic [5:0] id, input logic write);
    @(negedge clk);
    req_valid = 1'b1;
    req_sub = sub;
    req_id = id;
    req_write = write;
    req_addr = {3'd1, 22'h0, id, sub};
    @(posedge clk);
    while (req_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Registers, then refused requests, since the policy table is clear
  task automatic stimulus();
    $display("xprop: AHB reads of ID, STATUS and UNIT");
    ahb_access(1'b0, 12'h000, 32'h0);
    ahb_access(1'b0, 12'h004, 32'h0);
    ahb_access(1'b0, 12'h010, 32'h0);
    $display("xprop: eight requests, all refused");
    for (int index = 0; index < 8; index++)
      request(index[1:0], index[5:0], index[2]);
  endtask

`else

  // Slice ports, every input at an idle value
  logic          sreq_valid = 1'b0;
  wire           sreq_ready;
  logic [5:0]    sreq_id = '0;
  logic          sreq_write = 1'b0;
  logic [30:0]   sreq_addr = '0;
  logic          sreq_key_valid = 1'b0;
  logic          key_valid = 1'b0;
  wire           key_ready;
  wire           ret_valid;
  wire  [5:0]    ret_id;
  wire           ret_poison;
  wire           ret_held;
  wire  [511:0]  ret_data;
  logic          ret_held_credit;
  wire           tag_valid;
  wire           tag_write;
  wire  [3:0]    tag_tid;
  wire  [30:0]   tag_addr;
  wire  [511:0]  tag_data;
  wire           rd_ready;
  wire           cph_mask_valid;
  wire  [5:0]    cph_mask_id;
  wire           cph_mask_write;
  wire           cph_mask_abort;
  wire  [511:0]  cph_mask_data;
  wire           cph_line_ready;
  wire           cph_wmac_ready;
  wire           sts_flush_done;
  wire           sts_check_fail;
  wire           sts_refused;
  wire  [6:0]    sts_hold_count;
  wire  [3:0]    spare_out;
  wire  [3:0]    scan_out;

  mee_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out),
    .cfg_slice      (2'd1),
    .cfg_unit       (3'd0),
    .cfg_tag_base   (3'd7),
    .cfg_flush      (1'b0),
    .sreq_valid     (sreq_valid),
    .sreq_ready     (sreq_ready),
    .sreq_id        (sreq_id),
    .sreq_write     (sreq_write),
    .sreq_keyid     (8'h0),
    .sreq_addr      (sreq_addr),
    .sreq_key_valid (sreq_key_valid),
    .sreq_integrity (1'b0),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_keyid      (8'h0),
    .key_data       ({4{32'h5a5a_0f0f}}),
    .ret_valid      (ret_valid),
    .ret_ready      (1'b1),
    .ret_id         (ret_id),
    .ret_poison     (ret_poison),
    .ret_held       (ret_held),
    .ret_data       (ret_data),
    .ret_held_credit (ret_held_credit),
    .tag_valid      (tag_valid),
    .tag_ready      (1'b1),
    .tag_write      (tag_write),
    .tag_tid        (tag_tid),
    .tag_addr       (tag_addr),
    .tag_data       (tag_data),
    .rd_valid       (1'b0),
    .rd_ready       (rd_ready),
    .rd_tid         (4'h0),
    .rd_uerr        (1'b0),
    .rd_data        ('0),
    .cph_mask_valid (cph_mask_valid),
    .cph_mask_ready (1'b1),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data),
    .cph_line_valid (line_valid),
    .cph_line_ready (cph_line_ready),
    .cph_line_id    (line_id),
    .cph_line_mac   ('0),
    .cph_line_data  ('0),
    .cph_wmac_valid (wmac_valid),
    .cph_wmac_ready (cph_wmac_ready),
    .cph_wmac_id    (wmac_id),
    .cph_wmac_mac   ('0),
    .sts_flush_done (sts_flush_done),
    .sts_check_fail (sts_check_fail),
    .sts_refused    (sts_refused),
    .sts_hold_count (sts_hold_count),
    .spare_out      (spare_out)
  );

  wire [SLICES-1:0]   mask_taken = cph_mask_valid;
  wire [SLICES-1:0]   mask_write = cph_mask_write;
  wire [6*SLICES-1:0] mask_id = cph_mask_id;
  wire [SLICES-1:0]   line_taken = line_valid & cph_line_ready;
  wire [SLICES-1:0]   wmac_taken = wmac_valid & cph_wmac_ready;
  wire [0:0]          returned = ret_valid;

  // Give a credit after each held line, as the spine would. The credit follows
  // ret_held rather than a constant, so an unknown ret_held reaches the
  // slice's credit as it would in the top.
  always @(posedge clk)
    if (!rst_n)
      ret_held_credit <= 1'b0;
    else
      ret_held_credit <= ret_valid & ret_held;

  // Control outputs by name, for the report
  localparam int OUTPUTS = 13;
  wire [OUTPUTS-1:0] unknown = {
    ^sreq_ready === 1'bx,
    ^key_ready === 1'bx,
    ^ret_valid === 1'bx,
    ^tag_valid === 1'bx,
    ^rd_ready === 1'bx,
    ^cph_mask_valid === 1'bx,
    ^cph_line_ready === 1'bx,
    ^cph_wmac_ready === 1'bx,
    ^sts_flush_done === 1'bx,
    ^sts_check_fail === 1'bx,
    ^sts_refused === 1'bx,
    ^sts_hold_count === 1'bx,
    ^spare_out === 1'bx
  };
  string names [OUTPUTS] = '{"spare_out", "sts_hold_count", "sts_refused", "sts_check_fail", "sts_flush_done",
                             "cph_wmac_ready", "cph_line_ready", "cph_mask_valid", "rd_ready", "tag_valid",
                             "ret_valid", "key_ready", "sreq_ready"};

  // One request, held until it is taken
  task automatic request(input logic [5:0] id, input logic write, input logic key_ok);
    @(negedge clk);
    sreq_valid = 1'b1;
    sreq_id = id;
    sreq_write = write;
    sreq_key_valid = key_ok;
    sreq_addr = {3'd1, 22'h0, id};
    @(posedge clk);
    while (sreq_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    sreq_valid = 1'b0;
  endtask

  // A key write, then refused and unchecked requests
  task automatic stimulus();
    $display("xprop: key write");
    @(negedge clk);
    key_valid = 1'b1;
    @(posedge clk);
    while (key_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    key_valid = 1'b0;
    $display("xprop: eight requests, refused and unchecked");
    for (int index = 0; index < 8; index++)
      request(index[5:0], index[0], index[1]);
  endtask

`endif

  // Answer every mask transfer in order, a line for a read and a MAC for a write
  logic [6:0] waiting [16*SLICES];
  int head [SLICES];
  int tail [SLICES];
  int masks = 0;
  int answers = 0;
  int lines_returned = 0;
  initial
    for (int slice = 0; slice < SLICES; slice++) begin
      head[slice] = 0;
      tail[slice] = 0;
    end

  always @(posedge clk) begin
    logic [6:0] entry;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (mask_taken[slice] === 1'b1) begin
        waiting[16*slice + tail[slice] % 16] = {mask_write[slice], mask_id[6*slice +: 6]};
        tail[slice]++;
        masks++;
      end
      if (line_taken[slice] === 1'b1 || wmac_taken[slice] === 1'b1)
        answers++;
      if ((line_valid[slice] && line_taken[slice] !== 1'b1) || (wmac_valid[slice] && wmac_taken[slice] !== 1'b1))
        continue;
      if (head[slice] != tail[slice]) begin
        entry = waiting[16*slice + head[slice] % 16];
        head[slice]++;
        line_valid[slice] <= !entry[6];
        wmac_valid[slice] <= entry[6];
        line_id[6*slice +: 6] <= entry[5:0];
        wmac_id[6*slice +: 6] <= entry[5:0];
      end else begin
        line_valid[slice] <= 1'b0;
        wmac_valid[slice] <= 1'b0;
      end
    end
    for (int port = 0; port < $bits(returned); port++)
      if (returned[port] === 1'b1)
        lines_returned++;
  end

  // Check every control output on both clocks once the resets are released
  int first_unknown [OUTPUTS];
  initial
    for (int index = 0; index < OUTPUTS; index++)
      first_unknown[index] = -1;

  always @(negedge clk) begin
    cycle++;
    if (released) begin
      checked_cycles++;
      if (|unknown)
        unknown_cycles++;
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[index] && first_unknown[index] < 0)
          first_unknown[index] = cycle;
    end
  end

  always @(negedge hclk)
    if (released && |unknown)
      unknown_cycles++;

  // Name each output that was unknown and give the verdict
  task automatic report(input string stalled);
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (first_unknown[index] >= 0) begin
        $display("FAIL %s unknown, first in clk cycle %0d", names[index], first_unknown[index]);
        failed++;
      end
    $display("xprop: %0d masks taken, %0d lines and MACs answered, %0d lines returned", masks, answers, lines_returned);
    $display("FIGURE xprop_unknown_samples %0d", unknown_cycles);
    if (failed != 0)
      $display("XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    else if (stalled != "")
      $display("XPROP FAIL: %s", stalled);
    else
      $display("XPROP PASS: %0d control outputs known in %0d clk cycles after reset", OUTPUTS, checked_cycles);
  endtask

  // Stop a stimulus that waits on an output that never rises
  initial begin
    #10us;
    report($sformatf("the stimulus stalled at clk cycle %0d", cycle));
    $finish;
  end

  initial begin
    // Both resets at their minimum length, clocks running
    $display("xprop: resets for %0d clk and %0d hclk cycles", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    released = 1'b1;
    $display("xprop: resets released at %0t ps, checking", $time);

    repeat (IDLE_CYCLES) @(posedge clk);
    stimulus();
    repeat (100) @(posedge clk);
    report("");
    $finish;
  end

endmodule
