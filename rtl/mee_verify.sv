// Verify unit

module mee_verify (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vf_valid,
  input  logic [5:0]   vf_id,
  input  logic [1:0]   vf_mode,

  input  logic         et_valid,
  input  logic [5:0]   et_id,
  input  logic [55:0]  et_mac,
  input  logic         et_bad,

  input  logic         cph_line_valid,
  output logic         cph_line_ready,
  input  logic [5:0]   cph_line_id,
  input  logic [55:0]  cph_line_mac,
  input  logic [511:0] cph_line_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [5:0]   ret_id,
  output logic         ret_poison,
  output logic         ret_held,
  output logic [511:0] ret_data,
  input  logic         ret_held_credit,

  output logic         check_fail,
  output logic [6:0]   hold_count
);

  localparam logic [1:0] MODE_CHECKED   = 2'd0;
  localparam logic [1:0] MODE_UNCHECKED = 2'd1;

  // Per-id state
  logic [1:0]   id_mode [64];
  logic [63:0]  id_tag_known;
  logic [63:0]  id_held;
  logic [63:0]  id_held_poison;

  // Input register
  logic         line_valid_q;
  logic         line_first_q;
  logic [5:0]   line_id_q;
  logic [55:0]  line_mac_q;
  logic [511:0] line_data_q;
  logic         line_transfer;
  logic         line_leaves;

  // Expected tag of the line in the input register
  logic         tag_valid_q;
  logic         bypass_q;
  logic [56:0]  bypass_tag_q;
  logic         result_valid_q;
  logic         result_poison_q;
  logic [56:0]  line_tag;
  logic         line_compare_poison;

  // Line decisions
  logic [1:0]   line_mode;
  logic         line_checked;
  logic         line_tag_known;
  logic         line_tag_arrives;
  logic         direct_ready;
  logic         direct_poison;
  logic         direct_capable;
  logic         commit_now;
  logic         commit_q;
  logic         hold_commit;

  // Expected-tag register file ports
  logic         tag_read_enable;
  logic [5:0]   tag_read_address;
  logic [63:0]  tag_read_data;
  logic         tag_write_enable;
  logic [5:0]   tag_write_address;
  logic [63:0]  tag_write_data;
  logic         et_write;

  // Register file readers
  logic         read_first;
  logic         held_tag_arrives;

  // Late tags of held lines
  logic         skid_valid_q;
  logic [5:0]   skid_id_q;
  logic [55:0]  skid_mac_q;
  logic         skid_bad_q;
  logic         skid_next;
  logic         check_from_skid;
  logic         check_from_port;
  logic         check_read;
  logic         check_valid_q;
  logic [5:0]   check_id_q;
  logic [55:0]  check_mac_q;
  logic         check_bad_q;
  logic         check_poison;

  // Hold buffer ports
  logic         hold_enable;
  logic         hold_write;
  logic [5:0]   hold_address;
  logic [255:0] hold_low_data;
  logic [255:0] hold_high_data;

  // Release of held lines
  logic [63:0]  release_candidates;
  logic [63:0]  release_upper;
  logic [63:0]  release_search;
  logic [5:0]   release_pick;
  logic [5:0]   release_last_q;
  logic         release_read;
  logic         release_valid_q;
  logic [5:0]   release_id_q;
  logic         held_waiting;
  logic         held_turn;
  logic [2:0]   direct_streak_q;
  logic         held_credit_q;
  logic         held_sendable;

  // Output register control
  logic         ret_free;
  logic         direct_pick;
  logic         held_pick;
  logic         direct_load;
  logic         held_load;

  // Look up the state of the line in the input register
  assign line_mode = id_mode[line_id_q];
  assign line_checked = line_mode == MODE_CHECKED;
  assign line_tag_known = id_tag_known[line_id_q];
  assign line_tag_arrives = line_valid_q & et_valid & (et_id == line_id_q);
  assign held_tag_arrives = et_valid & id_held[et_id];
  assign et_write = et_valid & !id_held[et_id];

  // Compare the line with its expected tag
  assign line_tag = bypass_q ? bypass_tag_q : tag_read_data[56:0];
  assign line_compare_poison = (line_tag[55:0] != line_mac_q) | line_tag[56];

  // Classify the line as direct or held
  assign direct_ready = line_valid_q & !line_first_q & (!line_checked | tag_valid_q | result_valid_q);
  assign direct_capable = !line_checked | line_tag_known | line_tag_arrives;

  // A line without its tag is held only in a cycle in which et_ does not
  // need the write port, because et_ has no ready.
  assign hold_commit = line_valid_q & line_checked & !line_tag_known & !et_write;

  always_comb begin
    if (line_mode == MODE_UNCHECKED)
      direct_poison = 1'b0;
    else if (line_checked)
      direct_poison = result_valid_q ? result_poison_q : line_compare_poison;
    else
      direct_poison = 1'b1;
  end

  // Arbitrate the output register. The pick is made from registered state
  // alone, and ret_ready only gates the load at the end, because it arrives
  // late from the top and the load enable fans out to every data bit.
  // A held line goes on ret_ only with a credit from the return spine, which
  // gives one only when it has room to keep the line off the port until a
  // cycle that no direct line needs. The slice leaves reset with one credit.
  assign ret_free = !ret_valid | ret_ready;
  assign held_waiting = |release_candidates;
  assign held_sendable = held_waiting & held_credit_q;
  assign held_turn = held_sendable & (direct_streak_q == 3'd4);
  assign direct_pick = direct_ready & (commit_q | !held_turn);
  assign held_pick = held_credit_q & release_valid_q & !commit_q
                   & !(line_valid_q & line_first_q & direct_capable & !held_turn)
                   & (held_turn | !direct_ready);
  assign direct_load = ret_free & direct_pick;
  assign held_load = ret_free & held_pick;
  assign line_leaves = direct_load | hold_commit;

  // Commit a new direct line to the output register two edges after its
  // transfer, so that cph_line_ready can rise a cycle early and keep the
  // rate at one line every two cycles.
  assign commit_now = line_valid_q & line_first_q & direct_capable & ret_free & !held_turn;

  // Share the register file read port
  assign read_first = line_valid_q & line_first_q & line_checked & line_tag_known;
  assign check_from_skid = skid_valid_q & !read_first;
  assign check_from_port = !skid_valid_q & held_tag_arrives & !read_first;
  assign check_read = check_from_skid | check_from_port;
  assign skid_next = (skid_valid_q & read_first) | (held_tag_arrives & (skid_valid_q | read_first));

  assign tag_read_enable = read_first | check_read;

  always_comb begin
    if (check_read)
      tag_read_address = check_from_skid ? skid_id_q : et_id;
    else
      tag_read_address = line_id_q;
  end

  // Write expected tags, or the MAC of a line that goes to the hold buffer.
  // A held line keeps its own MAC in the register file until its tag
  // arrives, because a hold buffer row has room for the data only. The late
  // tag is compared with it there, and only the result is kept per id.
  assign tag_write_enable = et_write | hold_commit;
  assign tag_write_address = hold_commit ? line_id_q : et_id;
  assign tag_write_data = hold_commit ? {8'b0, line_mac_q} : {7'b0, et_bad, et_mac};

  mee_regfile_64x64 u_expected_tag (
    .clk           (clk),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data),
    .write_enable  (tag_write_enable),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  // Check a held line against its late tag
  assign check_poison = (tag_read_data[55:0] != check_mac_q) | check_bad_q;

  // Pick the next held line round-robin
  assign release_candidates = id_held & id_tag_known;
  assign release_upper = release_candidates & ~((64'd2 << release_last_q) - 64'd1);
  assign release_search = (|release_upper) ? release_upper : release_candidates;

  always_comb begin
    release_pick = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (release_search[index])
        release_pick = 6'(index);
    end
  end

  // Hold writes take the port first because the input register waits on them
  assign release_read = held_waiting & !hold_commit;
  assign hold_enable = hold_commit | release_read;
  assign hold_write = hold_commit;
  assign hold_address = hold_commit ? line_id_q : release_pick;

  mee_sram_64x256 u_hold_low (
    .clk        (clk),
    .enable     (hold_enable),
    .write      (hold_write),
    .address    (hold_address),
    .write_data (line_data_q[255:0]),
    .read_data  (hold_low_data)
  );

  mee_sram_64x256 u_hold_high (
    .clk        (clk),
    .enable     (hold_enable),
    .write      (hold_write),
    .address    (hold_address),
    .write_data (line_data_q[511:256]),
    .read_data  (hold_high_data)
  );

  // Record modes, tags and held lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 64; index++)
        id_mode[index] <= MODE_CHECKED;
      id_tag_known <= '0;
      id_held <= '0;
      id_held_poison <= '0;
    end else begin
      if (vf_valid) begin
        id_mode[vf_id] <= vf_mode;
        id_tag_known[vf_id] <= 1'b0;
        id_held[vf_id] <= 1'b0;
      end
      if (et_write)
        id_tag_known[et_id] <= 1'b1;
      if (check_valid_q) begin
        id_tag_known[check_id_q] <= 1'b1;
        id_held_poison[check_id_q] <= check_poison;
      end
      if (hold_commit)
        id_held[line_id_q] <= 1'b1;
      if (held_load)
        id_held[release_id_q] <= 1'b0;
    end
  end

  // Accept a line
  assign line_transfer = cph_line_valid & cph_line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cph_line_ready <= 1'b0;
      line_valid_q <= 1'b0;
      line_first_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      cph_line_ready <= !line_transfer & !skid_next & (!line_valid_q | line_leaves | commit_now);
      line_valid_q <= line_transfer | (line_valid_q & !line_leaves);
      line_first_q <= line_transfer;
      commit_q <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (line_transfer) begin
      line_id_q <= cph_line_id;
      line_mac_q <= cph_line_mac;
      line_data_q <= cph_line_data;
    end
  end

  // Keep the expected tag or the compare result while the line waits
  always_ff @(posedge clk) begin
    if (!rst_n || line_transfer || line_leaves) begin
      tag_valid_q <= 1'b0;
      bypass_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= read_first | line_tag_arrives;
      bypass_q <= line_tag_arrives;
      result_valid_q <= result_valid_q | tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (line_tag_arrives)
      bypass_tag_q <= {et_bad, et_mac};
    if (tag_valid_q & !result_valid_q)
      result_poison_q <= line_compare_poison;
  end

  // Queue one late tag while the new line holds the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_next;
      check_valid_q <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    if (held_tag_arrives & (skid_valid_q | read_first)) begin
      skid_id_q <= et_id;
      skid_mac_q <= et_mac;
      skid_bad_q <= et_bad;
    end
    if (check_from_skid) begin
      check_id_q <= skid_id_q;
      check_mac_q <= skid_mac_q;
      check_bad_q <= skid_bad_q;
    end else begin
      check_id_q <= et_id;
      check_mac_q <= et_mac;
      check_bad_q <= et_bad;
    end
  end

  // Track the release read, the direct streak and the held-line credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      release_last_q <= 6'd63;
      direct_streak_q <= 3'd0;
      held_credit_q <= 1'b1;
    end else begin
      held_credit_q <= ret_held_credit | (held_credit_q & !held_load);
      release_valid_q <= release_read & !(held_load & (release_pick == release_id_q));
      if (held_load)
        release_last_q <= release_id_q;
      if (held_load)
        direct_streak_q <= 3'd0;
      else if (direct_load & (direct_streak_q != 3'd4))
        direct_streak_q <= direct_streak_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    release_id_q <= release_pick;
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      check_fail <= 1'b0;
    end else begin
      ret_valid <= direct_load | held_load | (ret_valid & !ret_ready);
      check_fail <= (direct_load & line_checked & direct_poison) | (held_load & id_held_poison[release_id_q]);
    end
  end

  always_ff @(posedge clk) begin
    if (ret_free & (direct_pick | held_pick)) begin
      ret_id <= direct_pick ? line_id_q : release_id_q;
      ret_poison <= direct_pick ? direct_poison : id_held_poison[release_id_q];
      ret_held <= !direct_pick;
      ret_data <= direct_pick ? line_data_q : {hold_high_data, hold_low_data};
    end
  end

  // Count lines in the hold buffer
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= 7'd0;
    else if (hold_commit & !held_load)
      hold_count <= hold_count + 7'd1;
    else if (held_load & !hold_commit)
      hold_count <= hold_count - 7'd1;
  end

endmodule
