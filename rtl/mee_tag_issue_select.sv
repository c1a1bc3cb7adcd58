// Tag port issue select

module mee_tag_issue_select (
  input  logic       writeback_waiting,
  input  logic       fetch_waiting,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] hold_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       pick_writeback,
  output logic       pick_fetch
);

  // Waiting writeback goes first. The tracker is correct under any order
  // between fetches and writebacks, so only this select decides priority.
  assign pick_writeback = writeback_waiting;
  assign pick_fetch = fetch_waiting && !writeback_waiting;

endmodule
