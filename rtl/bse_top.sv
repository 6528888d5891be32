// Top level of the bond scenario engine.
module bse_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // load stream
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,

  // result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic core_rst_station_n;
  logic core_rst_cmd_n;
  logic core_rst_load_n;
  logic [1:0] core_rst_result_n;
  logic [3:0] core_rst_return_n;
  logic fab_rst_sync_n;

  bse_reset_sync u_core_reset_sync (
    .clk (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n (core_rst_sync_n)
  );

  bse_reset_sync u_fab_reset_sync (
    .clk (fab_clk),
    .rst_async_n (fab_rst_n),
    .test_mode (test_mode),
    .rst_n (fab_rst_sync_n)
  );

  // The partitions register core_rst_n once more inside, so the top's own
  // core flops take their reset one stage after the station. Every core flop
  // then leaves reset on the same edge.
  always_ff @(posedge core_clk) core_rst_station_n <= core_rst_sync_n;

  // LOCAL RESETS
  // Each unit of the top has a copy of the local stage of its own, placed
  // beside it, since a single local flop fanned out across the die. The
  // copies are kept, or synthesis would merge them back into one.
  (* keep *) always_ff @(posedge core_clk) core_rst_cmd_n <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_load_n <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_result_n[0] <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_result_n[1] <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_return_n[0] <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_return_n[1] <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_return_n[2] <= core_rst_station_n;
  (* keep *) always_ff @(posedge core_clk) core_rst_return_n[3] <= core_rst_station_n;

  // AHB SLAVE
  logic        fab_ready;
  logic        fab_running;
  logic        fab_loading;
  logic        fab_aborting;
  logic [16:0] fab_errors;
  logic [8:0]  fab_done;
  logic        fab_pending;
  logic        command_open;
  logic [1:0]  command_op;
  logic [7:0]  run_first;
  logic [7:0]  run_count;
  logic [1:0]  load_target;
  logic [1:0]  load_tile;
  logic [9:0]  load_addr;
  logic [7:0]  load_beats;
  logic [43:0] tcount;

  bse_ahb_slave u_ahb_slave (
    .clk (fab_clk),
    .rst_n (fab_rst_sync_n),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp),
    .core_ready (fab_ready),
    .core_running (fab_running),
    .core_loading (fab_loading),
    .core_aborting (fab_aborting),
    .core_errors (fab_errors),
    .core_done (fab_done),
    .pending (fab_pending),
    .command_open (command_open),
    .command_op (command_op),
    .run_first (run_first),
    .run_count (run_count),
    .load_target (load_target),
    .load_tile (load_tile),
    .load_addr (load_addr),
    .load_beats (load_beats),
    .tcount (tcount)
  );

  // COMMAND CROSSING
  logic        request;
  logic [1:0]  request_op;
  logic        acknowledge;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [8:0]  snapshot;
  logic        core_ready;
  logic        core_running;
  logic        core_loading;
  logic        core_aborting;
  logic [16:0] core_errors;

  bse_cmd_fabric u_cmd_fabric (
    .clk (fab_clk),
    .rst_n (fab_rst_sync_n),
    .command_open (command_open),
    .command_op (command_op),
    .request (request),
    .request_op (request_op),
    .core_acknowledge (acknowledge),
    .snapshot_request (snapshot_request),
    .core_snapshot_acknowledge (snapshot_acknowledge),
    .core_snapshot (snapshot),
    .core_ready (core_ready),
    .core_running (core_running),
    .core_loading (core_loading),
    .core_aborting (core_aborting),
    .core_errors (core_errors),
    .ready (fab_ready),
    .running (fab_running),
    .loading (fab_loading),
    .aborting (fab_aborting),
    .errors (fab_errors),
    .done (fab_done),
    .pending (fab_pending)
  );

  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [7:0]   cfg_first;
  logic [7:0]   cfg_count;
  logic [43:0]  cfg_tcount;
  logic [1:0]   cfg_ld_target;
  logic [1:0]   cfg_ld_tile;
  logic [9:0]   cfg_ld_addr;
  logic [7:0]   cfg_ld_beats;
  logic         sts_ready;
  logic         sts_running;
  logic         sts_loading;
  logic         sts_aborting;
  logic [16:0]  sts_errors;
  logic [8:0]   sts_done;

  bse_cmd_core u_cmd_core (
    .clk (core_clk),
    .rst_n (core_rst_cmd_n),
    .fab_rst_n (fab_rst_n),
    .test_mode (test_mode),
    .request (request),
    .request_op (request_op),
    .run_first (run_first),
    .run_count (run_count),
    .load_target (load_target),
    .load_tile (load_tile),
    .load_addr (load_addr),
    .load_beats (load_beats),
    .tcount (tcount),
    .acknowledge (acknowledge),
    .snapshot_request (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot (snapshot),
    .cmd_valid (cmd_valid),
    .cmd_op (cmd_op),
    .cfg_first (cfg_first),
    .cfg_count (cfg_count),
    .cfg_tcount (cfg_tcount),
    .cfg_ld_target (cfg_ld_target),
    .cfg_ld_tile (cfg_ld_tile),
    .cfg_ld_addr (cfg_ld_addr),
    .cfg_ld_beats (cfg_ld_beats),
    .sts_ready (sts_ready),
    .sts_running (sts_running),
    .sts_loading (sts_loading),
    .sts_aborting (sts_aborting),
    .sts_errors (sts_errors),
    .sts_done (sts_done),
    .core_ready (core_ready),
    .core_running (core_running),
    .core_loading (core_loading),
    .core_aborting (core_aborting),
    .core_errors (core_errors)
  );

  // LOAD STATION
  logic         curve_ld_valid;
  logic         curve_ld_ready;
  logic [255:0] curve_ld_data;

  bse_top_load_station u_load_station (
    .clk (core_clk),
    .rst_n (core_rst_load_n),
    .rst_sync_n (core_rst_sync_n),
    .core_ready (core_ready),
    .core_loading (core_loading),
    .cmd_valid (cmd_valid),
    .cmd_op (cmd_op),
    .cfg_ld_beats (cfg_ld_beats),
    .ld_valid (ld_valid),
    .ld_ready (ld_ready),
    .ld_data (ld_data),
    .curve_ld_valid (curve_ld_valid),
    .curve_ld_ready (curve_ld_ready),
    .curve_ld_data (curve_ld_data)
  );

  // RESULT STATIONS
  // res_valid is gated by the synchronized reset directly, so it falls within
  // three cycles of core_rst_n, two cycles before the stations are cleared.
  logic        curve_res_valid;
  logic        curve_res_ready;
  logic        curve_res_last;
  logic [63:0] curve_res_data;
  logic        result_middle_valid;
  logic        result_middle_ready;
  logic [64:0] result_middle_data;
  logic        result_valid;

  bse_skid #(
    .WIDTH (65)
  ) u_result_station0 (
    .clk (core_clk),
    .rst_n (core_rst_result_n[0]),
    .clear (1'b0),
    .in_valid (curve_res_valid),
    .in_ready (curve_res_ready),
    .in_data ({curve_res_last, curve_res_data}),
    .out_valid (result_middle_valid),
    .out_ready (result_middle_ready),
    .out_data (result_middle_data)
  );

  bse_skid #(
    .WIDTH (65)
  ) u_result_station1 (
    .clk (core_clk),
    .rst_n (core_rst_result_n[1]),
    .clear (1'b0),
    .in_valid (result_middle_valid),
    .in_ready (result_middle_ready),
    .in_data (result_middle_data),
    .out_valid (result_valid),
    .out_ready (res_ready && core_rst_sync_n),
    .out_data ({res_last, res_data})
  );

  assign res_valid = result_valid && core_rst_sync_n;

  // CURVE PARTITION
  logic        bc_valid;
  logic [1:0]  bc_kind;
  logic [1:0]  bc_tile;
  logic [9:0]  bc_addr;
  logic [63:0] bc_data;
  logic [3:0]  curve_rt_valid;
  logic [3:0]  curve_rt_last;
  logic [31:0] curve_rt_data [4];
  logic [3:0]  curve_rt_credit;
  logic [3:0]  curve_scan_out;

  bse_curve u_curve (
    .core_clk (core_clk),
    .core_rst_n (core_rst_station_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in[3:0]),
    .scan_out (curve_scan_out),
    .cmd_valid (cmd_valid),
    .cmd_op (cmd_op),
    .cfg_first (cfg_first),
    .cfg_count (cfg_count),
    .cfg_tcount (cfg_tcount),
    .cfg_ld_target (cfg_ld_target),
    .cfg_ld_tile (cfg_ld_tile),
    .cfg_ld_addr (cfg_ld_addr),
    .cfg_ld_beats (cfg_ld_beats),
    .sts_ready (sts_ready),
    .sts_running (sts_running),
    .sts_loading (sts_loading),
    .sts_aborting (sts_aborting),
    .sts_errors (sts_errors),
    .sts_done (sts_done),
    .ld_valid (curve_ld_valid),
    .ld_data (curve_ld_data),
    .ld_ready (curve_ld_ready),
    .res_valid (curve_res_valid),
    .res_last (curve_res_last),
    .res_data (curve_res_data),
    .res_ready (curve_res_ready),
    .bc_valid (bc_valid),
    .bc_kind (bc_kind),
    .bc_tile (bc_tile),
    .bc_addr (bc_addr),
    .bc_data (bc_data),
    .rt0_valid (curve_rt_valid[0]),
    .rt0_last (curve_rt_last[0]),
    .rt0_data (curve_rt_data[0]),
    .rt0_credit (curve_rt_credit[0]),
    .rt1_valid (curve_rt_valid[1]),
    .rt1_last (curve_rt_last[1]),
    .rt1_data (curve_rt_data[1]),
    .rt1_credit (curve_rt_credit[1]),
    .rt2_valid (curve_rt_valid[2]),
    .rt2_last (curve_rt_last[2]),
    .rt2_data (curve_rt_data[2]),
    .rt2_credit (curve_rt_credit[2]),
    .rt3_valid (curve_rt_valid[3]),
    .rt3_last (curve_rt_last[3]),
    .rt3_data (curve_rt_data[3]),
    .rt3_credit (curve_rt_credit[3])
  );

  // RETURN STATIONS AND TILES
  // Scan chain k runs through the tiles in the order 0, 1, 3, 2, which keeps
  // each hop between neighbouring tiles and out of the spine.
  logic [3:0]  tile_rt_valid;
  logic [3:0]  tile_rt_last;
  logic [31:0] tile_rt_data [4];
  logic [3:0]  tile_rt_credit;
  logic [3:0]  tile0_scan_out;
  logic [3:0]  tile1_scan_out;
  logic [3:0]  tile3_scan_out;
  logic [3:0]  tile2_scan_out;

  bse_return_station u_return_station0 (
    .clk (core_clk),
    .rst_n (core_rst_return_n[0]),
    .tile_rt_valid (tile_rt_valid[0]),
    .tile_rt_last (tile_rt_last[0]),
    .tile_rt_data (tile_rt_data[0]),
    .tile_rt_credit (tile_rt_credit[0]),
    .curve_rt_valid (curve_rt_valid[0]),
    .curve_rt_last (curve_rt_last[0]),
    .curve_rt_data (curve_rt_data[0]),
    .curve_rt_credit (curve_rt_credit[0])
  );

  bse_return_station u_return_station1 (
    .clk (core_clk),
    .rst_n (core_rst_return_n[1]),
    .tile_rt_valid (tile_rt_valid[1]),
    .tile_rt_last (tile_rt_last[1]),
    .tile_rt_data (tile_rt_data[1]),
    .tile_rt_credit (tile_rt_credit[1]),
    .curve_rt_valid (curve_rt_valid[1]),
    .curve_rt_last (curve_rt_last[1]),
    .curve_rt_data (curve_rt_data[1]),
    .curve_rt_credit (curve_rt_credit[1])
  );

  bse_return_station u_return_station2 (
    .clk (core_clk),
    .rst_n (core_rst_return_n[2]),
    .tile_rt_valid (tile_rt_valid[2]),
    .tile_rt_last (tile_rt_last[2]),
    .tile_rt_data (tile_rt_data[2]),
    .tile_rt_credit (tile_rt_credit[2]),
    .curve_rt_valid (curve_rt_valid[2]),
    .curve_rt_last (curve_rt_last[2]),
    .curve_rt_data (curve_rt_data[2]),
    .curve_rt_credit (curve_rt_credit[2])
  );

  bse_return_station u_return_station3 (
    .clk (core_clk),
    .rst_n (core_rst_return_n[3]),
    .tile_rt_valid (tile_rt_valid[3]),
    .tile_rt_last (tile_rt_last[3]),
    .tile_rt_data (tile_rt_data[3]),
    .tile_rt_credit (tile_rt_credit[3]),
    .curve_rt_valid (curve_rt_valid[3]),
    .curve_rt_last (curve_rt_last[3]),
    .curve_rt_data (curve_rt_data[3]),
    .curve_rt_credit (curve_rt_credit[3])
  );

  bse_tile u_tile0 (
    .core_clk (core_clk),
    .core_rst_n (core_rst_station_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (curve_scan_out),
    .scan_out (tile0_scan_out),
    .tile_id (2'd0),
    .bc_valid (bc_valid),
    .bc_kind (bc_kind),
    .bc_tile (bc_tile),
    .bc_addr (bc_addr),
    .bc_data (bc_data),
    .rt_valid (tile_rt_valid[0]),
    .rt_last (tile_rt_last[0]),
    .rt_data (tile_rt_data[0]),
    .rt_credit (tile_rt_credit[0])
  );

  bse_tile u_tile1 (
    .core_clk (core_clk),
    .core_rst_n (core_rst_station_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (tile0_scan_out),
    .scan_out (tile1_scan_out),
    .tile_id (2'd1),
    .bc_valid (bc_valid),
    .bc_kind (bc_kind),
    .bc_tile (bc_tile),
    .bc_addr (bc_addr),
    .bc_data (bc_data),
    .rt_valid (tile_rt_valid[1]),
    .rt_last (tile_rt_last[1]),
    .rt_data (tile_rt_data[1]),
    .rt_credit (tile_rt_credit[1])
  );

  bse_tile u_tile3 (
    .core_clk (core_clk),
    .core_rst_n (core_rst_station_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (tile1_scan_out),
    .scan_out (tile3_scan_out),
    .tile_id (2'd3),
    .bc_valid (bc_valid),
    .bc_kind (bc_kind),
    .bc_tile (bc_tile),
    .bc_addr (bc_addr),
    .bc_data (bc_data),
    .rt_valid (tile_rt_valid[3]),
    .rt_last (tile_rt_last[3]),
    .rt_data (tile_rt_data[3]),
    .rt_credit (tile_rt_credit[3])
  );

  bse_tile u_tile2 (
    .core_clk (core_clk),
    .core_rst_n (core_rst_station_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (tile3_scan_out),
    .scan_out (tile2_scan_out),
    .tile_id (2'd2),
    .bc_valid (bc_valid),
    .bc_kind (bc_kind),
    .bc_tile (bc_tile),
    .bc_addr (bc_addr),
    .bc_data (bc_data),
    .rt_valid (tile_rt_valid[2]),
    .rt_last (tile_rt_last[2]),
    .rt_data (tile_rt_data[2]),
    .rt_credit (tile_rt_credit[2])
  );

  // SCAN
  // Chain 4 holds the fabric flops and is stitched by the scan insertion step.
  logic unused_scan_in;

  assign unused_scan_in = scan_in[4];
  assign scan_out[3:0] = tile2_scan_out;
  assign scan_out[4] = 1'b0;

endmodule
