// Edges of one tile's pipe clock against the tile's last issue.
module bse_pipe_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic issue,
  input logic gated_clk
);

  longint cycle = 0;
  longint last_issue = -1;
  longint rises = 0;
  longint rises_seen = 0;
  longint latest = -1;
  longint longest_idle = 0;
  longint issues = 0;
  bit issue_at_edge = 0;

  always @(posedge gated_clk) begin
    rises++;
  end

  // Issue is sampled as the pipe's first stage takes it. Whether the gated
  // clock rose on that edge is only known once every process of the edge has
  // run, so it is read on the falling edge. A reset opens the gate as an issue
  // does, so it counts as one.
  always @(posedge clk) begin
    cycle++;
    issue_at_edge = issue || !rst_n;
    if (issue && rst_n) begin
      issues++;
    end
  end

  always @(negedge clk) begin
    bit rose;
    rose = rises != rises_seen;
    rises_seen = rises;
    if (issue_at_edge) begin
      last_issue = cycle;
    end else if (last_issue >= 0 && cycle - last_issue > longest_idle) begin
      longest_idle = cycle - last_issue;
    end
    if (rose && last_issue >= 0 && cycle - last_issue > latest) begin
      latest = cycle - last_issue;
    end
  end

  final begin
    $display("PIPE GATE %m issues %0d latest %0d longest_idle %0d", issues, latest, longest_idle);
  end

endmodule

bind bse_tile bse_pipe_gate_probe u_pipe_gate_probe (
  .clk (core_clk), .rst_n (rst_n), .issue (issue), .gated_clk (pipe_clk)
);
