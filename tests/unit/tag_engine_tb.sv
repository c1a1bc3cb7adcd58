// Tag engine unit testbench

module tag_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         te_valid = 1'b0;
  logic         te_ready;
  logic [5:0]   te_id = '0;
  logic         te_write = 1'b0;
  logic         te_check = 1'b0;
  logic [30:0]  te_tline = '0;
  logic [2:0]   te_slot = '0;
  logic [7:0]   te_keyid = '0;

  logic         et_valid;
  logic [5:0]   et_id;
  logic [55:0]  et_mac;
  logic         et_bad;

  logic [6:0]   hold_count = '0;
  logic         flush_start = 1'b0;
  logic         flush_busy;
  logic         flush_done;

  logic         tag_valid;
  logic         tag_ready = 1'b0;
  logic         tag_write;
  logic [3:0]   tag_tid;
  logic [30:0]  tag_addr;
  logic [511:0] tag_data;

  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [3:0]   rd_tid = '0;
  logic         rd_uerr = 1'b0;
  logic [511:0] rd_data = '0;

  logic         cph_wmac_valid = 1'b0;
  logic         cph_wmac_ready;
  logic [5:0]   cph_wmac_id = '0;
  logic [55:0]  cph_wmac_mac = '0;

  mee_tag_engine dut (.*);

  always #0.446 clk = !clk;

  // Cycle count and errors
  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Count merge writes moved off a lookup read
  int deferred_merges = 0;

  always @(posedge clk) begin
    if (dut.merge_defer)
      deferred_merges <= deferred_merges + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endfunction

  // Initial memory contents
  localparam logic [7:0] KEY_A = 8'h11;
  localparam logic [7:0] KEY_B = 8'h22;

  function automatic logic [511:0] initial_line(input logic [30:0] address);
    logic [511:0] line;
    for (int slot = 0; slot < 8; slot++)
      line[64*slot +: 64] = {KEY_A, 1'b0, address, 8'(slot), 16'h5a5a};
    return line;
  endfunction

  // Memory side state
  logic [511:0] memory [logic [30:0]];
  bit           memory_uerr [logic [30:0]];
  bit           resident_uerr [logic [30:0]];
  int           slow_address_delay [logic [30:0]];

  function automatic logic [511:0] memory_line(input logic [30:0] address);
    if (memory.exists(address))
      return memory[address];
    return initial_line(address);
  endfunction

  // Reference model of slot contents
  logic [63:0] model [logic [33:0]];

  function automatic logic [63:0] model_slot(input logic [30:0] tline, input logic [2:0] slot);
    logic [511:0] line;
    if (model.exists({tline, slot}))
      return model[{tline, slot}];
    line = memory_line(tline);
    return line[64*slot +: 64];
  endfunction

  // Request ids
  bit          id_busy [64];
  bit          read_pending [64];
  logic [63:0] expected_slot [64];
  logic [7:0]  expected_keyid [64];
  logic [30:0] expected_tline [64];
  int unsigned sent_cycle [64];
  int          reads_outstanding = 0;
  int          reads_checked = 0;
  int          reads_bad = 0;
  int          macs_outstanding = 0;
  int          latency_max = 0;
  int          latency_window_max = 0;
  bit          latency_window = 1'b0;
  int unsigned last_transfer_cycle = 0;

  // Write MACs waiting to be sent
  typedef struct {
    logic [5:0]  id;
    logic [55:0] mac;
    int unsigned due;
    bit          held;
  } pending_mac_t;

  pending_mac_t pending_macs [$];

  // Fetch returns waiting to be sent
  typedef struct {
    logic [3:0]   tid;
    logic [30:0]  address;
    logic [511:0] data;
    bit           uerr;
    int unsigned  due;
    bit           held;
  } pending_return_t;

  pending_return_t pending_returns [$];
  bit              tid_busy [16];
  int              fetch_count = 0;
  int              writeback_count = 0;
  int              return_delay_min = 2;
  int              return_delay_max = 20;
  int              tag_ready_percent = 100;
  bit              hold_after_fetch = 1'b0;
  bit              holding = 1'b0;
  logic [3:0]      holding_tid = '0;
  int unsigned     hold_release_cycle = '1;
  int unsigned     held_return_cycle = 0;
  int unsigned     writeback_cycle [logic [30:0]];
  int              writeback_sequence [logic [30:0]];
  int              fetch_sequence_of [logic [30:0]];
  logic [3:0]      fetch_tid_of [logic [30:0]];
  bit              return_held [logic [30:0]];
  int              event_number = 0;

  // Drive the memory side and the MAC port
  bit rd_accepted = 1'b0;
  bit mac_accepted = 1'b0;

  always @(negedge clk) begin
    // Retire last cycle's transfers
    if (rd_accepted)
      rd_valid = 1'b0;
    if (mac_accepted)
      cph_wmac_valid = 1'b0;

    // Choose tag_ready
    if (holding && cycle >= hold_release_cycle)
      holding = 1'b0;
    if (holding)
      tag_ready = 1'b0;
    else
      tag_ready = $urandom_range(99) < tag_ready_percent;

    // Present a due fetch return, any order
    if (!rd_valid && pending_returns.size() > 0) begin
      int due_positions [$];
      due_positions.delete();
      for (int position = 0; position < pending_returns.size(); position++) begin
        if (!pending_returns[position].held && pending_returns[position].due <= cycle)
          due_positions.push_back(position);
      end
      if (due_positions.size() > 0) begin
        int chosen;
        chosen = due_positions[$urandom_range(due_positions.size() - 1)];
        rd_valid = 1'b1;
        rd_tid = pending_returns[chosen].tid;
        rd_uerr = pending_returns[chosen].uerr;
        rd_data = pending_returns[chosen].data;
        pending_returns.delete(chosen);
      end
    end

    // Present the earliest due MAC
    if (!cph_wmac_valid && pending_macs.size() > 0) begin
      int chosen;
      chosen = -1;
      for (int position = 0; position < pending_macs.size(); position++) begin
        if (!pending_macs[position].held && pending_macs[position].due <= cycle
            && (chosen < 0 || pending_macs[position].due < pending_macs[chosen].due))
          chosen = position;
      end
      if (chosen >= 0) begin
        cph_wmac_valid = 1'b1;
        cph_wmac_id = pending_macs[chosen].id;
        cph_wmac_mac = pending_macs[chosen].mac;
        pending_macs.delete(chosen);
      end
    end

    // Transfers at the coming edge
    rd_accepted = rd_valid && rd_ready;
    mac_accepted = cph_wmac_valid && cph_wmac_ready;

    if (rd_accepted) begin
      if (!tid_busy[rd_tid])
        fail($sformatf("return for idle tag id %0d", rd_tid));
      tid_busy[rd_tid] = 1'b0;
      if (holding && holding_tid == rd_tid) begin
        hold_release_cycle = cycle + 20;
        held_return_cycle = cycle + 1;
      end
    end

    if (mac_accepted) begin
      id_busy[cph_wmac_id] = 1'b0;
      macs_outstanding--;
    end

    if (tag_valid && tag_ready)
      accept_command();

    if (et_valid)
      check_expected_tag();
  end

  // Memory side: commands to one address take effect in order of acceptance
  task automatic accept_command();
    pending_return_t entry;
    int delay;
    for (int position = 0; position < pending_returns.size(); position++) begin
      if (pending_returns[position].address == tag_addr)
        fail($sformatf("command for line %h while its fetch is outstanding", tag_addr));
    end
    if (tid_busy[tag_tid])
      fail($sformatf("tag id %0d reused while in flight", tag_tid));
    event_number++;
    if (tag_write) begin
      memory[tag_addr] = tag_data;
      writeback_count++;
      writeback_sequence[tag_addr] = event_number;
      writeback_cycle[tag_addr] = cycle + 1;
    end else begin
      delay = $urandom_range(return_delay_max, return_delay_min);
      if (slow_address_delay.exists(tag_addr))
        delay = slow_address_delay[tag_addr];
      entry.tid = tag_tid;
      entry.address = tag_addr;
      entry.data = memory_line(tag_addr);
      entry.uerr = memory_uerr.exists(tag_addr) && memory_uerr[tag_addr];
      entry.due = cycle + 1 + delay;
      entry.held = return_held.exists(tag_addr) && return_held[tag_addr];
      pending_returns.push_back(entry);
      fetch_tid_of[tag_addr] = tag_tid;
      tid_busy[tag_tid] = 1'b1;
      fetch_count++;
      fetch_sequence_of[tag_addr] = event_number;
      resident_uerr[tag_addr] = entry.uerr;
      if (hold_after_fetch) begin
        holding = 1'b1;
        holding_tid = tag_tid;
        hold_release_cycle = '1;
        hold_after_fetch = 1'b0;
      end
    end
  endtask

  // Expected tag check
  task automatic check_expected_tag();
    logic [63:0] slot_value;
    logic        bad;
    int          latency;
    if (!read_pending[et_id]) begin
      fail($sformatf("expected tag for id %0d that has no read", et_id));
      return;
    end
    slot_value = expected_slot[et_id];
    bad = slot_value[63:56] != expected_keyid[et_id]
      || (resident_uerr.exists(expected_tline[et_id]) && resident_uerr[expected_tline[et_id]]);
    if (et_mac !== slot_value[55:0] || et_bad !== bad)
      fail($sformatf("id %0d line %h: got mac %h bad %0d, expected mac %h bad %0d", et_id,
        expected_tline[et_id], et_mac, et_bad, slot_value[55:0], bad));
    reads_checked++;
    if (bad)
      reads_bad++;
    latency = cycle - sent_cycle[et_id];
    if (latency > latency_max)
      latency_max = latency;
    if (latency_window && latency > latency_window_max)
      latency_window_max = latency;
    read_pending[et_id] = 1'b0;
    id_busy[et_id] = 1'b0;
    reads_outstanding--;
  endtask

  // Take a free id, waiting if every id is in use
  task automatic take_id(output logic [5:0] id);
    forever begin
      int start;
      start = $urandom_range(63);
      for (int offset = 0; offset < 64; offset++) begin
        if (!id_busy[(start + offset) % 64]) begin
          id = 6'((start + offset) % 64);
          id_busy[id] = 1'b1;
          return;
        end
      end
      @(negedge clk);
    end
  endtask

  // Send one request, at most one every two cycles
  logic [5:0] last_id;
  logic [3:0] last_write_index;

  task automatic send_request(input bit write, input bit check, input logic [30:0] tline,
                              input logic [2:0] slot, input logic [7:0] keyid, input bit fixed_mac,
                              input logic [55:0] given_mac, input bit hold_mac, input int mac_delay);
    logic [5:0]  id;
    logic [55:0] mac;
    take_id(id);
    @(negedge clk);
    te_valid = 1'b1;
    te_id = id;
    te_write = write;
    te_check = check;
    te_tline = tline;
    te_slot = slot;
    te_keyid = keyid;
    while (!te_ready)
      @(negedge clk);
    last_transfer_cycle = cycle + 1;
    last_id = id;
    last_write_index = dut.write_allocate_index;
    mac = fixed_mac ? given_mac : 56'({$urandom, $urandom});
    if (write) begin
      if (check)
        model[{tline, slot}] = {keyid, mac};
      pending_macs.push_back('{id: id, mac: mac, due: cycle + 1 + mac_delay, held: hold_mac});
      macs_outstanding++;
    end else begin
      expected_slot[id] = model_slot(tline, slot);
      expected_keyid[id] = keyid;
      expected_tline[id] = tline;
      sent_cycle[id] = cycle + 1;
      read_pending[id] = 1'b1;
      reads_outstanding++;
    end
    @(negedge clk);
    te_valid = 1'b0;
  endtask

  task automatic send(input bit write, input bit check, input logic [30:0] tline,
                      input logic [2:0] slot, input logic [7:0] keyid, input int mac_delay);
    send_request(write, check, tline, slot, keyid, 1'b0, '0, 1'b0, mac_delay);
  endtask

  task automatic read(input logic [30:0] tline, input logic [2:0] slot, input logic [7:0] keyid);
    send(1'b0, 1'b1, tline, slot, keyid, 0);
  endtask

  task automatic write(input logic [30:0] tline, input logic [2:0] slot, input logic [7:0] keyid,
                       input int mac_delay);
    send(1'b1, 1'b1, tline, slot, keyid, mac_delay);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Wait until every read has its tag and every MAC is taken
  task automatic drain_within(input string name, input int limit);
    int unsigned start;
    start = cycle;
    while (reads_outstanding > 0 || macs_outstanding > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d reads and %0d MACs still outstanding", name, reads_outstanding,
          macs_outstanding));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic drain(input string name);
    drain_within(name, 20000);
  endtask

  // Flush and compare memory with the model
  task automatic flush_and_check(input string name);
    int unsigned start;
    int          writebacks_before;
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    start = cycle;
    while (!flush_done) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: flush did not finish", name));
        return;
      end
    end
    if (macs_outstanding > 0)
      fail($sformatf("%s: flush done with %0d MACs outstanding", name, macs_outstanding));
    wait_cycles(2);
    if (flush_busy || tag_valid)
      fail($sformatf("%s: flush busy or command valid after done", name));
    check_memory(name);
    writebacks_before = writeback_count;
    @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    while (!flush_done)
      @(negedge clk);
    if (writeback_count != writebacks_before)
      fail($sformatf("%s: second flush wrote back %0d clean lines", name,
        writeback_count - writebacks_before));
  endtask

  task automatic check_memory(input string name);
    int compared;
    compared = 0;
    foreach (model[key]) begin
      logic [511:0] line;
      line = memory_line(key[33:3]);
      compared++;
      if (line[64*key[2:0] +: 64] !== model[key])
        fail($sformatf("%s: memory line %h slot %0d holds %h, expected %h", name, key[33:3],
          key[2:0], line[64*key[2:0] +: 64], model[key]));
    end
    $display("  %s: memory matches the model in %0d written slots", name, compared);
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [30:0] line_of(input int tag, input int set);
    return {24'(tag), 7'(set)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Directed and random sections
  task automatic test_hits_and_misses();
    $display("section hits and misses");
    for (int set = 0; set < 6; set++)
      read(line_of(1, set), 3'(set), KEY_A);
    drain("misses");
    for (int set = 0; set < 6; set++)
      read(line_of(1, set), 3'(set + 1), set[0] ? KEY_A : KEY_B);
    for (int set = 0; set < 6; set++)
      write(line_of(1, set), 3'(set), KEY_A, 4);
    for (int set = 0; set < 6; set++)
      read(line_of(1, set), 3'(set), KEY_A);
    drain("hits");
  endtask

  task automatic test_evictions();
    $display("section evictions with writebacks");
    for (int tag = 10; tag < 16; tag++)
      write(line_of(tag, 9), 3'(tag), KEY_B, 6);
    drain("evicting writes");
    for (int tag = 10; tag < 16; tag++)
      read(line_of(tag, 9), 3'(tag), KEY_B);
    drain("refetch");
  endtask

  task automatic test_one_line();
    $display("section collisions on one tag line");
    for (int step = 0; step < 24; step++) begin
      if (step % 3 == 1)
        read(line_of(20, 11), 3'($urandom_range(7)), KEY_A);
      else
        write(line_of(20, 11), 3'($urandom_range(7)), KEY_A, $urandom_range(30));
    end
    drain("one line");
  endtask

  task automatic test_one_set();
    $display("section collisions on one set");
    for (int step = 0; step < 32; step++) begin
      int tag;
      tag = 30 + $urandom_range(3);
      if ($urandom_range(1) == 1)
        read(line_of(tag, 12), 3'($urandom_range(7)), KEY_A);
      else
        write(line_of(tag, 12), 3'($urandom_range(7)), KEY_A, $urandom_range(20));
    end
    drain("one set");
  endtask

  task automatic test_gaps();
    int gaps [3] = '{2, 10, 40};
    $display("section write then read at gaps of 2, 10 and 40 cycles");
    read(line_of(40, 13), 3'd0, KEY_A);
    drain("warm");
    foreach (gaps[index]) begin
      write(line_of(40, 13), 3'(index), KEY_B, 25);
      wait_cycles(gaps[index] - 2);
      read(line_of(40, 13), 3'(index), KEY_B);
      drain($sformatf("gap %0d", gaps[index]));
    end
    write(line_of(41, 14), 3'd5, KEY_B, 25);
    read(line_of(41, 14), 3'd5, KEY_B);
    drain("gap 2 on a miss");
  endtask

  task automatic test_reverse_macs();
    $display("section two writes of one slot with MACs in reverse order");
    write(line_of(42, 15), 3'd2, KEY_A, 40);
    write(line_of(42, 15), 3'd2, KEY_B, 2);
    read(line_of(42, 15), 3'd2, KEY_B);
    drain("reverse MACs on a miss");
    write(line_of(42, 15), 3'd2, KEY_B, 30);
    write(line_of(42, 15), 3'd2, KEY_A, 1);
    wait_cycles(40);
    read(line_of(42, 15), 3'd2, KEY_A);
    drain("reverse MACs on a hit");
  endtask

  task automatic test_read_miss_then_write();
    $display("section read miss, then write of the slot whose MAC comes before the fill");
    slow_address_delay[line_of(43, 16)] = 80;
    read(line_of(43, 16), 3'd6, KEY_A);
    write(line_of(43, 16), 3'd6, KEY_B, 1);
    read(line_of(43, 16), 3'd6, KEY_B);
    drain("read miss then write");
  endtask

  // Fetch-first select of the later metal change
  logic fetch_first_pick_fetch;
  logic fetch_first_pick_writeback;

  always_comb begin
    fetch_first_pick_fetch = dut.fetch_waiting;
    fetch_first_pick_writeback = dut.writeback_waiting && !dut.fetch_waiting;
  end

  task automatic test_fetch_before_writeback();
    int          fetches_before;
    logic [30:0] victim_line;
    $display("section fetch before its victim's writeback, tag_ready low until the return");
    write(line_of(50, 17), 3'd1, KEY_A, 2);
    write(line_of(51, 17), 3'd2, KEY_A, 2);
    drain("dirty both ways");
    wait_cycles(40);
    // Apply the fetch-first order of the later metal change
    force dut.u_issue_select.pick_fetch = fetch_first_pick_fetch;
    force dut.u_issue_select.pick_writeback = fetch_first_pick_writeback;
    hold_after_fetch = 1'b1;
    fetches_before = fetch_count;
    slow_address_delay[line_of(52, 17)] = 3;
    read(line_of(52, 17), 3'd3, KEY_A);
    drain("fetch first");
    while (holding || tag_valid)
      @(negedge clk);
    release dut.u_issue_select.pick_fetch;
    release dut.u_issue_select.pick_writeback;
    if (fetch_count != fetches_before + 1)
      fail("fetch-first case did not issue exactly one fetch");
    victim_line = writeback_sequence.exists(line_of(50, 17)) ? line_of(50, 17) : line_of(51, 17);
    if (!writeback_sequence.exists(victim_line))
      fail("fetch-first case wrote back no victim");
    else if (fetch_sequence_of[line_of(52, 17)] > writeback_sequence[victim_line])
      fail("fetch-first case issued the writeback first");
    else if (held_return_cycle == 0 || held_return_cycle > writeback_cycle[victim_line])
      fail("fetch-first case returned the fetch after the writeback was accepted");
    else
      $display("  fetch at event %0d, its return in cycle %0d, victim writeback accepted in cycle %0d",
        fetch_sequence_of[line_of(52, 17)], held_return_cycle, writeback_cycle[victim_line]);
    read(line_of(50, 17), 3'd1, KEY_A);
    read(line_of(51, 17), 3'd2, KEY_A);
    drain("victims read back");
  endtask

  task automatic test_uncorrectable();
    $display("section uncorrectable fills");
    memory_uerr[line_of(60, 18)] = 1'b1;
    read(line_of(60, 18), 3'd0, KEY_A);
    read(line_of(60, 18), 3'd1, KEY_A);
    write(line_of(60, 18), 3'd2, KEY_A, 3);
    wait_cycles(10);
    read(line_of(60, 18), 3'd2, KEY_A);
    drain("marked line");
    memory_uerr[line_of(60, 18)] = 1'b0;
    read(line_of(61, 18), 3'd0, KEY_A);
    read(line_of(62, 18), 3'd0, KEY_A);
    drain("evict marked line");
    read(line_of(60, 18), 3'd2, KEY_A);
    read(line_of(60, 18), 3'd3, KEY_A);
    drain("mark cleared");
  endtask

  task automatic test_flush_with_pending_macs();
    $display("section flush with writes waiting for MACs");
    for (int step = 0; step < 6; step++)
      write(line_of(70 + step, 19 + step), 3'(step), KEY_B, 60 + 5 * step);
    flush_and_check("flush with MACs pending");
    drain("after flush");
  endtask

  // Patterns: 0 reads and writes of different lines, 1 writes only,
  // 2 reads of even slots and writes of odd slots of the same lines
  task automatic sustained_run(input int pattern, output real interval);
    int unsigned first_cycle;
    int          ready_low;
    int          count;
    bit          sent_all;
    count = 200;
    ready_low = 0;
    sent_all = 1'b0;
    latency_window = 1'b1;
    fork
      begin
        for (int step = 0; step < count; step++) begin
          int slot_pair;
          slot_pair = $urandom_range(3);
          if (pattern == 0 && step % 2 == 0)
            read(line_of(80, 40 + $urandom_range(3)), 3'($urandom_range(7)), KEY_A);
          else if (pattern == 0)
            write(line_of(80, 44 + $urandom_range(3)), 3'($urandom_range(7)), KEY_A,
              $urandom_range(12, 6));
          else if (pattern == 1)
            write(line_of(80, 40 + $urandom_range(7)), 3'($urandom_range(7)), KEY_A,
              $urandom_range(12, 6));
          else if (step % 2 == 0)
            read(line_of(80, 40 + $urandom_range(7)), 3'(2 * slot_pair), KEY_A);
          else
            write(line_of(80, 40 + $urandom_range(7)), 3'(2 * slot_pair + 1), KEY_A,
              $urandom_range(12, 6));
          if (step == 0)
            first_cycle = last_transfer_cycle;
        end
        sent_all = 1'b1;
      end
      begin
        while (!sent_all) begin
          if (te_valid && !te_ready)
            ready_low++;
          @(negedge clk);
        end
      end
    join
    latency_window = 1'b0;
    interval = real'(last_transfer_cycle - first_cycle) / real'(count - 1);
    $display("  pattern %0d: interval %0.2f cycles, te_ready low for %0d cycles", pattern,
      interval, ready_low);
    if (ready_low != 0)
      fail($sformatf("te_ready fell during sustained pattern %0d", pattern));
    drain("sustained");
  endtask

  task automatic test_sustained();
    real interval;
    real interval_worst;
    $display("section sustained rate with tags cached");
    for (int set = 0; set < 8; set++)
      read(line_of(80, 40 + set), 3'd0, KEY_A);
    drain("warm");
    tag_ready_percent = 100;
    interval_worst = 0.0;
    for (int pattern = 0; pattern < 3; pattern++) begin
      sustained_run(pattern, interval);
      if (interval > interval_worst)
        interval_worst = interval;
    end
    $display("FIGURE tag_request_interval_cycles %0.2f", interval_worst);
    $display("FIGURE tag_hit_latency_cycles %0d", latency_window_max);
  endtask

  task automatic test_random(input int count);
    $display("section random traffic, %0d requests", count);
    tag_ready_percent = 70;
    return_delay_min = 1;
    return_delay_max = 40;
    memory_uerr[line_of(91, 3)] = 1'b1;
    for (int step = 0; step < count; step++) begin
      int          kind;
      logic [30:0] tline;
      logic [7:0]  keyid;
      tline = line_of(90 + $urandom_range(3), $urandom_range(5));
      keyid = $urandom_range(3) == 0 ? KEY_B : KEY_A;
      kind = $urandom_range(9);
      if (kind < 5)
        read(tline, 3'($urandom_range(7)), keyid);
      else if (kind < 9)
        write(tline, 3'($urandom_range(7)), keyid, $urandom_range(40));
      else
        send(1'b1, 1'b0, tline, 3'($urandom_range(7)), keyid, $urandom_range(40));
      if ($urandom_range(7) == 0)
        wait_cycles($urandom_range(10));
      if (step % 500 == 499)
        $display("  %0d requests sent", step + 1);
    end
    drain("random");
    tag_ready_percent = 100;
  endtask

  // Model counterexample cases
  //
  // Each case replays one trace of the tag protocol models on lines A, B and
  // C of one set. Every iteration uses three new tags so that the start state
  // is built from scratch, and the sweeps move one transfer across the
  // pipeline to hit the cycle alignment of the trace.
  localparam logic [23:0] CASE_TAG = 24'he00000;

  int          case_iteration = 0;
  logic [30:0] line_a;
  logic [30:0] line_b;
  logic [30:0] line_c;

  // Record pipeline events
  int unsigned fill_write_cycle_of [logic [30:0]];
  int unsigned fill_start_cycle_of [logic [30:0]];
  int unsigned fresh_compare_cycle_of [logic [30:0]];
  int unsigned replay_issue_cycle_of [logic [30:0]];
  int unsigned replay_decide_cycle_of [logic [30:0]];
  int unsigned miss_decide_cycle_of [logic [30:0]];
  bit          miss_victim_of [logic [30:0]];
  int          literal_reserved_of [logic [30:0]];
  int          recorded_reserved_of [logic [30:0]];
  bit          last_merge_deferred_of_word [logic [9:0]];
  int          deferred_merge_pairs = 0;
  int          reads_after_fill_write = 0;
  int unsigned last_fill_start_of_set [logic [6:0]];
  int unsigned last_merge_start_of_word [logic [9:0]];
  int          same_set_fill_gap_min = 1000;
  int          same_word_merge_gap_min = 1000;
  int          same_word_merge_pairs = 0;
  int          compares_in_fill_write = 0;
  int          compares_beside_replay = 0;

  int unsigned last_tag_write_cycle = 0;
  logic [6:0]  last_tag_write_set = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      // Check the tag memory port
      if (dut.issue && (dut.fill_start || dut.fill_write_valid || dut.walk_read))
        fail("lookup tag read in a cycle of a fill or walk access");

      // Note fills
      if (dut.fill_start) begin
        logic [6:0] set;
        set = dut.fill_tline[6:0];
        fill_start_cycle_of[dut.fill_tline] = cycle;
        if (last_fill_start_of_set.exists(set) && cycle - last_fill_start_of_set[set] < 32
            && int'(cycle - last_fill_start_of_set[set]) < same_set_fill_gap_min)
          same_set_fill_gap_min = int'(cycle - last_fill_start_of_set[set]);
        last_fill_start_of_set[set] = cycle;
      end
      if (dut.fill_write_valid)
        fill_write_cycle_of[dut.fill_held_tline] = cycle;

      // Note lookups next to a fill's tag write
      if (dut.compare_valid && dut.fill_write_valid
          && dut.compare_tline[6:0] == dut.fill_held_tline[6:0])
        compares_in_fill_write++;
      if (dut.issue && last_tag_write_cycle + 1 == cycle
          && dut.issue_tline[6:0] == last_tag_write_set)
        reads_after_fill_write++;
      if (dut.fill_write_valid) begin
        last_tag_write_cycle = cycle;
        last_tag_write_set = dut.fill_held_tline[6:0];
      end

      // Note the first fresh compare of a line, and the ways that the literal
      // victim rule and the recorded-way rule would each protect
      if (dut.compare_valid && !dut.compare_replay && !fresh_compare_cycle_of.exists(dut.compare_tline)) begin
        int literal;
        literal = 0;
        for (int way = 0; way < 2; way++) begin
          bit reserved;
          reserved = 1'b0;
          for (int entry = 0; entry < 16; entry++) begin
            if (dut.u_pending_writes.entry_valid[entry] && dut.way_valid[way]
                && dut.u_pending_writes.entry_tline[entry] == {dut.stored_tag[way], dut.compare_tline[6:0]})
              reserved = 1'b1;
          end
          literal += int'(reserved);
        end
        fresh_compare_cycle_of[dut.compare_tline] = cycle;
        literal_reserved_of[dut.compare_tline] = literal;
        recorded_reserved_of[dut.compare_tline] = int'(dut.reserved_ways[0]) + int'(dut.reserved_ways[1]);
      end
      if (dut.decide_miss) begin
        miss_decide_cycle_of[dut.decide_tline] = cycle;
        miss_victim_of[dut.decide_tline] = dut.decide_victim;
      end

      // Note replays and fresh compares beside them
      if (dut.issue_replay)
        replay_issue_cycle_of[dut.replay_tline] = cycle;
      if (dut.decide_valid && dut.decide_replay)
        replay_decide_cycle_of[dut.decide_tline] = cycle;
      if (dut.compare_valid && !dut.compare_replay && dut.decide_valid && dut.decide_replay
          && dut.compare_tline[6:0] == dut.decide_tline[6:0])
        compares_beside_replay++;

      // Note merges into one data word
      if (dut.merge_start) begin
        logic [9:0] word;
        word = {dut.merge_ready_way, dut.merge_ready_set, dut.merge_ready_slot[2:1]};
        if (last_merge_start_of_word.exists(word) && cycle - last_merge_start_of_word[word] < 8) begin
          same_word_merge_pairs++;
          if (last_merge_deferred_of_word[word])
            deferred_merge_pairs++;
          if (int'(cycle - last_merge_start_of_word[word]) < same_word_merge_gap_min)
            same_word_merge_gap_min = int'(cycle - last_merge_start_of_word[word]);
        end
        last_merge_start_of_word[word] = cycle;
        last_merge_deferred_of_word[word] = 1'b0;
      end
      if (dut.merge_defer) begin
        logic [9:0] word;
        word = {dut.merge_line, dut.merge_memory};
        last_merge_deferred_of_word[word] = 1'b1;
      end
    end
  end

  // Pick the lines of the next iteration
  task automatic next_lines(input logic [6:0] set);
    logic [23:0] tag;
    tag = CASE_TAG + 24'(3 * case_iteration);
    line_a = {tag, set};
    line_b = {tag + 24'd1, set};
    line_c = {tag + 24'd2, set};
    case_iteration++;
  endtask

  // Hold and release transfers
  task automatic release_mac(input logic [5:0] id, input int delay);
    foreach (pending_macs[position]) begin
      if (pending_macs[position].id == id && pending_macs[position].held) begin
        pending_macs[position].held = 1'b0;
        pending_macs[position].due = cycle + delay;
        return;
      end
    end
    fail($sformatf("no held MAC for id %0d", id));
  endtask

  task automatic release_return(input logic [30:0] address, input int delay);
    return_held[address] = 1'b0;
    foreach (pending_returns[position]) begin
      if (pending_returns[position].address == address && pending_returns[position].held) begin
        pending_returns[position].held = 1'b0;
        pending_returns[position].due = cycle + delay;
        return;
      end
    end
    fail($sformatf("no held return for line %h", address));
  endtask

  task automatic wait_fetch_taken(input logic [30:0] address);
    int unsigned start;
    start = cycle;
    while (!fetch_tid_of.exists(address)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no fetch of line %h", address));
        return;
      end
    end
  endtask

  task automatic wait_fill_written(input logic [30:0] address);
    int unsigned start;
    start = cycle;
    while (!fill_write_cycle_of.exists(address)) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no fill of line %h", address));
        return;
      end
    end
  endtask

  task automatic wait_writes_merged();
    int unsigned start;
    start = cycle;
    while (!dut.writes_empty || dut.merge_valid || dut.merge_deferred) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("pending writes did not merge");
        return;
      end
    end
  endtask

  task automatic write_mac(input logic [30:0] tline, input logic [2:0] slot, input logic [55:0] mac,
                           input bit hold);
    send_request(1'b1, 1'b1, tline, slot, KEY_A, 1'b1, mac, hold, 0);
  endtask

  // Read the tag cache state of a line, -1 when absent
  function automatic logic [23:0] stored_tag_of(input logic [6:0] set, input bit way);
    logic [63:0] word;
    word = dut.u_tag_memory.u_macro.mem[set];
    if (way)
      word = word >> 32;
    return word[23:0];
  endfunction

  function automatic int way_of(input logic [30:0] tline);
    int found;
    found = -1;
    if (dut.line_valid[{1'b0, tline[6:0]}] && stored_tag_of(tline[6:0], 1'b0) == tline[30:7])
      found = 0;
    if (dut.line_valid[{1'b1, tline[6:0]}] && stored_tag_of(tline[6:0], 1'b1) == tline[30:7]) begin
      if (found == 0)
        fail($sformatf("both ways of set %0d hold line %h", tline[6:0], tline));
      found = 1;
    end
    return found;
  endfunction

  task automatic check_set_unique(input string name, input logic [6:0] set);
    if (dut.line_valid[{1'b0, set}] && dut.line_valid[{1'b1, set}]
        && stored_tag_of(set, 1'b0) == stored_tag_of(set, 1'b1))
      fail($sformatf("%s: both ways of set %0d hold tag %h", name, set, stored_tag_of(set, 1'b0)));
  endtask

  // Forget the events of the start state
  function automatic void forget_events();
    logic [30:0] lines [3];
    lines = '{line_a, line_b, line_c};
    foreach (lines[index]) begin
      fetch_tid_of.delete(lines[index]);
      fill_write_cycle_of.delete(lines[index]);
      fill_start_cycle_of.delete(lines[index]);
      fresh_compare_cycle_of.delete(lines[index]);
      replay_issue_cycle_of.delete(lines[index]);
      replay_decide_cycle_of.delete(lines[index]);
      miss_decide_cycle_of.delete(lines[index]);
    end
  endfunction

  // Reach the full set: A dirty and least recently used, B clean
  task automatic make_full_set(input string name, input int unsigned mac_base);
    int way_a;
    int way_b;
    write_mac(line_a, 3'd0, 56'(mac_base + 'h10), 1'b0);
    drain_within({name, " start write"}, 2000);
    wait_writes_merged();
    read(line_b, 3'd0, KEY_A);
    drain_within({name, " start read"}, 2000);
    way_a = way_of(line_a);
    way_b = way_of(line_b);
    if (way_a < 0 || way_b < 0 || way_a == way_b
        || !dut.line_dirty[{1'(way_a), line_a[6:0]}] || dut.line_dirty[{1'(way_b), line_b[6:0]}]
        || dut.line_lru[line_a[6:0]] != 1'(way_a))
      fail($sformatf("%s: full set not reached (A way %0d, B way %0d)", name, way_a, way_b));
    forget_events();
  endtask

  // MC1: the read of C at the head finds both ways with writes queued behind it
  task automatic test_mc1_victim_blocked();
    logic [5:0]  held_id;
    $display("section MC1 victim blocked by later writes");
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned begin_cycle;
      next_lines(variant == 0 ? 7'd0 : 7'd48);
      make_full_set("MC1", 'h100 * variant);
      begin_cycle = cycle;
      write_mac(line_a, 3'd1, 56'('h100 * variant + 'h13), 1'b1);
      held_id = last_id;
      read(line_a, 3'd1, KEY_A);
      read(line_c, 3'd0, KEY_A);
      write_mac(line_a, 3'd0, 56'('h100 * variant + 'h11), 1'b0);
      write_mac(line_b, 3'd0, 56'('h100 * variant + 'h12), 1'b0);
      wait_cycles(variant == 0 ? 20 : 3);
      if (dut.queue_empty || !dut.first_waiting)
        fail("MC1: the read of A slot 1 is not waiting at the queue head");
      release_mac(held_id, 0);
      drain_within("MC1", 2000);
      $display("  MC1 variant %0d: all requests done %0d cycles after the first", variant,
        cycle - begin_cycle);
      $display("  MC1 variant %0d: at the first compare of C, %0d ways hold lines with pending writes, %0d with recorded ways",
        variant, literal_reserved_of[line_c], recorded_reserved_of[line_c]);
      if (literal_reserved_of[line_c] != 2)
        fail("MC1: the read of C did not meet both ways reserved by later writes");
      read(line_a, 3'd0, KEY_A);
      read(line_a, 3'd1, KEY_A);
      read(line_b, 3'd0, KEY_A);
      read(line_c, 3'd0, KEY_A);
      drain_within("MC1 read back", 2000);
      flush_and_check("MC1");
    end
  endtask

  // MC2: a third write of a slot takes the entry that the first write freed
  task automatic test_mc2_entry_reused();
    logic [5:0] second_id;
    logic [5:0] third_id;
    logic [3:0] first_index;
    logic [3:0] second_index;
    logic [3:0] third_index;
    $display("section MC2 predecessor entry reused");
    for (int variant = 0; variant < 2; variant++) begin
      logic [5:0] first_id;
      next_lines(7'd49);
      if (variant == 0)
        make_full_set("MC2", 'h200);
      if (!dut.writes_empty)
        fail("MC2: pending-write table not empty at the start");
      write_mac(line_a, 3'd0, 56'('h21 + 'h100 * variant), 1'b1);
      first_id = last_id;
      first_index = last_write_index;
      write_mac(line_a, 3'd0, 56'('h22 + 'h100 * variant), 1'b1);
      second_id = last_id;
      second_index = last_write_index;
      release_mac(first_id, 0);
      wait_cycles(2);
      for (int count = 0; count < 2000 && dut.u_pending_writes.entry_valid[first_index]; count++)
        @(negedge clk);
      if (dut.u_pending_writes.entry_wait_valid[second_index])
        fail("MC2: second write still linked after the first merged");
      write_mac(line_a, 3'd0, 56'('h23 + 'h100 * variant), 1'b1);
      third_id = last_id;
      third_index = last_write_index;
      if (third_index != first_index)
        fail($sformatf("MC2: third write took entry %0d, the first write freed entry %0d",
          third_index, first_index));
      if (!dut.u_pending_writes.entry_wait_valid[third_index]
          || dut.u_pending_writes.entry_wait_index[third_index] != second_index)
        fail("MC2: third write did not record the second");
      $display("  MC2 variant %0d: entries %0d, %0d, then %0d reused", variant, first_index,
        second_index, third_index);
      release_mac(third_id, 0);
      wait_cycles(12);
      release_mac(second_id, 0);
      drain_within("MC2", 2000);
      read(line_a, 3'd0, KEY_A);
      drain_within("MC2 read back", 2000);
      if (model_slot(line_a, 3'd0) !== {KEY_A, 56'('h23 + 'h100 * variant)})
        fail("MC2: model slot is not the third write");
      flush_and_check("MC2");
    end
  endtask

  // MC3: fills of C and A into one set land back to back
  task automatic test_mc3_back_to_back_fills();
    $display("section MC3 back-to-back fills into one set, rd_ gap swept over 0 to 9 cycles");
    for (int offset = 0; offset < 2; offset++) begin
      for (int gap = 0; gap < 10; gap++) begin
        next_lines(7'd50);
        make_full_set("MC3", 'h300);
        return_held[line_a] = 1'b1;
        return_held[line_c] = 1'b1;
        read(line_c, 3'd0, KEY_A);
        read(line_a, 3'd0, KEY_A);
        wait_fetch_taken(line_a);
        wait_cycles(offset);
        release_return(line_c, 0);
        release_return(line_a, gap);
        drain_within("MC3", 2000);
        wait_cycles(4);
        if (fill_start_cycle_of.exists(line_a) && fill_start_cycle_of.exists(line_c)
            && gap < 2 && offset == 0)
          $display("  MC3 rd_ gap %0d: fills of C and A started %0d cycles apart", gap,
            int'(fill_start_cycle_of[line_a]) - int'(fill_start_cycle_of[line_c]));
        check_set_unique("MC3", line_a[6:0]);
        if (way_of(line_a) < 0 || way_of(line_c) < 0)
          fail("MC3: A or C not resident after both fills");
        read(line_c, 3'd0, KEY_A);
        read(line_a, 3'd0, KEY_A);
        drain_within("MC3 read again", 2000);
      end
    end
    flush_and_check("MC3");
    $display("  MC3: closest fills into one set %0d cycles apart", same_set_fill_gap_min);
  endtask

  // MC4: MACs of slots 0 and 1 of one word arrive back to back
  task automatic test_mc4_two_merges();
    $display("section MC4 two merges into one data word, release swept over 8 cycles");
    for (int interfere = 0; interfere < 2; interfere++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [5:0] slot0_id;
        logic [5:0] slot1_id;
        int unsigned mac_base;
        next_lines(7'd51);
        mac_base = 'h400 + 'h10 * (8 * interfere + offset);
        make_full_set("MC4", mac_base);
        write_mac(line_a, 3'd0, 56'(mac_base + 'h31), 1'b1);
        slot0_id = last_id;
        write_mac(line_a, 3'd1, 56'(mac_base + 'h32), 1'b1);
        slot1_id = last_id;
        wait_cycles(8 + offset);
        release_mac(slot1_id, 0);
        release_mac(slot0_id, 1);
        // Read B slot 0 so that its data read meets the merge write
        if (interfere == 1)
          read(line_b, 3'd0, KEY_A);
        drain_within("MC4", 2000);
        wait_writes_merged();
        flush_and_check("MC4");
        read(line_a, 3'd0, KEY_A);
        read(line_a, 3'd1, KEY_A);
        drain_within("MC4 read back", 2000);
      end
    end
    flush_and_check("MC4");
    $display("  MC4: %0d merge pairs into one word, closest %0d cycles apart, %0d behind a moved merge write",
      same_word_merge_pairs, same_word_merge_gap_min, deferred_merge_pairs);
    if (same_word_merge_gap_min != 2 || deferred_merge_pairs == 0)
      fail("MC4: the sweep missed the closest merge pair or a pair behind a moved write");
  endtask

  // MC5: a lookup of A meets the fill of C into the way that A left
  task automatic test_mc5_read_during_fill();
    $display("section MC5 tag read during a fill, rd_ delay swept over 0 to 11 cycles");
    for (int use_read = 0; use_read < 2; use_read++) begin
      int in_write_before;
      int after_before;
      in_write_before = compares_in_fill_write;
      after_before = reads_after_fill_write;
      for (int delay = 0; delay < 12; delay++) begin
        int offset;
        next_lines(7'd52);
        make_full_set("MC5", 'h500);
        slow_address_delay[line_c] = delay;
        read(line_c, 3'd0, KEY_A);
        wait_fetch_taken(line_c);
        wait_cycles(3);
        if (use_read == 1)
          read(line_a, 3'd0, KEY_A);
        else
          write_mac(line_a, 3'd0, 56'('h541 + 'h10 * delay), 1'b0);
        drain_within("MC5", 2000);
        wait_writes_merged();
        offset = int'(fresh_compare_cycle_of[line_a]) - int'(fill_write_cycle_of[line_c]);
        if (offset >= -4 && offset <= 4)
          $display("  MC5 %s, rd_ delay %0d: compare of A %0d cycles after the tag write of C",
            use_read == 1 ? "read" : "write", delay, offset);
        check_set_unique("MC5", line_a[6:0]);
        flush_and_check("MC5");
        read(line_a, 3'd0, KEY_A);
        read(line_c, 3'd0, KEY_A);
        read(line_c, 3'd1, KEY_A);
        drain_within("MC5 read back", 2000);
      end
      $display("  MC5 %s: %0d compares in a fill's tag write cycle, %0d tag reads right after one",
        use_read == 1 ? "read" : "write", compares_in_fill_write - in_write_before,
        reads_after_fill_write - after_before);
      if (compares_in_fill_write == in_write_before || reads_after_fill_write == after_before)
        fail("MC5: the sweep missed the fill's tag write");
    end
    flush_and_check("MC5");
  endtask

  // MC6: a miss of B comes right behind the replay of C
  task automatic test_mc6_replay_protection();
    bit          fetch_way_of_c;
    int          beside_before;
    $display("section MC6 fetch entry freed before the replay compares, read of B swept over 10 cycles");
    beside_before = compares_beside_replay;
    for (int delay = 0; delay < 10; delay++) begin
      next_lines(7'd53);
      make_full_set("MC6", 'h600);
      return_held[line_a] = 1'b1;
      return_held[line_c] = 1'b1;
      read(line_c, 3'd0, KEY_A);
      read(line_a, 3'd0, KEY_A);
      wait_fetch_taken(line_a);
      release_return(line_c, 0);
      wait_fill_written(line_c);
      fetch_way_of_c = dut.fill_held_way;
      wait_cycles(delay);
      read(line_b, 3'd0, KEY_A);
      wait_cycles(30);
      release_return(line_a, 0);
      drain_within("MC6", 2000);
      if (!miss_decide_cycle_of.exists(line_b) || !replay_decide_cycle_of.exists(line_c))
        fail("MC6: no miss of B or no replay of C");
      else if (delay < 4)
        $display("  MC6 delay %0d: B evicts way %0d %0d cycles after the replay of C decided, C in way %0d",
          delay, miss_victim_of[line_b],
          int'(miss_decide_cycle_of[line_b]) - int'(replay_decide_cycle_of[line_c]),
          fetch_way_of_c);
      read(line_c, 3'd0, KEY_A);
      read(line_a, 3'd0, KEY_A);
      read(line_b, 3'd0, KEY_A);
      drain_within("MC6 read again", 2000);
    end
    flush_and_check("MC6");
    $display("  MC6: %0d fresh compares of the set while a replay was in its decide stage",
      compares_beside_replay - beside_before);
  endtask

  // Sequence
  initial begin
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(4);
    if (te_ready !== 1'b1 || rd_ready !== 1'b1 || cph_wmac_ready !== 1'b1)
      fail("ready outputs not high after reset");

    test_mc1_victim_blocked();
    test_mc2_entry_reused();
    test_mc3_back_to_back_fills();
    test_mc4_two_merges();
    test_mc5_read_during_fill();
    test_mc6_replay_protection();

    test_hits_and_misses();
    test_evictions();
    test_one_line();
    test_one_set();
    test_gaps();
    test_reverse_macs();
    test_read_miss_then_write();
    test_fetch_before_writeback();
    test_uncorrectable();
    test_flush_with_pending_macs();
    test_sustained();
    test_random(3000);
    flush_and_check("final");

    $display("%0d expected tags checked, %0d of them bad", reads_checked, reads_bad);
    $display("%0d merge writes moved to the odd cycle", deferred_merges);
    $display("fetches %0d, writebacks %0d, worst expected-tag latency %0d cycles", fetch_count,
      writeback_count, latency_max);
    if (errors == 0)
      $display("PASS tag_engine_tb");
    else
      $fatal(1, "FAIL tag_engine_tb with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "FAIL tag_engine_tb timed out at cycle %0d", cycle);
  end

endmodule
