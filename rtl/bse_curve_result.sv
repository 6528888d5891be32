// Result unit: return merge, base PV subtract, portfolio sums and the result stream.
module bse_curve_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         aborting,
  input  logic         run_start,
  input  logic         run_abort,
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_last,
  input  logic [255:0] head_data,
  output logic [3:0]   pop,
  output logic         pv_read,
  output logic [7:0]   pv_addr,
  input  logic [47:0]  pv_rdata,
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         total_formed,
  output logic         total_sent,
  output logic         total_bank,
  output logic         abort_done,
  output logic [15:0]  tile_flags,
  output logic [3:0]   marker_taken,
  output logic [3:0]   marker_epoch
);

  // Merged items not yet sent or dropped. The merge stops when they could fill
  // the output register and buffer, so the stages after the merge never stall.
  localparam int CAPACITY = 6;
  localparam int BUFFER_DEPTH = CAPACITY - 1;

  logic [2:0] held;
  logic       space;

  assign space = held < 3'(CAPACITY);

  // ROUND-ROBIN MERGE
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  turn;
  logic [1:0]  granted;
  logic        merge;
  logic        merge_last;
  logic [63:0] merge_word;

  assign request = (aborting || !space) ? 4'd0 : head_valid;

  // The lowest offset from turn wins, so the loop runs from the far end.
  always_comb begin
    granted = turn;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(turn + 2'(i))]) begin
        granted = 2'(turn + 2'(i));
      end
    end
  end

  assign merge = request != 4'd0;
  assign grant = merge ? 4'(1 << granted) : 4'd0;

  always_comb begin
    merge_last = 1'b0;
    merge_word = 64'd0;
    for (int n = 0; n < 4; n++) begin
      if (grant[n]) begin
        merge_last = head_last[n];
        merge_word = head_data[64 * n +: 64];
      end
    end
  end

  // While aborting, every buffer drains on its own and its messages are dropped.
  assign pop = aborting ? head_valid : grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (merge) begin
      turn <= granted + 2'd1;
    end
  end

  // TILE FLAGS AND ABORT MARKERS
  logic [3:0] abort_marker;
  logic [3:0] abort_seen;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      marker_taken[n] = pop[n] && head_last[n];
      marker_epoch[n] = head_data[64 * n + 36];
      tile_flags[4 * n +: 4] = marker_taken[n] ? head_data[64 * n + 32 +: 4] : 4'd0;
      abort_marker[n] = aborting && head_valid[n] && head_last[n] && (head_data[64 * n + 48 +: 8] == 8'd1);
    end
  end

  assign abort_done = aborting && ((abort_seen | abort_marker) == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_n || run_abort || abort_done) begin
      abort_seen <= 4'd0;
    end else begin
      abort_seen <= abort_seen | abort_marker;
    end
  end

  // STAGE 1: MERGE REGISTER AND BASE PV READ
  logic        merge_valid;
  logic        merge_marker;
  logic [63:0] merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge;
    end
  end

  always_ff @(posedge clk) begin
    merge_marker <= merge_last;
    merge_data <= merge_word;
  end

  assign pv_read = merge_valid && !merge_marker;
  assign pv_addr = merge_data[55:48];

  // STAGE 2: BASE PV ON THE SRAM OUTPUT
  logic        fetch_valid;
  logic        fetch_marker;
  logic [63:0] fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_marker <= merge_marker;
    fetch_data <= merge_data;
  end

  // STAGE 3: SUBTRACT
  logic        subtract_valid;
  logic        subtract_marker;
  logic [63:0] subtract_data;
  logic [47:0] subtract_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    subtract_marker <= fetch_marker;
    subtract_data <= fetch_data;
    subtract_base <= pv_rdata;
  end

  // STAGE 4: PORTFOLIO SUM
  logic        sum_valid;
  logic        sum_marker;
  logic [7:0]  sum_scenario;
  logic [7:0]  sum_tag;                      // bond tag, or marker kind
  logic [47:0] sum_pnl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= subtract_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_marker <= subtract_marker;
    sum_scenario <= subtract_data[63:56];
    sum_tag <= subtract_data[55:48];
    sum_pnl <= subtract_data[47:0] - subtract_base;
  end

  // One sum and one end marker count for each of the two scenarios that can be open.
  // Each sum has its own adder, which keeps the scenario select out of the accumulate path.
  logic [55:0] sum [2];
  logic [1:0]  marker_count [2];
  logic        bank;
  logic        is_result;
  logic        is_end;
  logic        closing;
  logic [55:0] addend;
  logic        write;
  logic        write_last;
  logic [63:0] write_data;

  assign bank = sum_scenario[0];
  assign is_result = sum_valid && !sum_marker;
  assign is_end = sum_valid && sum_marker && (sum_tag == 8'd0) && running;
  assign closing = is_end && (marker_count[bank] == 2'd3);
  assign addend = 56'(signed'(sum_pnl));

  assign write = is_result || closing;
  assign write_last = closing;
  assign write_data = closing ? {sum_scenario, sum[bank]} : {sum_scenario, sum_tag, sum_pnl};

  assign total_formed = closing;

  // The select is qualified by the valid bit so that an unknown scenario field
  // in an empty stage cannot reach the sums in a four-state simulation.
  logic [1:0] hit;

  assign hit[0] = sum_valid && !bank;
  assign hit[1] = sum_valid && bank;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || run_start) begin
        sum[b] <= 56'd0;
        marker_count[b] <= 2'd0;
      end else if (hit[b] && closing) begin
        sum[b] <= 56'd0;
        marker_count[b] <= 2'd0;
      end else if (hit[b] && is_end) begin
        marker_count[b] <= marker_count[b] + 2'd1;
      end else if (hit[b] && is_result) begin
        sum[b] <= sum[b] + addend;
      end
    end
  end

  // OUTPUT REGISTER AND BUFFER
  // A total is counted (DONE, bank release) only in the run that formed it, so
  // a start clears the mark on totals still waiting from an aborted run.
  logic        res_counted;
  logic        send;
  logic        load;
  logic        buffer_empty;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_write;
  logic [63:0] buffer_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [BUFFER_DEPTH-1:0] buffer_counted;
  logic        bypass;
  logic        push;

  assign send = res_valid && res_ready;
  assign load = !res_valid || send;
  assign buffer_empty = buffer_count == 3'd0;
  assign bypass = load && buffer_empty && write;
  assign push = write && !bypass;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 64'd0;
      res_counted <= 1'b0;
    end else begin
      if (load) begin
        if (!buffer_empty) begin
          res_valid <= 1'b1;
          res_last <= buffer_last[buffer_read];
          res_data <= buffer_data[buffer_read];
          res_counted <= buffer_counted[buffer_read] && !run_start;
        end else if (write) begin
          res_valid <= 1'b1;
          res_last <= write_last;
          res_data <= write_data;
          res_counted <= write_last;
        end else begin
          res_valid <= 1'b0;
        end
      end else if (run_start) begin
        res_counted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
      buffer_read <= 3'd0;
      buffer_write <= 3'd0;
      buffer_counted <= '0;
    end else begin
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, load && !buffer_empty};
      if (load && !buffer_empty) begin
        buffer_read <= next_slot(buffer_read);
      end
      if (push) begin
        buffer_write <= next_slot(buffer_write);
      end
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (push && (buffer_write == 3'(e))) begin
          buffer_counted[e] <= write_last;
        end else if (run_start) begin
          buffer_counted[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write] <= write_data;
      buffer_last[buffer_write] <= write_last;
    end
  end

  assign total_sent = send && res_last && res_counted;
  assign total_bank = res_data[56];

  // RESERVATION
  logic dropped;

  assign dropped = sum_valid && !write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'd0;
    end else begin
      held <= held + {2'd0, merge} - {2'd0, send} - {2'd0, dropped};
    end
  end

endmodule
