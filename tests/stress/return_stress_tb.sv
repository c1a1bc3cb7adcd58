// Return path stress

module return_stress_tb;

  localparam logic [1:0] MODE_CHECKED   = 2'd0;
  localparam logic [1:0] MODE_UNCHECKED = 2'd1;
  localparam logic [1:0] MODE_REFUSED   = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0]    vf_valid;
  logic [5:0]    vf_id [2];
  logic [1:0]    vf_mode [2];
  logic [1:0]    et_valid;
  logic [5:0]    et_id [2];
  logic [55:0]   et_mac [2];
  logic [1:0]    cph_line_valid;
  logic [1:0]    cph_line_ready;
  logic [5:0]    cph_line_id [2];
  logic [55:0]   cph_line_mac [2];
  logic [511:0]  cph_line_data [2];

  logic [1:0]    ret_valid;
  logic [1:0]    ret_ready;
  logic [11:0]   ret_id;
  logic [1:0]    ret_poison;
  logic [1:0]    ret_held;
  logic [1023:0] ret_data;
  logic [1:0]    ret_held_credit;
  logic [1:0]    check_fail;
  logic [6:0]    hold_count [2];

  logic          fab_valid;
  logic [7:0]    fab_id;
  logic          fab_poison;
  logic [511:0]  fab_data;

  // Two verify units and the spine of one port
  for (genvar s = 0; s < 2; s++) begin : g_slice
    mee_verify u_verify (
      .clk            (clk),
      .rst_n          (rst_n),
      .vf_valid       (vf_valid[s]),
      .vf_id          (vf_id[s]),
      .vf_mode        (vf_mode[s]),
      .et_valid       (et_valid[s]),
      .et_id          (et_id[s]),
      .et_mac         (et_mac[s]),
      .et_bad         (1'b0),
      .cph_line_valid (cph_line_valid[s]),
      .cph_line_ready (cph_line_ready[s]),
      .cph_line_id    (cph_line_id[s]),
      .cph_line_mac   (cph_line_mac[s]),
      .cph_line_data  (cph_line_data[s]),
      .ret_valid      (ret_valid[s]),
      .ret_ready      (ret_ready[s]),
      .ret_id         (ret_id[6*s +: 6]),
      .ret_poison     (ret_poison[s]),
      .ret_held       (ret_held[s]),
      .ret_data       (ret_data[512*s +: 512]),
      .ret_held_credit (ret_held_credit[s]),
      .check_fail     (check_fail[s]),
      .hold_count     (hold_count[s])
    );
  end

  mee_return_spine #(
    .PORT (0)
  ) u_spine (
    .clk        (clk),
    .reset_n    (rst_n),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_id     (ret_id),
    .ret_poison (ret_poison),
    .ret_held   (ret_held),
    .ret_data   (ret_data),
    .ret_held_credit (ret_held_credit),
    .fab_valid  (fab_valid),
    .fab_ready  (1'b1),
    .fab_id     (fab_id),
    .fab_poison (fab_poison),
    .fab_data   (fab_data)
  );

  always #1 clk = ~clk;

  // Traffic state per slice and id
  longint edge_count;
  int     id_state [2][64];
  bit     id_direct [2][64];
  longint id_tag_edge [2][64];
  longint id_line_edge [2][64];
  longint id_ready_edge [2][64];
  longint id_et_edge [2][64];
  bit     id_checked [2][64];
  bit     id_held_seen [2][64];
  int     send_queue [2][$];
  longint last_vf_edge [2];

  // Episode settings
  int     held_percent;
  int     held_delay_max;
  int     new_percent;
  int     episode_left;
  bit     stopped;

  // Results
  int     histogram [32];
  int     timed;
  int     worst;
  int     over;
  int     seed;
  int     cycles;
  int     bound;
  int     drain;
  int     drained;
  int     left_behind;
  int     shown;
  int     held_timed;
  int     held_worst;
  int     late_timed;
  int     late_worst;
  string  trace [$];

  // Line rate in full-rate episodes
  longint full_edges;
  longint full_lines [2];
  int     episode_edges;
  int     episode_lines [2];
  int     best_edges [2];
  int     best_lines [2];
  bit     rate_reached;

  function automatic int pick_free(int s);
    int start;
    start = $urandom_range(0, 63);
    for (int k = 0; k < 64; k++)
      if (id_state[s][(start + k) % 64] == 0)
        return (start + k) % 64;
    return -1;
  endfunction

  function automatic int in_flight();
    int count;
    count = 0;
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 64; k++)
        if (id_state[s][k] != 0)
          count++;
    return count;
  endfunction

  function automatic string line_text(int s);
    if (cph_line_valid[s] && cph_line_ready[s])
      return $sformatf("%0d.%0d", s, cph_line_id[s]);
    return "-";
  endfunction

  function automatic string ret_text(int s);
    if (!ret_valid[s])
      return "-";
    return $sformatf("%0d.%0d%s%s", s, ret_id[6*s +: 6], ret_held[s] ? "h" : "d", ret_ready[s] ? "" : "!");
  endfunction

  // Keep each slice's best line rate over full-rate episodes of 100 cycles or more
  function automatic void close_episode();
    for (int s = 0; s < 2; s++)
      if (new_percent == 100 && episode_edges >= 100
          && (best_edges[s] == 0 || episode_lines[s] * best_edges[s] > best_lines[s] * episode_edges)) begin
        best_edges[s] = episode_edges;
        best_lines[s] = episode_lines[s];
      end
    episode_edges = 0;
    episode_lines = '{0, 0};
  endfunction

  function automatic void new_episode();
    int choice;
    choice = $urandom_range(0, 5);
    held_percent = choice == 0 ? 0 : choice == 1 ? 10 : choice == 2 ? 30 : choice == 3 ? 60 : choice == 4 ? 100 : 20;
    held_delay_max = $urandom_range(2, 60);
    new_percent = $urandom_range(0, 3) == 0 ? 50 : 100;
    episode_left = $urandom_range(20, 300);
  endfunction

  // Sample transfers on each edge
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count++;
      for (int s = 0; s < 2; s++) begin
        if (cph_line_valid[s] && cph_line_ready[s]) begin
          id_line_edge[s][cph_line_id[s]] = edge_count;
          id_state[s][cph_line_id[s]] = 3;
          void'(send_queue[s].pop_front());
        end
        if (ret_valid[s] && ret_ready[s])
          id_held_seen[s][ret_id[6*s +: 6]] = ret_held[s];
      end

      // Count lines taken at full rate
      if (!stopped && new_percent == 100) begin
        full_edges++;
        episode_edges++;
        for (int s = 0; s < 2; s++)
          if (cph_line_valid[s] && cph_line_ready[s]) begin
            full_lines[s]++;
            episode_lines[s]++;
          end
      end
      if (fab_valid) begin
        int s;
        int id;
        int latency;
        s = int'(fab_id[6]);
        id = int'(fab_id[5:0]);
        latency = int'(edge_count - 1 - id_line_edge[s][id]);
        if (id_held_seen[s][id]) begin
          latency = int'(edge_count - 2 - id_et_edge[s][id]);
          held_timed++;
          if (latency > held_worst)
            held_worst = latency;
        end else if (id_checked[s][id] && id_et_edge[s][id] + 1 > id_line_edge[s][id]) begin
          // A line whose tag came after it arrived leaves as a direct line, but
          // the six-cycle bound is only for lines whose tag was on hand
          late_timed++;
          if (latency > late_worst)
            late_worst = latency;
        end else begin
          timed++;
          histogram[latency > 31 ? 31 : latency]++;
          if (latency > worst)
            worst = latency;
          if (latency > bound) begin
            over++;
            if (over <= 3) begin
              $display("direct line %0d.%0d left %0d cycles after its transfer at edge %0d", s, id, latency,
                       id_line_edge[s][id]);
              foreach (trace[k])
                $display("  %s", trace[k]);
            end
          end
        end
        id_state[s][id] = 0;
      end
      trace.push_back($sformatf("edge %0d cph %s %s ret %s %s fab %s",
                                edge_count, line_text(0), line_text(1), ret_text(0), ret_text(1),
                                fab_valid ? $sformatf("%0d.%0d", fab_id[6], fab_id[5:0]) : "-"));
      if (trace.size() > 16)
        void'(trace.pop_front());
    end
  end

  // Drive the next cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (episode_left == 0) begin
        close_episode();
        new_episode();
      end
      episode_left--;
      for (int s = 0; s < 2; s++) begin
        vf_valid[s] = 1'b0;
        et_valid[s] = 1'b0;

        // Register a read at most every two cycles. The read is taken at the
        // next edge, and last_vf_edge holds the edge of the one before.
        if (!stopped && edge_count + 1 >= last_vf_edge[s] + 2 && $urandom_range(1, 100) <= new_percent) begin
          int id;
          id = pick_free(s);
          if (id >= 0) begin
            int kind;
            kind = $urandom_range(1, 100);
            vf_valid[s] = 1'b1;
            vf_id[s] = 6'(id);
            vf_mode[s] = kind <= 5 ? MODE_REFUSED : kind <= 10 ? MODE_UNCHECKED : MODE_CHECKED;
            id_checked[s][id] = vf_mode[s] == MODE_CHECKED;
            id_state[s][id] = 1;
            id_direct[s][id] = vf_mode[s] != MODE_CHECKED || $urandom_range(1, 100) > held_percent;
            id_tag_edge[s][id] = vf_mode[s] != MODE_CHECKED ? -1 : id_direct[s][id] ? edge_count + $urandom_range(1, 3) : -1;
            id_ready_edge[s][id] = id_direct[s][id] ? edge_count + 4 : edge_count + 2;
            last_vf_edge[s] = edge_count + 1;
          end
        end

        // Give one expected tag a cycle, a held line's some cycles after its line
        for (int k = 0; k < 64; k++) begin
          int id;
          id = (int'(edge_count) + k) % 64;
          if (!et_valid[s] && id_state[s][id] != 0 && id_tag_edge[s][id] >= 0 && id_tag_edge[s][id] <= edge_count + 1
              && !(vf_valid[s] && vf_id[s] == 6'(id))) begin
            et_valid[s] = 1'b1;
            et_id[s] = 6'(id);
            et_mac[s] = 56'(id);
            id_tag_edge[s][id] = -2;
            id_et_edge[s][id] = edge_count;
          end
        end
        for (int k = 0; k < 64; k++)
          if (id_state[s][k] == 3 && !id_direct[s][k] && id_tag_edge[s][k] == -1)
            id_tag_edge[s][k] = edge_count + $urandom_range(2, held_delay_max);

        // Queue lines whose turn has come
        for (int k = 0; k < 64; k++)
          if (id_state[s][k] == 1 && id_ready_edge[s][k] <= edge_count && (!id_direct[s][k] || id_tag_edge[s][k] < 0)) begin
            id_state[s][k] = 2;
            send_queue[s].push_back(k);
          end

        // Offer the oldest queued line
        cph_line_valid[s] = send_queue[s].size() != 0;
        if (cph_line_valid[s]) begin
          cph_line_id[s] = 6'(send_queue[s][0]);
          cph_line_mac[s] = 56'(send_queue[s][0]);
          cph_line_data[s] = {8{64'(send_queue[s][0] + 64 * s)}};
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    if (!$value$plusargs("bound=%d", bound))
      bound = 6;
    if (!$value$plusargs("drain=%d", drain))
      drain = 4000;
    void'($urandom(seed));
    vf_valid = '0;
    et_valid = '0;
    cph_line_valid = '0;
    full_edges = 0;
    full_lines = '{0, 0};
    episode_edges = 0;
    episode_lines = '{0, 0};
    best_edges = '{0, 0};
    best_lines = '{0, 0};
    for (int s = 0; s < 2; s++) begin
      last_vf_edge[s] = 0;
      for (int k = 0; k < 64; k++) begin
        id_state[s][k] = 0;
        id_held_seen[s][k] = 1'b1;
      end
    end
    new_episode();
    $display("return stress: seed %0d, %0d cycles, bound %0d, drain %0d", seed, cycles, bound, drain);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk);

    // Stop new reads and let every line leave
    @(negedge clk);
    stopped = 1'b1;
    $display("reads stopped at edge %0d, draining", edge_count);
    for (int k = 0; k < drain && in_flight() != 0; k++) begin
      @(posedge clk);
      drained = k + 1;
    end
    left_behind = in_flight();

    $display("direct lines timed %0d, worst %0d cycles, %0d over %0d", timed, worst, over, bound);
    for (int k = 0; k < 32; k++)
      if (histogram[k] != 0)
        $display("  %2d cycles: %0d", k, histogram[k]);
    $display("lines whose tag came after them and left as direct lines %0d, worst %0d cycles", late_timed, late_worst);
    $display("held lines timed %0d, worst wait %0d cycles from the expected tag to fab_valid", held_timed, held_worst);
    $display("lines in flight %0d after a drain of %0d cycles", left_behind, drained);
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 64; k++)
        if (id_state[s][k] != 0) begin
          if (shown < 8 && id_direct[s][k])
            $display("  direct line %0d.%0d never left, state %0d", s, k, id_state[s][k]);
          else if (shown < 8)
            $display("  held line %0d.%0d never left, state %0d, hold count %0d", s, k, id_state[s][k], hold_count[s]);
          shown++;
        end
    $display("full-rate lines per cycle %.3f and %.3f over %0d cycles, best episode %0d of %0d cycles and %0d of %0d cycles",
             real'(full_lines[0]) / real'(full_edges), real'(full_lines[1]) / real'(full_edges), full_edges,
             best_lines[0], best_edges[0], best_lines[1], best_edges[1]);
    // Allow two lines short, for lines in transit at either end of the episode
    rate_reached = 1'b1;
    for (int s = 0; s < 2; s++)
      if (best_edges[s] == 0 || 2 * best_lines[s] < best_edges[s] - 4) begin
        $display("  slice %0d never took a line every two cycles through a full-rate episode", s);
        rate_reached = 1'b0;
      end
    if (timed == 0 || over != 0 || held_timed == 0 || left_behind != 0 || !rate_reached)
      $display("RETURN STRESS FAIL");
    else
      $display("RETURN STRESS PASS");
    $finish;
  end

endmodule
