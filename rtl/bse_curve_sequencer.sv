// Scenario sequencer, issuing one curve burst per scenario into a free bank.
module bse_curve_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_start,
  input  logic       run_abort,
  input  logic [7:0] cfg_first,
  input  logic [7:0] cfg_count,
  input  logic       config_valid,
  input  logic       pipe_busy,
  input  logic       total_sent,
  input  logic       total_bank,
  output logic       scenario_read,
  output logic [7:0] scenario,
  output logic       node_issue,
  output logic       node_commit,
  output logic [5:0] node_index
);

  logic       active;
  logic       burst;
  logic [6:0] step;                          // 0 to 63 nodes, 64 commit
  logic [7:0] remaining;                     // scenarios left after this one
  logic [1:0] bank_busy;

  // BURST ISSUE
  // A burst waits for queued configuration words, so the start words reach the
  // tiles ahead of the first commit, and for an empty node pipe, which still
  // needs the scenario registers of the previous burst.
  assign scenario_read = active && !burst && !config_valid && !pipe_busy && !bank_busy[scenario[0]];
  assign node_issue = burst;
  assign node_commit = burst && step[6];
  assign node_index = step[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      burst <= 1'b0;
      step <= 7'd0;
      scenario <= 8'd0;
      remaining <= 8'd0;
    end else if (run_start) begin
      active <= 1'b1;
      burst <= 1'b0;
      scenario <= cfg_first;
      remaining <= cfg_count;
    end else if (run_abort) begin
      active <= 1'b0;
      burst <= 1'b0;
    end else if (scenario_read) begin
      burst <= 1'b1;
      step <= 7'd0;
    end else if (burst) begin
      step <= step + 7'd1;
      if (node_commit) begin
        burst <= 1'b0;
        scenario <= scenario + 8'd1;
        remaining <= remaining - 8'd1;
        if (remaining == 8'd0) begin
          active <= 1'b0;
        end
      end
    end
  end

  // BANK TRACKING
  // A bank is released when the total of its scenario leaves the partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'd0;
    end else if (run_start) begin
      bank_busy <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (scenario_read && (scenario[0] == b[0])) begin
          bank_busy[b] <= 1'b1;
        end else if (total_sent && (total_bank == b[0])) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

endmodule
