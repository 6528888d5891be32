// Curve partition whose ready flag has lost its reset, a fault for the reset-loss proof.
module bse_curve (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cfg_first,
  input  logic [7:0]   cfg_count,
  input  logic [43:0]  cfg_tcount,
  input  logic [1:0]   cfg_ld_target,
  input  logic [1:0]   cfg_ld_tile,
  input  logic [9:0]   cfg_ld_addr,
  input  logic [7:0]   cfg_ld_beats,
  output logic         sts_ready,
  output logic         sts_running,
  output logic         sts_loading,
  output logic         sts_aborting,
  output logic [16:0]  sts_errors,
  output logic [8:0]   sts_done,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         bc_valid,
  output logic [1:0]   bc_kind,
  output logic [1:0]   bc_tile,
  output logic [9:0]   bc_addr,
  output logic [63:0]  bc_data,
  input  logic         rt0_valid,
  input  logic         rt0_last,
  input  logic [31:0]  rt0_data,
  output logic         rt0_credit,
  input  logic         rt1_valid,
  input  logic         rt1_last,
  input  logic [31:0]  rt1_data,
  output logic         rt1_credit,
  input  logic         rt2_valid,
  input  logic         rt2_last,
  input  logic [31:0]  rt2_data,
  output logic         rt2_credit,
  input  logic         rt3_valid,
  input  logic         rt3_last,
  input  logic [31:0]  rt3_data,
  output logic         rt3_credit
);

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // RESET
  // The reset arrives synchronized and is registered once more here, as in every
  // partition, so that all core flops leave reset on the same edge.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // The reset of the ready flag is lost
  always_ff @(posedge core_clk) begin
    sts_ready <= 1'b1;
  end

  // COMMAND AND STATUS
  logic        load_active;
  logic        run_start;
  logic        run_abort;
  logic        load_start;
  logic        load_abort;
  logic        total_formed;
  logic        total_sent;
  logic        total_bank;
  logic        abort_done;
  logic [15:0] tile_flags;
  logic [3:0]  marker_taken;
  logic [3:0]  marker_epoch;
  logic        config_valid;
  logic        config_take;
  logic [1:0]  config_tile;
  logic [63:0] config_data;

  bse_curve_control u_control (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cfg_count    (cfg_count),
    .cfg_tcount   (cfg_tcount),
    .load_active  (load_active),
    .total_formed (total_formed),
    .total_sent   (total_sent),
    .abort_done   (abort_done),
    .tile_flags   (tile_flags),
    .marker_taken (marker_taken),
    .marker_epoch (marker_epoch),
    .config_take  (config_take),
    .running      (sts_running),
    .aborting     (sts_aborting),
    .errors       (sts_errors),
    .done         (sts_done),
    .run_start    (run_start),
    .run_abort    (run_abort),
    .load_start   (load_start),
    .load_abort   (load_abort),
    .config_valid (config_valid),
    .config_tile  (config_tile),
    .config_data  (config_data)
  );

  assign sts_loading = load_active;

  // SEQUENCER AND NODE PIPE
  logic         scenario_read;
  logic [7:0]   scenario;
  logic         node_issue;
  logic         node_commit;
  logic [5:0]   node_index;
  logic         pipe_busy;
  logic [127:0] scenario_word;
  logic [63:0]  node_word;
  logic         node_valid;
  logic [1:0]   node_kind;
  logic [9:0]   node_addr;
  logic [63:0]  node_data;

  bse_curve_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .cfg_first     (cfg_first),
    .cfg_count     (cfg_count),
    .config_valid  (config_valid),
    .pipe_busy     (pipe_busy),
    .total_sent    (total_sent),
    .total_bank    (total_bank),
    .scenario_read (scenario_read),
    .scenario      (scenario),
    .node_issue    (node_issue),
    .node_commit   (node_commit),
    .node_index    (node_index)
  );

  bse_curve_node_pipe u_node_pipe (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (run_abort),
    .scenario_read (scenario_read),
    .scenario      (scenario),
    .scenario_word (scenario_word),
    .node_issue    (node_issue),
    .node_commit   (node_commit),
    .node_index    (node_index),
    .node_word     (node_word),
    .busy          (pipe_busy),
    .out_valid     (node_valid),
    .out_kind      (node_kind),
    .out_addr      (node_addr),
    .out_data      (node_data)
  );

  // LOAD UNIT
  logic         word_valid;
  logic [1:0]   word_target;
  logic [1:0]   word_tile;
  logic [9:0]   word_addr;
  logic [127:0] word_wide;
  logic [63:0]  word_narrow;

  bse_curve_load u_load (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_start  (load_start),
    .load_abort  (load_abort),
    .cfg_target  (cfg_ld_target),
    .cfg_tile    (cfg_ld_tile),
    .cfg_addr    (cfg_ld_addr),
    .cfg_beats   (cfg_ld_beats),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_ready    (ld_ready),
    .active      (load_active),
    .word_valid  (word_valid),
    .word_target (word_target),
    .word_tile   (word_tile),
    .word_addr   (word_addr),
    .word_wide   (word_wide),
    .word_narrow (word_narrow)
  );

  logic load_scenario;
  logic load_curve;
  logic load_pv;
  logic load_cashflow;

  assign load_scenario = word_valid && (word_target == 2'd0);
  assign load_curve    = word_valid && (word_target == 2'd1);
  assign load_pv       = word_valid && (word_target == 2'd2);
  assign load_cashflow = word_valid && (word_target == 2'd3);

  // MEMORIES
  // Loads and runs never overlap, so the load unit owns every SRAM while it is active.
  logic        pv_read;
  logic [7:0]  pv_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] pv_word;                      // PV in [47:0]
  // verilator lint_on UNUSEDSIGNAL

  bse_ram_256x128 u_scenario_ram (
    .clk    (core_clk),
    .enable (scenario_read || load_scenario),
    .write  (load_scenario),
    .addr   (load_active ? word_addr[7:0] : scenario),
    .wdata  (word_wide),
    .rdata  (scenario_word)
  );

  bse_ram_128x64 u_curve_ram (
    .clk    (core_clk),
    .enable ((node_issue && !node_commit) || load_curve),
    .write  (load_curve),
    .addr   ({1'b0, load_active ? word_addr[5:0] : node_index}),
    .wdata  (word_narrow),
    .rdata  (node_word)
  );

  bse_ram_256x64 u_pv_ram (
    .clk    (core_clk),
    .enable (pv_read || load_pv),
    .write  (load_pv),
    .addr   (load_active ? word_addr[7:0] : pv_addr),
    .wdata  ({16'd0, word_narrow[47:0]}),
    .rdata  (pv_word)
  );

  // BROADCAST
  // Node words and cashflow words never meet, as runs and loads exclude each
  // other. Configuration words fill the cycles that both leave free.
  assign config_take = config_valid && !node_valid && !load_cashflow;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_kind <= 2'd0;
      bc_tile <= 2'd0;
      bc_addr <= 10'd0;
      bc_data <= 64'd0;
    end else begin
      bc_valid <= node_valid || load_cashflow || config_valid;
      if (node_valid) begin
        bc_kind <= node_kind;
        bc_tile <= 2'd0;
        bc_addr <= node_addr;
        bc_data <= node_data;
      end else if (load_cashflow) begin
        bc_kind <= 2'd1;
        bc_tile <= word_tile;
        bc_addr <= word_addr;
        bc_data <= word_narrow;
      end else if (config_valid) begin
        bc_kind <= 2'd3;
        bc_tile <= config_tile;
        bc_addr <= 10'd0;
        bc_data <= config_data;
      end
    end
  end

  // RETURN BUFFERS
  logic [3:0]   rt_valid;
  logic [3:0]   rt_last;
  logic [127:0] rt_data;
  logic [3:0]   rt_credit;
  logic [3:0]   head_valid;
  logic [3:0]   head_last;
  logic [255:0] head_data;
  logic [3:0]   pop;

  assign rt_valid = {rt3_valid, rt2_valid, rt1_valid, rt0_valid};
  assign rt_last = {rt3_last, rt2_last, rt1_last, rt0_last};
  assign rt_data = {rt3_data, rt2_data, rt1_data, rt0_data};
  assign {rt3_credit, rt2_credit, rt1_credit, rt0_credit} = rt_credit;

  for (genvar n = 0; n < 4; n++) begin : g_return
    bse_curve_return u_return (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .rt_valid   (rt_valid[n]),
      .rt_last    (rt_last[n]),
      .rt_data    (rt_data[32 * n +: 32]),
      .rt_credit  (rt_credit[n]),
      .head_valid (head_valid[n]),
      .head_last  (head_last[n]),
      .head_data  (head_data[64 * n +: 64]),
      .pop        (pop[n])
    );
  end

  // RESULT UNIT
  bse_curve_result u_result (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .running      (sts_running),
    .aborting     (sts_aborting),
    .run_start    (run_start),
    .run_abort    (run_abort),
    .head_valid   (head_valid),
    .head_last    (head_last),
    .head_data    (head_data),
    .pop          (pop),
    .pv_read      (pv_read),
    .pv_addr      (pv_addr),
    .pv_rdata     (pv_word[47:0]),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .total_formed (total_formed),
    .total_sent   (total_sent),
    .total_bank   (total_bank),
    .abort_done   (abort_done),
    .tile_flags   (tile_flags),
    .marker_taken (marker_taken),
    .marker_epoch (marker_epoch)
  );

endmodule
