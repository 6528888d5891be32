// Fabric side of the command crossing, with the status synchronizers.
module bse_cmd_fabric (
  input  logic        clk,
  input  logic        rst_n,

  // from the AHB slave
  input  logic        command_open,
  input  logic [1:0]  command_op,

  // handshakes to the core side
  output logic        request,
  output logic [1:0]  request_op,
  input  logic        core_acknowledge,
  output logic        snapshot_request,
  input  logic        core_snapshot_acknowledge,
  input  logic [8:0]  core_snapshot,

  // core status, core_clk registers
  input  logic        core_ready,
  input  logic        core_running,
  input  logic        core_loading,
  input  logic        core_aborting,
  input  logic [16:0] core_errors,

  // synchronized status
  output logic        ready,
  output logic        running,
  output logic        loading,
  output logic        aborting,
  output logic [16:0] errors,
  output logic [8:0]  done,
  output logic        pending
);

  // SYNCHRONIZERS
  // These are not cleared by the fabric reset. STATUS then shows the core
  // from the first cycle after that reset, and a command written in that
  // cycle sees the true ready flag.
  logic acknowledge;
  logic snapshot_acknowledge;

  bse_sync u_acknowledge_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d (core_acknowledge),
    .q (acknowledge)
  );

  bse_sync u_snapshot_acknowledge_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d (core_snapshot_acknowledge),
    .q (snapshot_acknowledge)
  );

  bse_sync u_ready_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d (core_ready),
    .q (ready)
  );

  bse_sync #(
    .WIDTH (3)
  ) u_state_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d ({core_running, core_loading, core_aborting}),
    .q ({running, loading, aborting})
  );

  // Each error bit only rises until a clear, so the bits may cross one by one
  bse_sync #(
    .WIDTH (17)
  ) u_errors_sync (
    .clk (clk),
    .rst_n (1'b1),
    .d (core_errors),
    .q (errors)
  );

  // COMMAND REQUEST
  // The request is dropped as soon as the core is seen not ready, because a
  // core in reset never acknowledges and takes no request it has not seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_op <= '0;
    end else if (command_open) begin
      request <= 1'b1;
      request_op <= command_op;
    end else if (acknowledge || !ready) begin
      request <= 1'b0;
    end
  end

  assign pending = request || acknowledge;

  // DONE SNAPSHOT
  logic [8:0] done_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request && snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_acknowledge) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      done_value <= '0;
    end else if (snapshot_request && snapshot_acknowledge) begin
      done_value <= core_snapshot;
    end
  end

  assign done = ready ? done_value : '0;

endmodule
