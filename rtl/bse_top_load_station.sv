// Load stream station at the west edge, open only for the beats of a load.
module bse_top_load_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,                 // output of the reset synchronizer

  // registered curve status and the command to the curve
  input  logic         core_ready,
  input  logic         core_loading,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cfg_ld_beats,

  // load stream port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,

  // curve partition
  output logic         curve_ld_valid,
  input  logic         curve_ld_ready,
  output logic [255:0] curve_ld_data
);

  localparam logic [1:0] OP_ABORT = 2'd1;

  // BEAT WINDOW
  // The skid buffer alone would take beats outside a load. The port is opened
  // for exactly the beats of the load, counted from the rise of the loading
  // flag, and closed by an abort. Beats still held when loading falls are
  // dropped, so an aborted load leaves nothing behind for the next one.
  logic       loading_before;
  logic [8:0] beats_left;
  logic       load_start;
  logic       abort_taken;
  logic       window;
  logic       skid_ready;
  logic       beat_accepted;

  assign load_start = core_loading && !loading_before;
  assign abort_taken = cmd_valid && (cmd_op == OP_ABORT);
  assign window = (beats_left != 9'd0) && rst_sync_n;
  assign ld_ready = skid_ready && window;
  assign beat_accepted = ld_valid && ld_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_before <= 1'b0;
      beats_left <= '0;
    end else begin
      loading_before <= core_loading;
      if (!core_ready || !core_loading || abort_taken) begin
        beats_left <= '0;
      end else if (load_start) begin
        beats_left <= {1'b0, cfg_ld_beats} + 9'd1;
      end else if (beat_accepted) begin
        beats_left <= beats_left - 9'd1;
      end
    end
  end

  // SKID BUFFER
  bse_skid #(
    .WIDTH (256)
  ) u_skid (
    .clk (clk),
    .rst_n (rst_n),
    .clear (!core_loading),
    .in_valid (ld_valid && window),
    .in_ready (skid_ready),
    .in_data (ld_data),
    .out_valid (curve_ld_valid),
    .out_ready (curve_ld_ready),
    .out_data (curve_ld_data)
  );

endmodule
