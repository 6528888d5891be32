// Scenario sequencing, cashflow issue and result FIFO reservation.
module bse_tile_issue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit,
  input  logic [7:0]  commit_scenario,
  input  logic        start,
  input  logic        abort,
  input  logic [10:0] count,
  input  logic        release_read,
  input  logic        release_drop,
  input  logic        release_sent,
  output logic        issue,
  output logic        issue_cashflow,
  output logic        issue_end,
  output logic        issue_abort,
  output logic [7:0]  issue_scenario,
  output logic [9:0]  issue_index
);

  localparam int RESERVE_WIDTH = $clog2(DEPTH + 1);

  logic       active_q;
  logic [9:0] index_q;
  logic [9:0] last_index_q;
  logic       empty_q;
  logic [7:0] scenario_q;
  logic       abort_pending_q;
  logic [1:0] waiting_q;
  logic [7:0] queue_q [2];
  logic [RESERVE_WIDTH-1:0] reserved_q;

  // NEXT TOKEN
  logic       candidate;
  logic       starting;
  logic [1:0] messages;
  logic       room;

  assign starting = !abort_pending_q && !active_q && (waiting_q != 2'd0);
  assign candidate = abort_pending_q || active_q || starting;
  assign issue_abort = abort_pending_q;
  assign issue_cashflow = !abort_pending_q && (active_q || (starting && !empty_q));
  assign issue_end = !abort_pending_q && (empty_q || (index_q == last_index_q));
  assign issue_scenario = starting ? queue_q[0] : scenario_q;
  assign issue_index = index_q;

  // A cashflow reserves a FIFO entry until its last bit is known, and one more if it ends the scenario.
  assign messages = issue_abort ? 2'd1 : 2'(issue_cashflow) + 2'(issue_end);
  assign room = (RESERVE_WIDTH + 1)'(reserved_q) + (RESERVE_WIDTH + 1)'(messages) <= (RESERVE_WIDTH + 1)'(DEPTH);
  assign issue = candidate && room;

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      index_q <= 10'd0;
      last_index_q <= 10'd0;
      empty_q <= 1'b1;
      scenario_q <= 8'd0;
      abort_pending_q <= 1'b0;
    end else if (start || abort) begin
      active_q <= 1'b0;
      index_q <= 10'd0;
      abort_pending_q <= abort_pending_q || abort;
      if (start) begin
        last_index_q <= 10'(count - 11'd1);
        empty_q <= count == 11'd0;
      end
    end else if (issue) begin
      if (issue_abort) begin
        abort_pending_q <= 1'b0;
      end else begin
        scenario_q <= issue_scenario;
        active_q <= issue_cashflow && !issue_end;
        index_q <= issue_end ? 10'd0 : index_q + 10'd1;
      end
    end
  end

  // COMMIT QUEUE
  logic       pop;
  logic [1:0] remaining;
  logic       push;

  assign pop = issue && starting;
  assign remaining = waiting_q - 2'(pop);
  assign push = commit && (remaining != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 2'd0;
    end else if (start || abort) begin
      waiting_q <= 2'd0;
    end else begin
      waiting_q <= remaining + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_q[0] <= queue_q[1];
    end
    if (push) begin
      queue_q[remaining[0]] <= commit_scenario;
    end
  end

  // FIFO RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + (issue ? RESERVE_WIDTH'(messages) : '0)
                    - RESERVE_WIDTH'(release_read) - RESERVE_WIDTH'(release_drop) - RESERVE_WIDTH'(release_sent);
    end
  end

endmodule
