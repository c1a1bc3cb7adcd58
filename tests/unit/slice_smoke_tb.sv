// Slice smoke testbench

module slice_smoke_tb;

  localparam int TIMEOUT = 6000;
  // A held line with a credit may wait for four direct lines at one every two cycles
  localparam int HELD_SEND_LIMIT = 12;
  localparam int CREDIT_EXTRA_MAX = 8;
  localparam logic [2:0] TAG_BASE = 3'd7;
  localparam logic [2:0] UNIT = 3'd5;
  localparam logic [1:0] SLICE = 2'd2;
  localparam logic [7:0] KEYID = 8'd3;
  localparam logic [127:0] KEY = 128'h0f1e2d3c_4b5a6978_8796a5b4_c3d2e1f0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [1:0]   cfg_slice = SLICE;
  logic [2:0]   cfg_unit = UNIT;
  logic [2:0]   cfg_tag_base = TAG_BASE;
  logic         cfg_flush = 1'b0;
  logic         sreq_valid = 1'b0;
  logic         sreq_ready;
  logic [5:0]   sreq_id = '0;
  logic         sreq_write = 1'b0;
  logic [7:0]   sreq_keyid = '0;
  logic [30:0]  sreq_addr = '0;
  logic         sreq_key_valid = 1'b0;
  logic         sreq_integrity = 1'b0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [7:0]   key_keyid = '0;
  logic [127:0] key_data = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic [5:0]   ret_id;
  logic         ret_poison;
  logic         ret_held;
  logic [511:0] ret_data;
  logic         ret_held_credit = 1'b0;
  logic         tag_valid;
  logic         tag_ready = 1'b1;
  logic         tag_write;
  logic [3:0]   tag_tid;
  logic [30:0]  tag_addr;
  logic [511:0] tag_data;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [3:0]   rd_tid = '0;
  logic         rd_uerr = 1'b0;
  logic [511:0] rd_data = '0;
  logic         cph_mask_valid;
  logic         cph_mask_ready = 1'b1;
  logic [5:0]   cph_mask_id;
  logic         cph_mask_write;
  logic         cph_mask_abort;
  logic [511:0] cph_mask_data;
  logic         cph_line_valid = 1'b0;
  logic         cph_line_ready;
  logic [5:0]   cph_line_id = '0;
  logic [55:0]  cph_line_mac = '0;
  logic [511:0] cph_line_data = '0;
  logic         cph_wmac_valid = 1'b0;
  logic         cph_wmac_ready;
  logic [5:0]   cph_wmac_id = '0;
  logic [55:0]  cph_wmac_mac = '0;
  logic         sts_flush_done;
  logic         sts_check_fail;
  logic         sts_refused;
  logic [6:0]   sts_hold_count;
  logic [3:0]   spare_out;

  mee_slice dut (.*);

  always #1 clk = ~clk;

  // Requests and what each one expects
  typedef struct {
    logic [5:0]  id;
    logic        write;
    logic [7:0]  keyid;
    logic [30:0] addr;
    logic        key_valid;
    logic        integrity;
    logic        abort;
    logic        poison;
    logic [55:0] mac;
  } request_item;

  typedef struct {
    int           due;
    logic [5:0]   id;
    logic [55:0]  mac;
    logic [511:0] data;
  } line_item;

  typedef struct {
    int           due;
    logic [3:0]   tid;
    logic [511:0] data;
  } fill_item;

  request_item  requests[$];
  request_item  sent[$];
  request_item  by_id [64];
  line_item     line_queue[$];
  line_item     wmac_queue[$];
  fill_item     fill_queue[$];
  logic [511:0] memory [logic [30:0]];
  logic [511:0] line_data [64];

  int           cycle = 0;
  int           errors = 0;
  int           masks_seen = 0;
  int           lines_returned = 0;
  int           refused_pulses = 0;
  int           fail_pulses = 0;
  int           flush_pulses = 0;
  int           writebacks = 0;
  bit           sreq_presenting = 1'b0;
  bit           key_presenting = 1'b0;
  bit           line_presenting = 1'b0;
  bit           wmac_presenting = 1'b0;
  bit           fill_presenting = 1'b0;
  bit           flush_running = 1'b0;

  // Return spine stand-in. credit_from is the first cycle in which a held
  // line loaded on the slice's present credit can be seen on ret_.
  int           credit_due = -1;
  int           credit_from = 0;
  int           credit_pulses = 0;
  int           held_lines = 0;
  int           held_stuck = 0;
  int           held_stuck_max = 0;
  int           uncredited_cycles = 0;
  bit           held_was_waiting = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Multiply in GF(2^128) modulo x^128 + x^7 + x^2 + x + 1
  function automatic logic [127:0] gf_multiply(logic [127:0] a, logic [127:0] b);
    logic [127:0] product = '0;
    logic [127:0] term = a;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (b[bit_index])
        product ^= term;
      term = {term[126:0], 1'b0} ^ (term[127] ? 128'h87 : 128'h0);
    end
    return product;
  endfunction

  function automatic logic [511:0] expected_masks(request_item request);
    logic [127:0] tweak = {82'b0, UNIT, SLICE, request.addr, request.keyid, 2'b00};
    logic [511:0] masks;
    for (int block = 0; block < 4; block++)
      masks[128*block +: 128] = gf_multiply(KEY, tweak ^ 128'(block));
    return masks;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // Drive one cycle and watch the outputs
  task automatic tick();
    int pick;
    @(negedge clk);
    cycle++;

    // Request port
    if (!sreq_presenting && requests.size() > 0) begin
      sreq_valid = 1'b1;
      sreq_id = requests[0].id;
      sreq_write = requests[0].write;
      sreq_keyid = requests[0].keyid;
      sreq_addr = requests[0].addr;
      sreq_key_valid = requests[0].key_valid;
      sreq_integrity = requests[0].integrity;
      sent.push_back(requests.pop_front());
      sreq_presenting = 1'b1;
    end
    if (sreq_presenting && sreq_ready) begin
      $display("cycle %0d: request id %0d %s addr %h taken", cycle, sreq_id,
               sreq_write ? "write" : "read", sreq_addr);
      sreq_presenting = 1'b0;
    end else if (!sreq_presenting) begin
      sreq_valid = 1'b0;
    end

    // Key port
    if (key_presenting && key_ready) begin
      $display("cycle %0d: key of KeyID %0d taken", cycle, key_keyid);
      key_presenting = 1'b0;
    end else if (!key_presenting) begin
      key_valid = 1'b0;
    end

    // Masks to the cipher partition
    if (cph_mask_valid && cph_mask_ready) begin
      request_item request;
      masks_seen++;
      if (sent.size() == 0) begin
        fail("masks without a request");
      end else begin
        request = sent.pop_front();
        if (cph_mask_id != request.id || cph_mask_write != request.write || cph_mask_abort != request.abort)
          fail($sformatf("masks for id %0d write %0b abort %0b, expected id %0d write %0b abort %0b",
                         cph_mask_id, cph_mask_write, cph_mask_abort, request.id, request.write, request.abort));
        if (!request.abort && cph_mask_data !== expected_masks(request))
          fail($sformatf("mask data of id %0d differs", request.id));
        by_id[request.id] = request;
        if (request.write) begin
          wmac_queue.push_back('{due: cycle + 6, id: request.id, mac: request.mac, data: '0});
        end else begin
          line_data[request.id] = random_line();
          line_queue.push_back('{due: cycle + 10, id: request.id, mac: request.mac, data: line_data[request.id]});
        end
      end
    end

    // Write MACs
    if (!wmac_presenting) begin
      cph_wmac_valid = 1'b0;
      if (wmac_queue.size() > 0 && wmac_queue[0].due <= cycle) begin
        cph_wmac_valid = 1'b1;
        cph_wmac_id = wmac_queue[0].id;
        cph_wmac_mac = wmac_queue[0].mac;
        wmac_queue.pop_front();
        wmac_presenting = 1'b1;
      end
    end
    if (wmac_presenting && cph_wmac_ready)
      wmac_presenting = 1'b0;

    // Decrypted lines
    if (!line_presenting) begin
      cph_line_valid = 1'b0;
      if (line_queue.size() > 0 && line_queue[0].due <= cycle) begin
        cph_line_valid = 1'b1;
        cph_line_id = line_queue[0].id;
        cph_line_mac = line_queue[0].mac;
        cph_line_data = line_queue[0].data;
        line_queue.pop_front();
        line_presenting = 1'b1;
      end
    end
    if (line_presenting && cph_line_ready)
      line_presenting = 1'b0;

    // Tag-line commands to the memory side
    if (tag_valid && tag_ready) begin
      if (tag_write) begin
        memory[tag_addr] = tag_data;
        writebacks++;
        $display("cycle %0d: writeback of tag line %h", cycle, tag_addr);
      end else begin
        fill_queue.push_back('{due: cycle + 8, tid: tag_tid,
                               data: memory.exists(tag_addr) ? memory[tag_addr] : '0});
        $display("cycle %0d: fetch of tag line %h, tag id %0d", cycle, tag_addr, tag_tid);
      end
    end

    // Fetch returns
    if (!fill_presenting) begin
      rd_valid = 1'b0;
      if (fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
        rd_valid = 1'b1;
        rd_tid = fill_queue[0].tid;
        rd_data = fill_queue[0].data;
        fill_queue.pop_front();
        fill_presenting = 1'b1;
      end
    end
    if (fill_presenting && rd_ready)
      fill_presenting = 1'b0;

    // Give the credit of an accepted held line
    ret_held_credit = 1'b0;
    if (credit_due >= 0 && credit_due <= cycle) begin
      ret_held_credit = 1'b1;
      credit_due = -1;
      credit_from = cycle + 2;
      credit_pulses++;
    end

    // Lines to the return spine, each taken at once
    if (ret_valid && ret_ready) begin
      lines_returned++;
      $display("cycle %0d: line of id %0d returned, poison %0b, held %0b", cycle, ret_id, ret_poison, ret_held);
      if (ret_data !== line_data[ret_id])
        fail($sformatf("data of id %0d differs", ret_id));
      if (ret_poison !== by_id[ret_id].poison)
        fail($sformatf("poison of id %0d is %0b, expected %0b", ret_id, ret_poison, by_id[ret_id].poison));
      if (ret_held) begin
        held_lines++;
        if (credit_from < 0 || cycle < credit_from)
          fail($sformatf("held line of id %0d on ret_ without a credit", ret_id));
        credit_from = -1;
        credit_due = cycle + 1 + $urandom_range(CREDIT_EXTRA_MAX);
      end
    end

    // Count the cycles a held line waits with a credit
    if ((ret_valid && ret_held) || !held_was_waiting)
      held_stuck = 0;
    else
      held_stuck++;
    if (held_stuck > held_stuck_max)
      held_stuck_max = held_stuck;
    if (held_stuck == HELD_SEND_LIMIT + 1)
      fail($sformatf("a held line waited %0d cycles with a credit", held_stuck));
    held_was_waiting = dut.u_verify.held_waiting && credit_from >= 0 && cycle + 1 >= credit_from;
    if (dut.u_verify.held_waiting && !held_was_waiting)
      uncredited_cycles++;

    // Status pulses
    refused_pulses += int'(sts_refused);
    fail_pulses += int'(sts_check_fail);
    flush_pulses += int'(sts_flush_done);
    if (sts_flush_done)
      flush_running = 1'b0;
    if (flush_running && sreq_ready)
      fail("request port ready during the flush");
    if (spare_out !== 4'b0000 || scan_out !== 4'b0000)
      fail("spare or scan outputs not low");
  endtask

  task automatic wait_for(string name, int count, ref int counter);
    int limit = 0;
    while (counter < count && limit < TIMEOUT) begin
      tick();
      limit++;
    end
    if (counter < count)
      fail($sformatf("timeout waiting for %s, %0d of %0d", name, counter, count));
  endtask

  // Build a request that stays inside the data region
  function automatic request_item make_request(logic [5:0] id, logic write, logic [30:0] addr,
                                          logic key_valid, logic integrity, logic [55:0] mac,
                                          logic poison);
    request_item item;
    item.id = id;
    item.write = write;
    item.keyid = KEYID;
    item.addr = addr;
    item.key_valid = key_valid;
    item.integrity = integrity;
    item.abort = !key_valid || addr[30:28] == TAG_BASE;
    item.poison = poison;
    item.mac = mac;
    return item;
  endfunction

  initial begin
    logic [30:0] address = 31'h0012_3453;
    logic [55:0] mac = 56'h5a_1234_5678_9abc;
    logic [30:0] tag_line = {TAG_BASE, address[30:3]};
    logic [63:0] slot;
    int limit;

    // Reset
    repeat (8)
      tick();
    rst_n = 1'b1;
    $display("reset released");
    repeat (4)
      tick();

    // Load the key
    key_valid = 1'b1;
    key_keyid = KEYID;
    key_data = KEY;
    key_presenting = 1'b1;
    limit = 0;
    while (key_presenting && limit < 200) begin
      tick();
      limit++;
    end
    if (key_presenting)
      fail("key not taken");

    // Write a slot, read it back, and read mixed cases
    requests.push_back(make_request(6'd1, 1'b1, address, 1'b1, 1'b1, mac, 1'b0));
    requests.push_back(make_request(6'd2, 1'b0, address, 1'b1, 1'b1, mac, 1'b0));
    requests.push_back(make_request(6'd3, 1'b0, address + 31'd1, 1'b1, 1'b1, 56'h77, 1'b1));
    requests.push_back(make_request(6'd4, 1'b0, {TAG_BASE, 28'h0000_040}, 1'b1, 1'b1, 56'h1, 1'b1));
    requests.push_back(make_request(6'd5, 1'b0, 31'h0000_0200, 1'b0, 1'b1, 56'h2, 1'b1));
    requests.push_back(make_request(6'd6, 1'b0, 31'h0000_0300, 1'b1, 1'b0, 56'h3, 1'b0));
    requests.push_back(make_request(6'd7, 1'b1, {TAG_BASE, 28'h0000_080}, 1'b1, 1'b1, 56'h4, 1'b0));
    $display("sending 7 requests");
    wait_for("masks", 7, masks_seen);
    wait_for("returned lines", 5, lines_returned);
    repeat (20)
      tick();

    // Flush and look at the written slot
    $display("starting a flush");
    cfg_flush = 1'b1;
    tick();
    cfg_flush = 1'b0;
    tick();
    flush_running = 1'b1;
    requests.push_back(make_request(6'd8, 1'b0, address, 1'b1, 1'b1, mac, 1'b0));
    wait_for("flush done", 1, flush_pulses);
    wait_for("the read held back by the flush", 6, lines_returned);
    repeat (10)
      tick();
    if (!memory.exists(tag_line)) begin
      fail("tag line of the written slot was not written back");
    end else begin
      slot = memory[tag_line][64*address[2:0] +: 64];
      if (slot !== {KEYID, mac})
        fail($sformatf("slot holds %h, expected %h", slot, {KEYID, mac}));
    end

    if (refused_pulses != 3)
      fail($sformatf("%0d refused pulses, expected 3", refused_pulses));
    if (fail_pulses != 1)
      fail($sformatf("%0d check fail pulses, expected 1", fail_pulses));
    if (flush_pulses != 1)
      fail($sformatf("%0d flush done pulses, expected 1", flush_pulses));
    if (sts_hold_count != 0)
      fail("hold buffer not empty");
    $display("masks %0d, lines %0d, writebacks %0d, refused %0d, check fail %0d, flush done %0d",
             masks_seen, lines_returned, writebacks, refused_pulses, fail_pulses, flush_pulses);
    $display("held lines %0d, credits %0d, %0d cycles with a held line waiting for a credit, at most %0d with one",
             held_lines, credit_pulses, uncredited_cycles, held_stuck_max);
    if (held_lines < 2)
      fail("fewer than two held lines, so none left on a returned credit");

    if (errors == 0)
      $display("PASS slice smoke");
    else
      $display("FAIL slice smoke, %0d errors", errors);
    $finish;
  end

endmodule
