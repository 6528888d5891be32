// Core side of the command crossing, with the status registers of the curve partition.
module bse_cmd_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,                  // raw fabric reset port
  input  logic        test_mode,

  // fabric side, held while the request is high
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic [7:0]  run_first,
  input  logic [7:0]  run_count,
  input  logic [1:0]  load_target,
  input  logic [1:0]  load_tile,
  input  logic [9:0]  load_addr,
  input  logic [7:0]  load_beats,
  input  logic [43:0] tcount,
  output logic        acknowledge,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [8:0]  snapshot,

  // curve partition control
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cfg_first,
  output logic [7:0]  cfg_count,
  output logic [43:0] cfg_tcount,
  output logic [1:0]  cfg_ld_target,
  output logic [1:0]  cfg_ld_tile,
  output logic [9:0]  cfg_ld_addr,
  output logic [7:0]  cfg_ld_beats,

  // curve partition status
  input  logic        sts_ready,
  input  logic        sts_running,
  input  logic        sts_loading,
  input  logic        sts_aborting,
  input  logic [16:0] sts_errors,
  input  logic [8:0]  sts_done,

  // registered status
  output logic        core_ready,
  output logic        core_running,
  output logic        core_loading,
  output logic        core_aborting,
  output logic [16:0] core_errors
);

  // The acknowledge rises ten cycles after the take. The curve raises its
  // running or loading flag within three cycles of taking cmd_valid, and the
  // flag must reach the fabric synchronizers at least four core cycles (one
  // fabric cycle) before the acknowledge, so that STATUS.busy has no gap.
  localparam logic [3:0] ACK_DELAY = 4'd9;

  // SYNCHRONIZERS
  logic fabric_reset_n;
  logic request_sync;
  logic snapshot_request_sync;

  bse_reset_sync u_fabric_reset_sync (
    .clk (clk),
    .rst_async_n (fab_rst_n),
    .test_mode (test_mode),
    .rst_n (fabric_reset_n)
  );

  bse_sync u_request_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (request),
    .q (request_sync)
  );

  bse_sync u_snapshot_request_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (snapshot_request),
    .q (snapshot_request_sync)
  );

  // STATUS REGISTERS
  logic [8:0] core_done;
  logic       running_registered;
  logic       snapshot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      running_registered <= 1'b0;
      core_loading <= 1'b0;
      core_aborting <= 1'b0;
      core_errors <= '0;
      core_done <= '0;
    end else begin
      core_ready <= sts_ready;
      running_registered <= sts_running;
      core_loading <= sts_loading;
      core_aborting <= sts_aborting;
      core_errors <= sts_errors;
      core_done <= sts_done;
    end
  end

  // The fabric copy of running falls only after a DONE snapshot taken after
  // the fall has been acknowledged for four cycles. A host that polls busy
  // until it reads 0 then reads the final DONE.
  logic       settle;
  logic       settle_taken;
  logic [1:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
      settle_taken <= 1'b0;
      settle_count <= '0;
      core_running <= 1'b0;
    end else begin
      if (running_registered && !sts_running) begin
        settle <= 1'b1;
        settle_taken <= 1'b0;
        settle_count <= 2'd3;
      end else if (settle && !settle_taken) begin
        settle_taken <= snapshot_take;
      end else if (settle && settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end else begin
        settle <= 1'b0;
      end

      core_running <= running_registered || settle;
    end
  end

  // COMMAND HANDSHAKE
  // After a reset of either side a request is taken only once it has been
  // seen low, so a request left over from before the reset is never run.
  // The low must be seen while ready, because the request synchronizer
  // reads 0 in the first cycle after reset whatever the request is.
  logic       request_seen_low;
  logic       handshake_open;
  logic [3:0] ack_countdown;
  logic       take;

  assign take = request_sync
             && request_seen_low
             && !handshake_open
             && fabric_reset_n
             && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_n) begin
      request_seen_low <= 1'b0;
      handshake_open <= 1'b0;
      acknowledge <= 1'b0;
      ack_countdown <= '0;
    end else begin
      if (!request_sync && core_ready) begin
        request_seen_low <= 1'b1;
      end else if (take) begin
        request_seen_low <= 1'b0;
      end

      if (take) begin
        handshake_open <= 1'b1;
        ack_countdown <= ACK_DELAY;
      end else if (handshake_open && !acknowledge && ack_countdown != 4'd0) begin
        ack_countdown <= ack_countdown - 4'd1;
      end else if (handshake_open && !acknowledge) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
        handshake_open <= 1'b0;
      end
    end
  end

  // COMMAND TO THE CURVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cfg_first <= '0;
      cfg_count <= '0;
      cfg_tcount <= '0;
      cfg_ld_target <= '0;
      cfg_ld_tile <= '0;
      cfg_ld_addr <= '0;
      cfg_ld_beats <= '0;
    end else begin
      cmd_valid <= take;
      if (take) begin
        cmd_op <= request_op;
        cfg_first <= run_first;
        cfg_count <= run_count;
        cfg_tcount <= tcount;
        cfg_ld_target <= load_target;
        cfg_ld_tile <= load_tile;
        cfg_ld_addr <= load_addr;
        cfg_ld_beats <= load_beats;
      end
    end
  end

  // DONE SNAPSHOT
  assign snapshot_take = rst_n
                      && fabric_reset_n
                      && snapshot_request_sync
                      && !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // No reset on the snapshot word: the fabric side may be sampling it while
  // the core is reset, and it changes only when a new request is taken.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot <= core_done;
    end
  end

endmodule
