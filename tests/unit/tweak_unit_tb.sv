// Tweak unit testbench

module tweak_unit_tb;

  parameter int TWEAK_DIGIT = 32;

  localparam int MAX_KEYS = 256;
  localparam int MAX_GROUPS = 16;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_CYCLES = 200000;
  localparam int WARMUP = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   cfg_slice = '0;
  logic [2:0]   cfg_unit = '0;
  logic         tw_valid;
  logic         tw_ready;
  logic [5:0]   tw_id;
  logic         tw_write;
  logic         tw_abort;
  logic [7:0]   tw_keyid;
  logic [30:0]  tw_addr;
  logic         key_valid;
  logic         key_ready;
  logic [7:0]   key_keyid;
  logic [127:0] key_data;
  logic         cph_mask_valid;
  logic         cph_mask_ready;
  logic [5:0]   cph_mask_id;
  logic         cph_mask_write;
  logic         cph_mask_abort;
  logic [511:0] cph_mask_data;

  mee_tweak #(
    .TWEAK_DIGIT (TWEAK_DIGIT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_slice      (cfg_slice),
    .cfg_unit       (cfg_unit),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_id          (tw_id),
    .tw_write       (tw_write),
    .tw_abort       (tw_abort),
    .tw_keyid       (tw_keyid),
    .tw_addr        (tw_addr),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_keyid      (key_keyid),
    .key_data       (key_data),
    .cph_mask_valid (cph_mask_valid),
    .cph_mask_ready (cph_mask_ready),
    .cph_mask_id    (cph_mask_id),
    .cph_mask_write (cph_mask_write),
    .cph_mask_abort (cph_mask_abort),
    .cph_mask_data  (cph_mask_data)
  );

  always #1 clk = ~clk;

  // Vectors
  int           key_count = 0;
  logic [7:0]   key_keyids [MAX_KEYS];
  logic [127:0] key_values [MAX_KEYS];
  int           group_count = 0;
  logic [1:0]   group_slice [MAX_GROUPS];
  logic [2:0]   group_unit [MAX_GROUPS];
  int           group_first [MAX_GROUPS];
  int           request_count = 0;
  logic [5:0]   request_id [MAX_REQUESTS];
  logic         request_write [MAX_REQUESTS];
  logic         request_abort [MAX_REQUESTS];
  logic [7:0]   request_keyid [MAX_REQUESTS];
  logic [30:0]  request_addr [MAX_REQUESTS];
  logic [511:0] request_masks [MAX_REQUESTS];

  // Run control
  int  cycle = 0;
  bit  keys_loading = 1'b0;
  bit  keys_rewriting = 1'b0;
  int  keys_issued = 0;
  int  keys_written = 0;
  int  issue_next = 0;
  int  issue_end = 0;
  int  valid_percent = 100;
  int  ready_percent = 100;
  int  errors = 0;
  int  checked = 0;
  bit  measuring = 1'b0;

  // Scoreboard and measurements
  int  outstanding [$];
  int  accept_cycles [$];
  bit  head_seen = 1'b0;
  bit  stalled = 1'b0;
  logic [519:0] stalled_payload;
  int  measured_accepts [$];
  int  latency_min = MAX_CYCLES;
  int  latency_max = 0;

  function automatic void read_vectors(string path);
    int file;
    string line;
    string kind;
    int fields;
    int wanted;
    logic [511:0] first;
    logic [511:0] second;
    logic [511:0] third;
    logic [511:0] fourth;
    logic [511:0] fifth;
    logic [511:0] sixth;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vectors %s", path);
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", kind));
      if (kind == "key") begin
        wanted = 2;
        fields = $sscanf(line, "key %h %h", first, second);
        key_keyids[key_count] = first[7:0];
        key_values[key_count] = second[127:0];
        key_count++;
      end else if (kind == "config") begin
        wanted = 2;
        fields = $sscanf(line, "config %h %h", first, second);
        group_slice[group_count] = first[1:0];
        group_unit[group_count] = second[2:0];
        group_first[group_count] = request_count;
        group_count++;
      end else if (kind == "request") begin
        wanted = 6;
        fields = $sscanf(line, "request %h %h %h %h %h %h", first, second, third, fourth, fifth, sixth);
        request_id[request_count] = first[5:0];
        request_write[request_count] = second[0];
        request_abort[request_count] = third[0];
        request_keyid[request_count] = fourth[7:0];
        request_addr[request_count] = fifth[30:0];
        request_masks[request_count] = sixth;
        request_count++;
      end else begin
        wanted = 1;
        fields = 0;
      end
      if (fields != wanted) begin
        $fatal(1, "bad vector line: %s", line);
      end
    end
    $fclose(file);
    group_first[group_count] = request_count;
  endfunction

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $fatal(1, "timeout after %0d cycles with %0d requests checked", cycle, checked);
    end
  end

  // Write keys, first all of them, then the same values again at random times
  always @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      if (key_valid && key_ready) begin
        keys_written++;
      end
      if (!key_valid || key_ready) begin
        if (keys_loading && keys_issued < key_count) begin
          key_valid <= 1'b1;
          key_keyid <= key_keyids[keys_issued];
          key_data <= key_values[keys_issued];
          keys_issued++;
        end else if (keys_rewriting && $urandom_range(99) < 20) begin
          automatic int slot = $urandom_range(key_count - 1);
          key_valid <= 1'b1;
          key_keyid <= key_keyids[slot];
          key_data <= key_values[slot];
        end else begin
          key_valid <= 1'b0;
        end
      end
    end
  end

  // Drive requests with random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
    end else begin
      if (tw_valid && tw_ready) begin
        outstanding.push_back(issue_next);
        accept_cycles.push_back(cycle);
        if (measuring) begin
          measured_accepts.push_back(cycle);
        end
        issue_next++;
      end
      if (!tw_valid || tw_ready) begin
        if (issue_next < issue_end && $urandom_range(99) < valid_percent) begin
          tw_valid <= 1'b1;
          tw_id <= request_id[issue_next];
          tw_write <= request_write[issue_next];
          tw_abort <= request_abort[issue_next];
          tw_keyid <= request_keyid[issue_next];
          tw_addr <= request_addr[issue_next];
        end else begin
          tw_valid <= 1'b0;
        end
      end
    end
  end

  // Check every mask transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      cph_mask_ready <= 1'b0;
    end else begin
      if (stalled && (!cph_mask_valid || {cph_mask_id, cph_mask_write, cph_mask_abort, cph_mask_data} != stalled_payload)) begin
        errors++;
        $display("ERROR cycle %0d: cph_mask_ output changed while stalled", cycle);
      end

      if (cph_mask_valid && !head_seen) begin
        if (outstanding.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: cph_mask_valid with no request outstanding", cycle);
        end else if (measuring) begin
          automatic int latency = cycle - 1 - accept_cycles[0];
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
        end
        head_seen = 1'b1;
      end

      if (cph_mask_valid && cph_mask_ready && outstanding.size() != 0) begin
        automatic int index = outstanding.pop_front();
        automatic bit wrong = cph_mask_data != request_masks[index];
        void'(accept_cycles.pop_front());
        head_seen = 1'b0;
        checked++;
        if (cph_mask_id != request_id[index] || cph_mask_write != request_write[index]
            || cph_mask_abort != request_abort[index]) begin
          wrong = 1'b1;
          if (errors < 8) begin
            $display("ERROR request %0d: id %h write %b abort %b, expected id %h write %b abort %b", index,
                     cph_mask_id, cph_mask_write, cph_mask_abort,
                     request_id[index], request_write[index], request_abort[index]);
          end
        end
        for (int block = 0; block < 4; block++) begin
          if (cph_mask_data[128*block +: 128] != request_masks[index][128*block +: 128]) begin
            if (errors < 8) begin
              $display("ERROR request %0d: mask %0d is %h, expected %h", index, block,
                       cph_mask_data[128*block +: 128], request_masks[index][128*block +: 128]);
            end
          end
        end
        if (wrong) begin
          errors++;
        end
      end

      stalled = cph_mask_valid && !cph_mask_ready;
      stalled_payload = {cph_mask_id, cph_mask_write, cph_mask_abort, cph_mask_data};
      cph_mask_ready <= $urandom_range(99) < ready_percent;
    end
  end

  task automatic run_group(int group, int valid_chance, int ready_chance);
    automatic int size = group_first[group + 1] - group_first[group];
    automatic int target = checked + size;

    @(negedge clk);
    cfg_slice = group_slice[group];
    cfg_unit = group_unit[group];
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    issue_next = group_first[group];
    issue_end = group_first[group + 1];
    wait (checked == target);
    $display("config slice %0d unit %0d: %0d requests checked (valid %0d%%, ready %0d%%), %0d errors so far",
             group_slice[group], group_unit[group], size, valid_chance, ready_chance, errors);
  endtask

  initial begin
    string path;
    int intervals;
    int interval_min;
    int interval_max;
    int interval_sum;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=<file>");
    end
    read_vectors(path);
    $display("TWEAK_DIGIT %0d: read %0d keys, %0d configurations, %0d requests from %s",
             TWEAK_DIGIT, key_count, group_count, request_count, path);

    // Reset
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Load keys
    keys_loading = 1'b1;
    wait (keys_written == key_count);
    keys_loading = 1'b0;
    $display("keys loaded by cycle %0d", cycle);

    // Run every configuration with back-pressure and key writes
    keys_rewriting = 1'b1;
    for (int group = 0; group < group_count; group++) begin
      run_group(group, 30 + 35 * (group % 3), 25 + 25 * (group % 3));
    end
    keys_rewriting = 1'b0;

    // Measure rate and latency without back-pressure
    measuring = 1'b1;
    run_group(0, 100, 100);
    measuring = 1'b0;

    intervals = 0;
    interval_min = MAX_CYCLES;
    interval_max = 0;
    interval_sum = 0;
    for (int index = WARMUP + 1; index < measured_accepts.size(); index++) begin
      automatic int interval = measured_accepts[index] - measured_accepts[index - 1];
      interval_min = interval < interval_min ? interval : interval_min;
      interval_max = interval > interval_max ? interval : interval_max;
      interval_sum += interval;
      intervals++;
    end
    $display("request interval: min %0d, max %0d, mean %0.2f cycles over %0d intervals",
             interval_min, interval_max, real'(interval_sum) / intervals, intervals);
    $display("latency from tw_ transfer to cph_mask_valid: min %0d, max %0d cycles", latency_min, latency_max);

    if (errors != 0) begin
      $fatal(1, "FAIL tweak unit: %0d errors in %0d checked requests", errors, checked);
    end
    $display("PASS tweak unit: %0d requests checked in %0d cycles", checked, cycle);
    $finish;
  end

endmodule
