// Verify unit testbench

module verify_unit_tb;

  localparam logic [1:0] MODE_CHECKED   = 2'd0;
  localparam logic [1:0] MODE_UNCHECKED = 2'd1;
  localparam logic [1:0] MODE_REFUSED   = 2'd2;

  localparam int RANDOM_READS = 3000;
  localparam int IDLE_LIMIT = 2000;
  // Four direct lines at one every two cycles may go first, then the held
  // line needs its buffer read and its load, with a little room for hold writes
  localparam int HELD_SEND_LIMIT = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vf_valid = 1'b0;
  logic [5:0]   vf_id = '0;
  logic [1:0]   vf_mode = '0;
  logic         et_valid = 1'b0;
  logic [5:0]   et_id = '0;
  logic [55:0]  et_mac = '0;
  logic         et_bad = 1'b0;
  logic         cph_line_valid = 1'b0;
  logic         cph_line_ready;
  logic [5:0]   cph_line_id = '0;
  logic [55:0]  cph_line_mac = '0;
  logic [511:0] cph_line_data = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [5:0]   ret_id;
  logic         ret_poison;
  logic         ret_held;
  logic [511:0] ret_data;
  logic         ret_held_credit = 1'b0;
  logic         check_fail;
  logic [6:0]   hold_count;

  mee_verify dut (.*);

  always #1 clk = ~clk;

  // Scheduled stimulus
  typedef struct {
    int          due;
    logic [5:0]  id;
    logic [1:0]  mode;
  } record_item;

  typedef struct {
    int          due;
    logic [5:0]  id;
    logic [55:0] mac;
    logic        bad;
  } tag_item;

  typedef struct {
    int           due;
    logic [5:0]   id;
    logic [55:0]  mac;
    logic [511:0] data;
  } line_item;

  record_item record_queue[$];
  tag_item    tag_queue[$];
  line_item   line_queue[$];

  // Expected results per id
  bit           outstanding [64];
  logic [1:0]   expect_mode [64];
  logic [511:0] expect_data [64];
  logic         expect_poison [64];
  int           expect_held [64];
  int           tag_cycle [64];
  int           transfer_edge [64];
  int           load_edge [64];

  int           cycle = 0;
  int           errors = 0;
  int           returned = 0;
  int           returned_held = 0;
  int           expected_fails = 0;
  int           seen_fails = 0;
  int           ready_percent = 100;
  int           last_transfer = -100;
  int           min_interval = 1000;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           held_latency_max = 0;
  int           direct_run_max = 0;
  int           hold_count_max = 0;
  int           direct_run = 0;
  int           skid_cycles = 0;
  int           bypass_cycles = 0;
  bit           held_was_waiting = 1'b0;
  bit           presenting = 1'b0;
  logic [5:0]   free_ids[$];

  // Return spine stand-in. A pulse due in a cycle is held back while the
  // credits are paused. credit_from is the first cycle in which a held line
  // loaded on the unit's present credit can be seen on ret_.
  int           credit_extra_max = 0;
  bit           credit_paused = 1'b0;
  int           credit_due = -1;
  int           credit_from = 0;
  int           credit_pulses = 0;
  int           last_credit_cycle = -1;
  int           last_held_cycle = -1;
  bit           ret_stalled = 1'b0;
  int           held_stuck = 0;
  int           held_stuck_max = 0;
  int           uncredited_cycles = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [55:0] random_mac();
    return {$urandom, $urandom} & 56'hFF_FFFF_FFFF_FFFF;
  endfunction

  // Check one line leaving on ret_
  function automatic void check_return();
    int id = ret_id;
    if (!outstanding[id]) begin
      fail($sformatf("unexpected return of id %0d", id));
      return;
    end
    if (transfer_edge[id] < 0)
      fail($sformatf("id %0d returned before its line", id));
    if (ret_data !== expect_data[id])
      fail($sformatf("id %0d data differs", id));
    if (ret_poison !== expect_poison[id])
      fail($sformatf("id %0d poison %0b, expected %0b", id, ret_poison, expect_poison[id]));
    if (expect_held[id] >= 0 && ret_held != expect_held[id][0])
      fail($sformatf("id %0d held %0b, expected %0d", id, ret_held, expect_held[id]));
    if (expect_mode[id] == MODE_CHECKED && expect_poison[id])
      expected_fails++;
    if (ret_held) begin
      returned_held++;
      if (load_edge[id] - transfer_edge[id] > held_latency_max)
        held_latency_max = load_edge[id] - transfer_edge[id];
    end else if (ready_percent == 100 && (expect_mode[id] != MODE_CHECKED || tag_cycle[id] < transfer_edge[id])) begin
      int latency = load_edge[id] - transfer_edge[id];
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    outstanding[id] = 1'b0;
    returned++;
    free_ids.push_back(6'(id));
  endfunction

  // Drive one cycle and check outputs before the next edge
  task automatic tick();
    int pick;
    @(negedge clk);
    cycle++;

    // Record reads
    vf_valid = 1'b0;
    if (record_queue.size() > 0 && record_queue[0].due <= cycle) begin
      vf_valid = 1'b1;
      vf_id = record_queue[0].id;
      vf_mode = record_queue[0].mode;
      record_queue.pop_front();
    end

    // Send one expected tag
    et_valid = 1'b0;
    pick = -1;
    foreach (tag_queue[index])
      if (pick < 0 && tag_queue[index].due <= cycle)
        pick = index;
    if (pick >= 0) begin
      et_valid = 1'b1;
      et_id = tag_queue[pick].id;
      et_mac = tag_queue[pick].mac;
      et_bad = tag_queue[pick].bad;
      tag_cycle[et_id] = cycle;
      tag_queue.delete(pick);
    end

    // Present the next line until it is taken
    if (!presenting) begin
      pick = -1;
      foreach (line_queue[index])
        if (pick < 0 && line_queue[index].due <= cycle)
          pick = index;
      cph_line_valid = 1'b0;
      if (pick >= 0) begin
        cph_line_valid = 1'b1;
        cph_line_id = line_queue[pick].id;
        cph_line_mac = line_queue[pick].mac;
        cph_line_data = line_queue[pick].data;
        line_queue.delete(pick);
        presenting = 1'b1;
      end
    end
    if (presenting && cph_line_ready) begin
      transfer_edge[cph_line_id] = cycle + 1;
      if (cycle + 1 - last_transfer < min_interval)
        min_interval = cycle + 1 - last_transfer;
      last_transfer = cycle + 1;
      presenting = 1'b0;
    end

    // Give the credit of an accepted held line
    ret_held_credit = 1'b0;
    if (credit_due >= 0 && credit_due <= cycle && !credit_paused) begin
      ret_held_credit = 1'b1;
      credit_due = -1;
      credit_from = cycle + 2;
      credit_pulses++;
      last_credit_cycle = cycle;
    end

    // Watch the output register
    ret_ready = ($urandom_range(99) < ready_percent);
    if (ret_valid && !ret_stalled && ret_held) begin
      if (credit_from < 0 || cycle < credit_from)
        fail($sformatf("held line of id %0d on ret_ without a credit", ret_id));
      credit_from = -1;
      last_held_cycle = cycle;
    end

    // Count the cycles in which a held line could have left on its credit
    if ((ret_valid && !ret_stalled && ret_held) || !held_was_waiting)
      held_stuck = 0;
    else if (!ret_stalled)
      held_stuck++;
    if (held_stuck > held_stuck_max)
      held_stuck_max = held_stuck;
    if (held_stuck == HELD_SEND_LIMIT + 1)
      fail($sformatf("a held line waited %0d free cycles with a credit", held_stuck));

    if (ret_valid && load_edge[ret_id] < 0) begin
      load_edge[ret_id] = cycle;
      if (ret_held)
        direct_run = 0;
      else if (held_was_waiting)
        direct_run++;
      if (direct_run > direct_run_max)
        direct_run_max = direct_run;
      if (direct_run > 4)
        fail($sformatf("%0d direct lines in a row while a held line waited with a credit", direct_run));
    end
    held_was_waiting = |(dut.id_held & dut.id_tag_known) && credit_from >= 0 && cycle + 1 >= credit_from;
    if (|(dut.id_held & dut.id_tag_known) && !held_was_waiting)
      uncredited_cycles++;
    if (ret_valid && ret_ready) begin
      if (ret_held)
        credit_due = cycle + 1 + $urandom_range(credit_extra_max);
      check_return();
    end
    ret_stalled = ret_valid && !ret_ready;
    if (check_fail)
      seen_fails++;
    if (hold_count > hold_count_max)
      hold_count_max = hold_count;
    if (hold_count > 64)
      fail("hold count above 64");

    // Check internal invariants once the inputs have settled
    #0.1;
    skid_cycles += int'(dut.skid_valid_q);
    bypass_cycles += int'(dut.bypass_q);
    if (dut.skid_valid_q && dut.read_first && dut.held_tag_arrives)
      fail("late tag lost");
    if (dut.commit_q && !dut.direct_load)
      fail("committed line missed the output register");
    if (dut.tag_read_enable && dut.tag_write_enable && dut.tag_read_address == dut.tag_write_address)
      fail($sformatf("register file read and written at id %0d, first %0b check %0b hold %0b et %0b", dut.tag_read_address, dut.read_first, dut.check_read, dut.hold_commit, dut.et_write));
  endtask

  task automatic run_until_idle();
    int limit = 0;
    while ((record_queue.size() > 0 || tag_queue.size() > 0 || line_queue.size() > 0
            || presenting || free_ids.size() < 64) && limit < IDLE_LIMIT) begin
      tick();
      limit++;
    end
    repeat (4)
      tick();
    if (limit >= IDLE_LIMIT)
      fail($sformatf("traffic did not drain, %0d ids outstanding", 64 - free_ids.size()));
  endtask

  // Start one read with its record, tag and line
  task automatic start_read(logic [5:0] id, logic [1:0] mode, int tag_due, int line_due,
                            bit mismatch, bit bad, int held);
    logic [55:0] mac = random_mac();
    logic [511:0] data = random_line();
    outstanding[id] = 1'b1;
    expect_mode[id] = mode;
    expect_data[id] = data;
    expect_held[id] = held;
    tag_cycle[id] = -1;
    transfer_edge[id] = -1;
    load_edge[id] = -1;
    if (mode == MODE_CHECKED)
      expect_poison[id] = mismatch | bad;
    else
      expect_poison[id] = (mode != MODE_UNCHECKED);
    record_queue.push_back('{due: cycle, id: id, mode: mode});
    if (mode == MODE_CHECKED)
      tag_queue.push_back('{due: tag_due, id: id, mac: mismatch ? mac ^ 56'h1 : mac, bad: bad});
    line_queue.push_back('{due: line_due, id: id, mac: mac, data: data});
  endtask

  function automatic logic [5:0] take_id();
    int index = $urandom_range(free_ids.size() - 1);
    logic [5:0] id = free_ids[index];
    free_ids.delete(index);
    return id;
  endfunction

  function automatic void clear_figures();
    latency_min = 1000;
    latency_max = 0;
    min_interval = 1000;
    held_latency_max = 0;
    direct_run_max = 0;
    hold_count_max = 0;
    returned = 0;
    returned_held = 0;
  endfunction

  task automatic check_fail_count(string name);
    if (seen_fails != expected_fails)
      fail($sformatf("%s: %0d check_fail pulses, expected %0d", name, seen_fails, expected_fails));
    seen_fails = 0;
    expected_fails = 0;
  endtask

  // Tags on hand, lines back to back
  task automatic test_direct();
    logic [5:0] id;
    $display("test direct: 32 checked reads with tags on hand, lines back to back");
    clear_figures();
    ready_percent = 100;
    for (int count = 0; count < 32; count++) begin
      id = take_id();
      start_read(id, MODE_CHECKED, cycle + 2, cycle + 8, count % 5 == 1, count % 7 == 3, 0);
      tick();
    end
    run_until_idle();
    check_fail_count("direct");
    $display("  returned %0d, direct latency %0d to %0d cycles, line interval %0d cycles",
             returned, latency_min, latency_max, min_interval);
    if (latency_max != 2 || latency_min != 2)
      fail("direct latency is not two cycles");
    if (min_interval != 2)
      fail("lines are not taken every two cycles");
  endtask

  // Unchecked and refused reads need no tag
  task automatic test_modes();
    logic [5:0] id;
    $display("test modes: unchecked and refused reads");
    clear_figures();
    for (int count = 0; count < 16; count++) begin
      id = take_id();
      start_read(id, count % 2 ? MODE_REFUSED : MODE_UNCHECKED, 0, cycle + 4, 0, 0, 0);
      tick();
    end
    run_until_idle();
    check_fail_count("modes");
    $display("  returned %0d, direct latency %0d to %0d cycles", returned, latency_min, latency_max);
    if (latency_max != 2)
      fail("unchecked or refused latency is not two cycles");
  endtask

  // Tag written in the cycle of the transfer and in the first cycle after it
  task automatic test_bypass();
    logic [5:0] id;
    $display("test bypass: tag arrives with the line");
    clear_figures();
    for (int count = 0; count < 12; count++) begin
      id = take_id();
      while (!cph_line_ready || presenting)
        tick();
      start_read(id, MODE_CHECKED, cycle + 2 + count % 2, cycle + 2, count % 3 == 2, 0, 0);
      run_until_idle();
      if (tag_cycle[id] - transfer_edge[id] != count % 2 - 1)
        fail($sformatf("bypass case %0d not reached: tag in cycle %0d of the line", count,
                       tag_cycle[id] - transfer_edge[id]));
    end
    check_fail_count("bypass");
    $display("  returned %0d, direct latency %0d to %0d cycles", returned, latency_min, latency_max);
    if (latency_max != 2)
      fail("bypassed line latency is not two cycles");
  endtask

  // Lines ahead of their tags wait in the hold buffer
  task automatic test_held();
    logic [5:0] ids[$];
    logic [5:0] id;
    $display("test held: 24 lines ahead of their tags");
    clear_figures();
    for (int count = 0; count < 24; count++) begin
      id = take_id();
      ids.push_back(id);
      start_read(id, MODE_CHECKED, cycle + 1000, cycle + 1, count % 4 == 1, count % 6 == 5, 1);
      tick();
    end
    repeat (80)
      tick();
    if (hold_count != 24)
      fail($sformatf("hold count %0d with 24 lines held", hold_count));
    foreach (tag_queue[index])
      tag_queue[index].due = cycle + 2 * index;
    run_until_idle();
    check_fail_count("held");
    $display("  returned %0d held lines, peak hold count %0d, hold count now %0d",
             returned_held, hold_count_max, hold_count);
    if (returned_held != 24 || hold_count != 0)
      fail("held lines not all returned");
  endtask

  // Held lines must leave while a full-rate direct stream runs
  task automatic test_starvation();
    logic [5:0] id;
    $display("test starvation: 12 held lines released into a full-rate direct stream");
    clear_figures();
    ready_percent = 100;
    for (int count = 0; count < 12; count++) begin
      id = take_id();
      start_read(id, MODE_CHECKED, cycle + 100000, cycle + 1, count % 3 == 0, 0, 1);
      tick();
    end
    repeat (40)
      tick();
    foreach (tag_queue[index])
      tag_queue[index].due = cycle + 20 + 3 * index;
    for (int count = 0; count < 48; count++) begin
      id = take_id();
      start_read(id, MODE_CHECKED, cycle + 1, cycle + 3, count % 5 == 2, 0, 0);
      tick();
      tick();
    end
    run_until_idle();
    check_fail_count("starvation");
    $display("  returned %0d held lines, at most %0d direct lines in a row while one waited with a credit",
             returned_held, direct_run_max);
    $display("  direct latency %0d to %0d cycles, held latency up to %0d cycles",
             latency_min, latency_max, held_latency_max);
    if (returned_held != 12)
      fail("held lines not all returned");
  endtask

  // Held lines wait for credits, then leave one per credit
  task automatic test_credit();
    logic [5:0] id;
    int pulses;
    int delay;
    int delay_min;
    int delay_max;
    $display("test credit: 8 held lines released while the credits are withheld");
    clear_figures();
    ready_percent = 100;
    credit_paused = 1'b1;
    for (int count = 0; count < 8; count++) begin
      id = take_id();
      start_read(id, MODE_CHECKED, cycle + 1000, cycle + 1, count % 3 == 1, 0, 1);
      tick();
    end
    repeat (40)
      tick();
    foreach (tag_queue[index])
      tag_queue[index].due = cycle + index;
    repeat (100)
      tick();
    $display("  held lines out on the credit the unit held: %0d, hold count %0d", returned_held, hold_count);
    if (returned_held != 1 || hold_count != 7)
      fail("held lines left without credits");

    // Give one credit at a time
    delay_min = 1000;
    delay_max = 0;
    for (int count = 1; count < 8; count++) begin
      pulses = credit_pulses;
      credit_paused = 1'b0;
      for (int limit = 0; limit < 100 && credit_pulses == pulses; limit++)
        tick();
      credit_paused = 1'b1;
      if (credit_pulses == pulses)
        fail($sformatf("credit %0d: no held line was taken to give it for", count));
      repeat (30)
        tick();
      delay = last_held_cycle - last_credit_cycle;
      if (delay < delay_min)
        delay_min = delay;
      if (delay > delay_max)
        delay_max = delay;
      if (returned_held != count + 1 || delay != 2)
        fail($sformatf("credit %0d: %0d held lines returned, expected %0d, last one %0d cycles after the credit",
                       count, returned_held, count + 1, delay));
    end
    $display("  after 7 credits %0d held lines returned, each %0d to %0d cycles after its credit",
             returned_held, delay_min, delay_max);
    credit_paused = 1'b0;
    run_until_idle();
    check_fail_count("credit");
  endtask

  // Random traffic
  task automatic test_random(int percent);
    logic [5:0] id;
    int kind;
    int tag_delay;
    int line_delay;
    logic [1:0] mode;
    credit_extra_max = 8;
    $display("test random: %0d reads, ret_ready high %0d%% of cycles, credits up to %0d cycles late",
             RANDOM_READS, percent, credit_extra_max);
    clear_figures();
    ready_percent = percent;
    for (int count = 0; count < RANDOM_READS; count++) begin
      while (free_ids.size() == 0)
        tick();
      id = take_id();
      kind = $urandom_range(99);
      mode = kind < 70 ? MODE_CHECKED : (kind < 85 ? MODE_UNCHECKED : MODE_REFUSED);
      tag_delay = $urandom_range(3) == 0 ? $urandom_range(200) + 2 : $urandom_range(20) + 2;
      line_delay = $urandom_range(40) + 1;
      start_read(id, mode, cycle + tag_delay, cycle + line_delay, $urandom_range(9) == 0,
                 $urandom_range(19) == 0, -1);
      tick();
      if ($urandom_range(3) == 0)
        tick();
    end
    run_until_idle();
    check_fail_count("random");
    $display("  returned %0d lines, %0d held, peak hold count %0d, line interval %0d cycles",
             returned, returned_held, hold_count_max, min_interval);
    $display("  at most %0d direct lines in a row while a held line waited with a credit", direct_run_max);
    if (percent == 100)
      $display("  latency of lines with their tag on hand %0d to %0d cycles", latency_min, latency_max);
  endtask

  // Stop a run that waits for lines that never return
  initial begin
    #(400us);
    $display("FAIL verify unit, no result by cycle %0d, %0d errors", cycle, errors);
    $finish;
  end

  initial begin
    for (int id = 0; id < 64; id++)
      free_ids.push_back(6'(id));

    // Reset
    repeat (4)
      tick();
    rst_n = 1'b1;
    repeat (2)
      tick();
    if (cph_line_ready !== 1'b1 || ret_valid !== 1'b0 || hold_count !== 7'd0)
      fail("outputs after reset");

    test_direct();
    test_modes();
    test_bypass();
    test_held();
    test_starvation();
    test_credit();
    test_random(100);
    test_random(60);

    $display("coverage: %0d cycles with a bypassed tag, %0d with a queued late tag", bypass_cycles, skid_cycles);
    $display("credits: %0d pulses, %0d cycles with a held line waiting for one, at most %0d free cycles with one",
             credit_pulses, uncredited_cycles, held_stuck_max);
    if (bypass_cycles == 0 || skid_cycles == 0)
      fail("bypass or late-tag queue never used");
    if (errors == 0)
      $display("PASS verify unit");
    else
      $display("FAIL verify unit, %0d errors", errors);
    $finish;
  end

endmodule
