// Command decode, run state, status counters and tile configuration words.
module bse_curve_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cfg_count,
  input  logic [43:0] cfg_tcount,
  input  logic        load_active,
  input  logic        total_formed,
  input  logic        total_sent,
  input  logic        abort_done,
  input  logic [15:0] tile_flags,
  input  logic [3:0]  marker_taken,
  input  logic [3:0]  marker_epoch,
  input  logic        config_take,
  output logic        running,
  output logic        aborting,
  output logic [16:0] errors,
  output logic [8:0]  done,
  output logic        run_start,
  output logic        run_abort,
  output logic        load_start,
  output logic        load_abort,
  output logic        config_valid,
  output logic [1:0]  config_tile,
  output logic [63:0] config_data
);

  localparam logic [1:0] OP_START = 2'd0;
  localparam logic [1:0] OP_ABORT = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_LOAD  = 2'd3;

  // COMMAND DECODE
  logic [8:0] total_count;                   // scenarios in the run
  logic [8:0] formed;                        // totals formed at the sum stage
  logic       idle;
  logic       closed;
  logic       take_start;
  logic       take_abort;
  logic       take_clear;
  logic       take_load;
  logic       reject;

  assign idle = !running && !aborting && !load_active;

  // An abort in the cycle that the last total passes the sum stage finds the run complete.
  assign closed = (formed == total_count) || (total_formed && (formed + 9'd1 == total_count));

  assign take_start = cmd_valid && (cmd_op == OP_START);
  assign take_abort = cmd_valid && (cmd_op == OP_ABORT);
  assign take_clear = cmd_valid && (cmd_op == OP_CLEAR);
  assign take_load  = cmd_valid && (cmd_op == OP_LOAD);

  assign run_start  = take_start && idle;
  assign load_start = take_load && idle;
  assign run_abort  = take_abort && running && !closed;
  assign load_abort = take_abort && load_active;
  assign reject = (take_start || take_load) && !idle;

  // RUN STATE
  logic last_sent;

  assign last_sent = total_sent && (done + 9'd1 == total_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      aborting <= 1'b0;
      total_count <= 9'd0;
      formed <= 9'd0;
      done <= 9'd0;
    end else begin
      if (run_start) begin
        running <= 1'b1;
        total_count <= {1'b0, cfg_count} + 9'd1;
        formed <= 9'd0;
        done <= 9'd0;
      end else begin
        if (run_abort || last_sent) begin
          running <= 1'b0;
        end
        if (total_formed) begin
          formed <= formed + 9'd1;
        end
        if (total_sent) begin
          done <= done + 9'd1;
        end
      end

      if (run_abort) begin
        aborting <= 1'b1;
      end else if (abort_done) begin
        aborting <= 1'b0;
      end
    end
  end

  // STICKY ERRORS
  // A tile's flags count only from markers that it formed after the last clear word
  // sent to it. Markers formed before that word reached the tile are still on their
  // way after the clear, and their flags belong to events before it.
  logic [3:0]  pending_clear;
  logic [3:0]  epoch_sent;                   // epoch of the last clear word to each tile
  logic [15:0] fresh_flags;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fresh_flags[4 * n +: 4] = (marker_epoch[n] == epoch_sent[n] && !pending_clear[n])
                                ? tile_flags[4 * n +: 4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 17'd0;
    end else if (take_clear) begin
      errors <= 17'd0;
    end else begin
      errors <= errors | {reject, fresh_flags};
    end
  end

  // CONFIGURATION WORDS
  // Clear words go first, then start words, then abort words, so a tile always sees
  // its start before its abort.
  logic [43:0] tcount;
  logic [3:0]  pending_start;
  logic [3:0]  pending_abort;
  logic [3:0]  unconfirmed;                  // clear word sent in a run, no marker after it yet
  logic [3:0]  clear_ready;
  logic [11:0] pending;
  logic [11:0] grant;

  // The epoch is one bit, so a tile gets its next clear word only once a marker formed
  // after the last one has arrived, or once the engine is idle and no marker is on its
  // way. Until then the tile's flags are dropped.
  assign clear_ready = pending_clear & ~unconfirmed;
  assign pending = {pending_abort, pending_start, clear_ready};
  assign grant = pending & (~pending + 12'd1);
  assign config_valid = pending != 12'd0;

  always_comb begin
    config_tile = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (grant[n] || grant[n + 4] || grant[n + 8]) begin
        config_tile = 2'(n);
      end
    end
  end

  logic send_clear;
  logic send_start;
  logic send_abort;

  assign send_clear = grant[3:0] != 4'd0;
  assign send_start = grant[7:4] != 4'd0;
  assign send_abort = grant[11:8] != 4'd0;
  assign config_data = {44'd0, !epoch_sent[config_tile], send_clear, send_abort, send_start, 5'd0,
                        tcount[11 * config_tile +: 11]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcount <= 44'd0;
      pending_clear <= 4'd0;
      pending_start <= 4'd0;
      pending_abort <= 4'd0;
    end else begin
      if (run_start) begin
        tcount <= cfg_tcount;
      end

      if (take_clear) begin
        pending_clear <= 4'hf;
      end else if (config_take) begin
        pending_clear <= pending_clear & ~grant[3:0];
      end

      if (run_start) begin
        pending_start <= 4'hf;
      end else if (config_take) begin
        pending_start <= pending_start & ~grant[7:4];
      end

      if (run_abort) begin
        pending_abort <= 4'hf;
      end else if (config_take) begin
        pending_abort <= pending_abort & ~grant[11:8];
      end
    end
  end

  // CLEAR EPOCHS
  logic quiet;                               // no marker on its way
  logic [3:0] clear_sent;

  assign quiet = !running && !aborting;
  assign clear_sent = config_take ? grant[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_sent <= 4'd0;
      unconfirmed <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (clear_sent[n]) begin
          epoch_sent[n] <= !epoch_sent[n];
        end

        if (clear_sent[n] && !quiet) begin
          unconfirmed[n] <= 1'b1;
        end else if (quiet || (marker_taken[n] && marker_epoch[n] == epoch_sent[n])) begin
          unconfirmed[n] <= 1'b0;
        end
      end
    end
  end

endmodule
