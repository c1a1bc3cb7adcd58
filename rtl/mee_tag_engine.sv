// Tag cache, miss tracker and pending-write table

module mee_tag_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         te_valid,
  output logic         te_ready,
  input  logic [5:0]   te_id,
  input  logic         te_write,
  input  logic         te_check,
  input  logic [30:0]  te_tline,
  input  logic [2:0]   te_slot,
  input  logic [7:0]   te_keyid,

  output logic         et_valid,
  output logic [5:0]   et_id,
  output logic [55:0]  et_mac,
  output logic         et_bad,

  input  logic [6:0]   hold_count,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         flush_done,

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

  input  logic         cph_wmac_valid,
  output logic         cph_wmac_ready,
  input  logic [5:0]   cph_wmac_id,
  input  logic [55:0]  cph_wmac_mac
);

  // Two-cycle frame. Lookups use the even cycle and fills, writeback reads
  // and merge reads the odd one, so each single-ported memory needs only a
  // short priority select.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Cache state flops
  logic [255:0] line_valid;
  logic [255:0] line_dirty;
  logic [255:0] line_uerr;
  logic [127:0] line_lru;

  // Memory ports
  logic         tag_enable;
  logic         tag_write_enable;
  logic [6:0]   tag_address;
  logic [63:0]  tag_write_data;
  logic [63:0]  tag_read_data;
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [7:0]   data_address [4];
  logic [127:0] data_write_data [4];
  logic [127:0] data_read_data [4];

  // Table, tracker and queues
  logic        search_found;
  logic [3:0]  search_index;
  logic [3:0]  write_allocate_index;
  logic [1:0]  reserved_ways;
  logic        merge_ready;
  logic [3:0]  merge_index;
  logic [6:0]  merge_ready_set;
  logic        merge_ready_way;
  logic [2:0]  merge_ready_slot;
  logic [63:0] merge_ready_value;
  logic        merge_start;
  logic        writes_full_next;
  logic        writes_empty;

  logic        fetch_match;
  logic [3:0]  fetch_match_index;
  logic        writeback_match;
  logic [1:0]  fetch_busy;
  logic        tracker_space_one;
  logic        tracker_space_two;
  logic        allocate_fetch;
  logic        allocate_writeback;
  logic [30:0] allocate_writeback_tline;
  logic        allocate_writeback_way;
  logic [3:0]  allocate_fetch_index;
  logic        fetch_waiting;
  logic [3:0]  fetch_next_index;
  logic [30:0] fetch_next_tline;
  logic        writeback_waiting;
  logic [3:0]  writeback_next_index;
  logic [30:0] writeback_next_tline;
  logic        writeback_next_way;
  logic        fill_blocked;
  logic        fill_way;
  logic [30:0] fill_tline;
  logic [15:0] fetch_waiters;
  logic [15:0] fetch_filled;
  logic [30:0] replay_tline;
  logic        tracker_empty;

  logic        first_valid;
  logic [5:0]  first_id;
  logic        first_write;
  logic [30:0] first_tline;
  logic [2:0]  first_slot;
  logic [7:0]  first_keyid;
  logic [3:0]  first_write_index;
  logic        first_waiting;
  logic        second_valid;
  logic [5:0]  second_id;
  logic        second_write;
  logic [30:0] second_tline;
  logic [2:0]  second_slot;
  logic [7:0]  second_keyid;
  logic [3:0]  second_write_index;
  logic        second_waiting;
  logic        queue_empty;
  logic        queue_full_next;
  logic        queue_pop;

  logic        waiter_push;
  logic [3:0]  waiter_push_fetch_index;
  logic        waiter_valid;
  logic [5:0]  waiter_id;
  logic        waiter_write;
  logic [2:0]  waiter_slot;
  logic [7:0]  waiter_keyid;
  logic [3:0]  waiter_write_index;
  logic [3:0]  waiter_fetch_index;
  logic        waiters_full;
  logic        waiters_empty;

  // Flush walk
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_CHECK,
    FLUSH_ALLOCATE,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t flush_state;
  flush_state_t flush_state_next;
  logic [7:0]   walk_line;
  logic         walk_read;
  logic         walk_allocate;
  logic         engine_idle;

  // Register write MACs
  logic        mac_full;
  logic [5:0]  mac_held_id;
  logic [55:0] mac_held_value;
  logic        mac_transfer;

  assign mac_transfer = cph_wmac_valid && cph_wmac_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_full <= 1'b0;
      cph_wmac_ready <= 1'b0;
    end else begin
      mac_full <= mac_transfer;
      cph_wmac_ready <= !mac_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_transfer) begin
      mac_held_id <= cph_wmac_id;
      mac_held_value <= cph_wmac_mac;
    end
  end

  // Register fetch returns
  logic         fill_start;
  logic         return_full;
  logic         return_full_next;
  logic [3:0]   return_tid;
  logic         return_uerr;
  logic [511:0] return_data;
  logic         return_transfer;

  assign return_transfer = rd_valid && rd_ready;
  assign return_full_next = return_transfer || (return_full && !fill_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_full <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      return_full <= return_full_next;
      rd_ready <= !return_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (return_transfer) begin
      return_tid <= rd_tid;
      return_uerr <= rd_uerr;
      return_data <= rd_data;
    end
  end

  // Take requests
  logic accept_request;
  logic allocate_write;
  logic queue_push;

  assign accept_request = te_valid && te_ready;
  assign allocate_write = accept_request && te_write && te_check;
  assign queue_push = accept_request && (!te_write || te_check);

  always_ff @(posedge clk) begin
    if (!rst_n)
      te_ready <= 1'b0;
    else
      te_ready <= !queue_full_next && !writes_full_next
        && !(flush_state_next == FLUSH_CHECK || flush_state_next == FLUSH_ALLOCATE
          || flush_state_next == FLUSH_DRAIN);
  end

  mee_tag_request_queue u_request_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .push               (queue_push),
    .push_id            (te_id),
    .push_write         (te_write),
    .push_tline         (te_tline),
    .push_slot          (te_slot),
    .push_keyid         (te_keyid),
    .push_write_index   (write_allocate_index),
    .push_wait_valid    (!te_write && search_found),
    .push_wait_index    (search_index),
    .pop                (queue_pop),
    .release_valid      (merge_start),
    .release_index      (merge_index),
    .first_valid        (first_valid),
    .first_id           (first_id),
    .first_write        (first_write),
    .first_tline        (first_tline),
    .first_slot         (first_slot),
    .first_keyid        (first_keyid),
    .first_write_index  (first_write_index),
    .first_waiting      (first_waiting),
    .second_valid       (second_valid),
    .second_id          (second_id),
    .second_write       (second_write),
    .second_tline       (second_tline),
    .second_slot        (second_slot),
    .second_keyid       (second_keyid),
    .second_write_index (second_write_index),
    .second_waiting     (second_waiting),
    .empty              (queue_empty),
    .full_next          (queue_full_next)
  );

  // Issue lookups
  logic        issue_replay;
  logic        issue_fresh;
  logic        issue;
  logic        replay_ready;
  logic        fresh_in_flight;
  logic        take_second;
  logic        candidate_valid;
  logic        candidate_waiting;
  logic [5:0]  issue_id;
  logic        issue_write;
  logic [30:0] issue_tline;
  logic [2:0]  issue_slot;
  logic [7:0]  issue_keyid;
  logic [3:0]  issue_write_index;

  logic        compare_valid;
  logic        compare_replay;
  logic [3:0]  compare_own_index;
  logic [5:0]  compare_id;
  logic        compare_write;
  logic [30:0] compare_tline;
  logic [2:0]  compare_slot;
  logic [7:0]  compare_keyid;
  logic [3:0]  compare_write_index;

  logic        decide_valid;
  logic        decide_replay;
  logic        decide_commit;
  logic        decide_hit;
  logic        decide_way;
  logic        decide_fetch_match;
  logic [3:0]  decide_fetch_index;
  logic        decide_victim;
  logic        decide_victim_dirty;
  logic [23:0] decide_victim_tag;
  logic [5:0]  decide_id;
  logic        decide_write;
  logic [30:0] decide_tline;
  logic [2:0]  decide_slot;
  logic [7:0]  decide_keyid;
  logic [3:0]  decide_write_index;

  logic        record_valid;
  logic        decide_read;
  logic        decide_miss;
  logic [7:0]  decide_line;
  logic [7:0]  victim_line;

  // Pick a replay first, then the oldest request whose slot is free. The
  // head stays queued until its decision, so a retried head keeps its place.
  assign replay_ready = waiter_valid && fetch_filled[waiter_fetch_index];
  assign fresh_in_flight = decide_valid && !decide_replay;
  assign take_second = fresh_in_flight && decide_commit;
  assign queue_pop = take_second;
  assign candidate_valid = take_second ? second_valid : first_valid;
  assign candidate_waiting = take_second ? second_waiting : first_waiting;
  assign issue_replay = !phase && replay_ready;
  assign issue_fresh = !phase && !replay_ready && candidate_valid && !candidate_waiting;
  assign issue = issue_replay || issue_fresh;

  always_comb begin
    if (issue_replay) begin
      issue_id = waiter_id;
      issue_write = waiter_write;
      issue_tline = replay_tline;
      issue_slot = waiter_slot;
      issue_keyid = waiter_keyid;
      issue_write_index = waiter_write_index;
    end else if (take_second) begin
      issue_id = second_id;
      issue_write = second_write;
      issue_tline = second_tline;
      issue_slot = second_slot;
      issue_keyid = second_keyid;
      issue_write_index = second_write_index;
    end else begin
      issue_id = first_id;
      issue_write = first_write;
      issue_tline = first_tline;
      issue_slot = first_slot;
      issue_keyid = first_keyid;
      issue_write_index = first_write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      compare_replay <= issue_replay;
      compare_own_index <= waiter_fetch_index;
      compare_id <= issue_id;
      compare_write <= issue_write;
      compare_tline <= issue_tline;
      compare_slot <= issue_slot;
      compare_keyid <= issue_keyid;
      compare_write_index <= issue_write_index;
    end
  end

  // Compare tags
  logic [6:0]  compare_set;
  logic [23:0] stored_tag [2];
  logic [1:0]  way_valid;
  logic [1:0]  way_dirty;
  logic [1:0]  way_hit;
  logic [1:0]  way_eligible;
  logic        victim;
  logic        victim_found;
  logic        victim_dirty;
  logic        commit_if_hit;
  logic        commit_if_miss;

  assign compare_set = compare_tline[6:0];
  assign stored_tag[0] = tag_read_data[23:0];
  assign stored_tag[1] = tag_read_data[55:32];
  assign way_valid[0] = line_valid[{1'b0, compare_set}];
  assign way_valid[1] = line_valid[{1'b1, compare_set}];
  assign way_dirty[0] = line_dirty[{1'b0, compare_set}];
  assign way_dirty[1] = line_dirty[{1'b1, compare_set}];
  assign way_hit[0] = way_valid[0] && stored_tag[0] == compare_tline[30:7];
  assign way_hit[1] = way_valid[1] && stored_tag[1] == compare_tline[30:7];
  assign way_eligible = ~fetch_busy & ~reserved_ways;

  // Choose victim, invalid way first
  always_comb begin
    if (way_eligible[0] && !way_valid[0])
      victim = 1'b0;
    else if (way_eligible[1] && !way_valid[1])
      victim = 1'b1;
    else if (&way_eligible)
      victim = line_lru[compare_set];
    else
      victim = way_eligible[1];
  end

  assign victim_found = |way_eligible;
  assign victim_dirty = way_dirty[victim];

  // Both outcomes are prepared from flops so that the memory output only
  // passes the tag compare and one mux before the decision register.
  assign commit_if_hit = !fetch_match || !waiters_full;
  assign commit_if_miss = fetch_match ? !waiters_full
    : !writeback_match && victim_found && !waiters_full
      && (victim_dirty ? tracker_space_two : tracker_space_one);

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      decide_replay <= compare_replay;
      decide_commit <= (|way_hit) ? commit_if_hit : commit_if_miss;
      decide_hit <= |way_hit;
      decide_way <= way_hit[1];
      decide_fetch_match <= fetch_match;
      decide_fetch_index <= fetch_match_index;
      decide_victim <= victim;
      decide_victim_dirty <= victim_dirty;
      decide_victim_tag <= stored_tag[victim];
      decide_id <= compare_id;
      decide_write <= compare_write;
      decide_tline <= compare_tline;
      decide_slot <= compare_slot;
      decide_keyid <= compare_keyid;
      decide_write_index <= compare_write_index;
    end
  end

  // Decide
  logic decide_go;

  assign decide_go = decide_valid && decide_commit;
  assign decide_read = decide_go && !decide_fetch_match && decide_hit && !decide_write;
  assign record_valid = decide_go && !decide_fetch_match && decide_hit && decide_write;
  assign decide_miss = decide_go && !decide_fetch_match && !decide_hit;
  assign decide_line = {decide_way, decide_tline[6:0]};
  assign victim_line = {decide_victim, decide_tline[6:0]};
  assign allocate_fetch = decide_miss;
  assign waiter_push = decide_go && (decide_fetch_match || !decide_hit);
  assign waiter_push_fetch_index = decide_fetch_match ? decide_fetch_index : allocate_fetch_index;

  mee_pending_writes u_pending_writes (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_tline   (te_tline),
    .search_slot    (te_slot),
    .search_found   (search_found),
    .search_index   (search_index),
    .allocate       (allocate_write),
    .allocate_id    (te_id),
    .allocate_keyid (te_keyid),
    .allocate_index (write_allocate_index),
    .mac_valid      (mac_full),
    .mac_id         (mac_held_id),
    .mac_value      (mac_held_value),
    .record_valid   (record_valid),
    .record_index   (decide_write_index),
    .record_way     (decide_way),
    .query_set      (compare_tline[6:0]),
    .query_reserved (reserved_ways),
    .merge_ready    (merge_ready),
    .merge_index    (merge_index),
    .merge_set      (merge_ready_set),
    .merge_way      (merge_ready_way),
    .merge_slot     (merge_ready_slot),
    .merge_value    (merge_ready_value),
    .merge_take     (merge_start),
    .full_next      (writes_full_next),
    .empty          (writes_empty)
  );

  mee_tag_waiters u_waiters (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (waiter_push),
    .push_id          (decide_id),
    .push_write       (decide_write),
    .push_slot        (decide_slot),
    .push_keyid       (decide_keyid),
    .push_write_index (decide_write_index),
    .push_fetch_index (waiter_push_fetch_index),
    .pop              (issue_replay),
    .head_valid       (waiter_valid),
    .head_id          (waiter_id),
    .head_write       (waiter_write),
    .head_slot        (waiter_slot),
    .head_keyid       (waiter_keyid),
    .head_write_index (waiter_write_index),
    .head_fetch_index (waiter_fetch_index),
    .full             (waiters_full),
    .empty            (waiters_empty),
    .waiting          (fetch_waiters)
  );

  // Take writebacks from dirty victims and the flush walk
  logic        walk_way;
  logic [23:0] walk_tag;

  assign walk_way = walk_line[7];
  assign walk_tag = walk_way ? tag_read_data[55:32] : tag_read_data[23:0];
  assign allocate_writeback = (decide_miss && decide_victim_dirty) || walk_allocate;
  assign allocate_writeback_tline = walk_allocate ? {walk_tag, walk_line[6:0]}
    : {decide_victim_tag, decide_tline[6:0]};
  assign allocate_writeback_way = walk_allocate ? walk_way : decide_victim;

  // Issue to the tag port
  logic         pick_writeback;
  logic         pick_fetch;
  logic         tag_register_free;
  logic         writeback_read_now;
  logic         fetch_issue_now;
  logic         writeback_read_pending;
  logic [3:0]   writeback_pending_index;
  logic [30:0]  writeback_pending_tline;
  logic         tag_accept;
  logic         fill_capture_valid;
  logic         fill_write_valid;
  logic [3:0]   fill_held_index;
  logic         fill_held_way;
  logic [30:0]  fill_held_tline;
  logic         fill_held_uerr;
  logic [63:0]  fill_tag_word;
  logic [7:0]   fill_line;
  logic         merge_valid;
  logic [1:0]   merge_memory;
  logic         merge_upper;
  logic [7:0]   merge_line;
  logic [63:0]  merge_value;
  logic [127:0] merge_word;
  logic         merge_write_now;
  logic         merge_defer;
  logic         merge_deferred;
  logic [127:0] merge_held_word;
  logic [1:0]   decide_memory;

  mee_tag_issue_select u_issue_select (
    .writeback_waiting (writeback_waiting),
    .fetch_waiting     (fetch_waiting),
    .hold_count        (hold_count),
    .pick_writeback    (pick_writeback),
    .pick_fetch        (pick_fetch)
  );

  assign tag_register_free = !tag_valid && !writeback_read_pending;
  assign writeback_read_now = phase && tag_register_free && pick_writeback && !merge_deferred;
  assign fetch_issue_now = tag_register_free && pick_fetch;
  assign tag_accept = tag_valid && tag_ready;

  mee_miss_tracker u_miss_tracker (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .query_tline              (compare_tline),
    .query_replay             (compare_replay),
    .query_own_index          (compare_own_index),
    .query_fetch_match        (fetch_match),
    .query_fetch_index        (fetch_match_index),
    .query_writeback_match    (writeback_match),
    .query_fetch_busy         (fetch_busy),
    .space_one                (tracker_space_one),
    .space_two                (tracker_space_two),
    .allocate_fetch           (allocate_fetch),
    .allocate_fetch_tline     (decide_tline),
    .allocate_fetch_way       (decide_victim),
    .allocate_writeback       (allocate_writeback),
    .allocate_writeback_tline (allocate_writeback_tline),
    .allocate_writeback_way   (allocate_writeback_way),
    .allocate_fetch_index     (allocate_fetch_index),
    .fetch_waiting            (fetch_waiting),
    .fetch_next_index         (fetch_next_index),
    .fetch_next_tline         (fetch_next_tline),
    .fetch_issue              (fetch_issue_now),
    .writeback_waiting        (writeback_waiting),
    .writeback_next_index     (writeback_next_index),
    .writeback_next_tline     (writeback_next_tline),
    .writeback_next_way       (writeback_next_way),
    .writeback_read           (writeback_read_now),
    .writeback_accept         (tag_accept && tag_write),
    .writeback_accept_index   (tag_tid),
    .fill_index               (return_tid),
    .fill_blocked             (fill_blocked),
    .fill_way                 (fill_way),
    .fill_tline               (fill_tline),
    .fill_done                (fill_write_valid),
    .fill_done_index          (fill_held_index),
    .waiting                  (fetch_waiters),
    .filled                   (fetch_filled),
    .replay_index             (waiter_fetch_index),
    .replay_tline             (replay_tline),
    .empty                    (tracker_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      writeback_read_pending <= 1'b0;
    end else begin
      writeback_read_pending <= writeback_read_now;
      if (writeback_read_pending || fetch_issue_now)
        tag_valid <= 1'b1;
      else if (tag_accept)
        tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_read_now) begin
      writeback_pending_index <= writeback_next_index;
      writeback_pending_tline <= writeback_next_tline;
    end
  end

  // Load the tag port register
  always_ff @(posedge clk) begin
    if (writeback_read_pending) begin
      tag_write <= 1'b1;
      tag_tid <= writeback_pending_index;
      tag_addr <= writeback_pending_tline;
      tag_data <= {data_read_data[3], data_read_data[2], data_read_data[1], data_read_data[0]};
    end else if (fetch_issue_now) begin
      tag_write <= 1'b0;
      tag_tid <= fetch_next_index;
      tag_addr <= fetch_next_tline;
    end
  end

  // Land fills
  assign fill_start = phase && return_full && !fill_blocked && !fill_capture_valid
    && !fill_write_valid && !writeback_read_now && !merge_deferred;
  assign fill_line = {fill_held_way, fill_held_tline[6:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_capture_valid <= 1'b0;
      fill_write_valid <= 1'b0;
    end else begin
      fill_capture_valid <= fill_start;
      fill_write_valid <= fill_capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_held_index <= return_tid;
      fill_held_way <= fill_way;
      fill_held_tline <= fill_tline;
      fill_held_uerr <= return_uerr;
    end
    if (fill_capture_valid)
      fill_tag_word <= tag_read_data;
  end

  // Merge write MACs
  assign decide_memory = decide_slot[2:1];
  assign merge_start = phase && merge_ready && !merge_deferred && !writeback_read_now && !fill_start;

  // A lookup read of the same memory keeps the even cycle, and the merged
  // word is written in the next odd cycle instead. Blocking the merge here
  // would let a retrying lookup starve it.
  assign merge_defer = merge_valid && decide_read && decide_memory == merge_memory;
  assign merge_write_now = merge_valid && !merge_defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_deferred <= 1'b0;
    end else begin
      merge_valid <= merge_start;
      merge_deferred <= merge_defer;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_defer)
      merge_held_word <= merge_word;
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      merge_memory <= merge_ready_slot[2:1];
      merge_upper <= merge_ready_slot[0];
      merge_line <= {merge_ready_way, merge_ready_set};
      merge_value <= merge_ready_value;
    end
  end

  // Replace one slot of the word read in the previous cycle. The memory
  // output goes through this mux straight to the write data pins.
  always_comb begin
    merge_word = data_read_data[merge_memory];
    if (merge_upper)
      merge_word[127:64] = merge_value;
    else
      merge_word[63:0] = merge_value;
  end

  // Drive data memory ports
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      data_enable[memory] = writeback_read_now || fill_start
        || (merge_start && merge_ready_slot[2:1] == 2'(memory))
        || ((merge_write_now || merge_deferred) && merge_memory == 2'(memory))
        || (decide_read && decide_memory == 2'(memory));
      data_write[memory] = fill_start
        || ((merge_write_now || merge_deferred) && merge_memory == 2'(memory));
      if (writeback_read_now)
        data_address[memory] = {writeback_next_way, writeback_next_tline[6:0]};
      else if (fill_start)
        data_address[memory] = {fill_way, fill_tline[6:0]};
      else if (merge_start && merge_ready_slot[2:1] == 2'(memory))
        data_address[memory] = {merge_ready_way, merge_ready_set};
      else if ((merge_write_now || merge_deferred) && merge_memory == 2'(memory))
        data_address[memory] = merge_line;
      else
        data_address[memory] = decide_line;
      if (fill_start)
        data_write_data[memory] = return_data[128*memory +: 128];
      else if (merge_deferred)
        data_write_data[memory] = merge_held_word;
      else
        data_write_data[memory] = merge_word;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_data_memory
    mee_sram_256x128 u_data_memory (
      .clk        (clk),
      .enable     (data_enable[memory]),
      .write      (data_write[memory]),
      .address    (data_address[memory]),
      .write_data (data_write_data[memory]),
      .read_data  (data_read_data[memory])
    );
  end

  // Drive tag memory port
  logic [23:0] fill_tag;

  assign fill_tag = fill_held_tline[30:7];
  assign tag_enable = issue || fill_start || fill_write_valid || walk_read;
  assign tag_write_enable = fill_write_valid;

  always_comb begin
    if (fill_write_valid)
      tag_address = fill_held_tline[6:0];
    else if (fill_start)
      tag_address = fill_tline[6:0];
    else if (walk_read)
      tag_address = walk_line[6:0];
    else
      tag_address = issue_tline[6:0];
  end

  always_comb begin
    tag_write_data = fill_tag_word;
    if (fill_held_way)
      tag_write_data[55:32] = fill_tag;
    else
      tag_write_data[23:0] = fill_tag;
  end

  mee_sram_128x64 u_tag_memory (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write_enable),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // Select the expected tag
  logic        select_valid;
  logic [5:0]  select_id;
  logic [1:0]  select_memory;
  logic        select_upper;
  logic [7:0]  select_keyid;
  logic        select_uerr;
  logic [63:0] select_slot_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= decide_read;
  end

  always_ff @(posedge clk) begin
    if (decide_read) begin
      select_id <= decide_id;
      select_memory <= decide_memory;
      select_upper <= decide_slot[0];
      select_keyid <= decide_keyid;
      select_uerr <= line_uerr[decide_line];
    end
  end

  assign select_slot_value = select_upper ? data_read_data[select_memory][127:64]
    : data_read_data[select_memory][63:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      et_valid <= 1'b0;
    else
      et_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      et_id <= select_id;
      et_mac <= select_slot_value[55:0];
      et_bad <= select_slot_value[63:56] != select_keyid || select_uerr;
    end
  end

  // Update line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      line_uerr <= '0;
      line_lru <= '0;
    end else begin
      if (decide_go && !decide_fetch_match && decide_hit)
        line_lru[decide_tline[6:0]] <= !decide_way;
      if (decide_miss) begin
        line_valid[victim_line] <= 1'b0;
        line_dirty[victim_line] <= 1'b0;
        line_uerr[victim_line] <= 1'b0;
        line_lru[decide_tline[6:0]] <= !decide_victim;
      end
      if (fill_write_valid) begin
        line_valid[fill_line] <= 1'b1;
        line_dirty[fill_line] <= 1'b0;
        line_uerr[fill_line] <= fill_held_uerr;
      end
      if (merge_start)
        line_dirty[{merge_ready_way, merge_ready_set}] <= 1'b1;
      if (walk_allocate)
        line_dirty[walk_line] <= 1'b0;
    end
  end

  // Sequence the flush
  assign engine_idle = queue_empty && waiters_empty && !compare_valid && !decide_valid
    && writes_empty && !merge_valid && !merge_deferred && tracker_empty;
  assign walk_read = flush_state == FLUSH_CHECK && line_dirty[walk_line] && tracker_space_one;
  assign walk_allocate = flush_state == FLUSH_ALLOCATE;
  assign flush_busy = flush_state != FLUSH_IDLE;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_start)
          flush_state_next = FLUSH_WAIT;
      end
      FLUSH_WAIT: begin
        if (engine_idle && !accept_request)
          flush_state_next = FLUSH_CHECK;
      end
      FLUSH_CHECK: begin
        if (walk_read)
          flush_state_next = FLUSH_ALLOCATE;
        else if (!line_dirty[walk_line] && walk_line == 8'd255)
          flush_state_next = FLUSH_DRAIN;
      end
      FLUSH_ALLOCATE: begin
        if (walk_line == 8'd255)
          flush_state_next = FLUSH_DRAIN;
        else
          flush_state_next = FLUSH_CHECK;
      end
      FLUSH_DRAIN: begin
        if (tracker_empty && !tag_valid && !writeback_read_pending)
          flush_state_next = FLUSH_IDLE;
      end
      default: flush_state_next = FLUSH_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_done <= 1'b0;
    end else begin
      flush_state <= flush_state_next;
      flush_done <= flush_state == FLUSH_DRAIN && flush_state_next == FLUSH_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_WAIT)
      walk_line <= 8'd0;
    else if (walk_allocate || (flush_state == FLUSH_CHECK && !line_dirty[walk_line]))
      walk_line <= walk_line + 8'd1;
  end

  // Check invariants once a reset has acted
  // Before that the registers hold the simulator's start-up values, and a
  // slice under the top sees its reset input high until the top's reset
  // stage has been clocked. The flag loads nothing but the checks, so
  // synthesis removes it.
  logic checks_armed;
  initial checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
    if (rst_n && checks_armed) begin
      assert (!(decide_valid && decide_replay)
        || (decide_commit && decide_hit && !decide_fetch_match))
        else $error("replayed lookup did not hit");
      assert (!(merge_deferred && (fill_start || writeback_read_now || merge_start)))
        else $error("deferred merge write met another data memory access");
      assert (!(fill_start && fill_blocked))
        else $error("fill started before its victim was read out");
    end
  end

endmodule
