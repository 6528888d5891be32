// Tile partition: cashflow banks, curve table and the valuation pipe of one quarter of the book.
module bse_tile #(
  parameter int SLOTS = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic [1:0]  tile_id,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [1:0]  bc_tile,
  input  logic [9:0]  bc_addr,
  input  logic [63:0] bc_data,
  output logic        rt_valid,
  output logic        rt_last,
  output logic [31:0] rt_data,
  input  logic        rt_credit
);

  localparam int FIFO_DEPTH = 16;
  localparam int LAST = 16;                          // lookup stage, accumulate follows

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // RESET
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // BROADCAST
  logic        table_write;
  logic [6:0]  table_addr;
  logic [63:0] table_data;
  logic        bank_write;
  logic [9:0]  bank_index;
  logic [63:0] bank_data;
  logic        commit;
  logic [7:0]  commit_scenario;
  logic        start;
  logic        abort;
  logic        clear;
  logic        clear_epoch;
  logic [10:0] count;

  bse_tile_receive u_receive (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_id         (tile_id),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_tile         (bc_tile),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .bank_write      (bank_write),
    .bank_index      (bank_index),
    .bank_data       (bank_data),
    .commit          (commit),
    .commit_scenario (commit_scenario),
    .start           (start),
    .abort           (abort),
    .clear           (clear),
    .clear_epoch     (clear_epoch),
    .count           (count)
  );

  // ISSUE
  logic       issue;
  logic       issue_cashflow;
  logic       issue_end;
  logic       issue_abort;
  logic [7:0] issue_scenario;
  logic [9:0] issue_index;
  logic       release_read;
  logic       release_drop;
  logic       release_sent;

  bse_tile_issue #(
    .DEPTH (FIFO_DEPTH)
  ) u_issue (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .commit          (commit),
    .commit_scenario (commit_scenario),
    .start           (start),
    .abort           (abort),
    .count           (count),
    .release_read    (release_read),
    .release_drop    (release_drop),
    .release_sent    (release_sent),
    .issue           (issue),
    .issue_cashflow  (issue_cashflow),
    .issue_end       (issue_end),
    .issue_abort     (issue_abort),
    .issue_scenario  (issue_scenario),
    .issue_index     (issue_index)
  );

  // CASHFLOW BANKS
  logic        bank_read;
  logic [63:0] bank_rdata [4];

  assign bank_read = issue && issue_cashflow;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = bank_write && (bank_index[9:8] == 2'(bank));
    assign read_here = bank_read && (issue_index[9:8] == 2'(bank));

    bse_ram_256x64 u_bank (
      .clk    (core_clk),
      .enable (write_here || read_here),
      .write  (write_here),
      .addr   (write_here ? bank_index[7:0] : issue_index[7:0]),
      .wdata  (bank_data),
      .rdata  (bank_rdata[bank])
    );
  end

  // PIPE CLOCK
  logic pipe_clk;
  logic pipe_busy;
  logic accum_busy;

  bse_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (issue || pipe_busy || accum_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // TOKEN PIPE
  // Each stage carries {valid, cashflow, end of scenario, abort} with the fields that later stages use.
  logic [3:0]  control_q [1:LAST];
  logic [7:0]  scenario_q [1:LAST];
  logic [1:0]  bank_q;
  logic [63:0] cashflow_q;
  logic [7:0]  tag_q [3:LAST];
  logic        first_q [3:LAST];
  logic        last_q [3:LAST];
  logic [31:0] amount_q [3:15];
  logic [15:0] offset_q;

  always_comb begin
    pipe_busy = 1'b0;
    for (int stage = 1; stage <= LAST; stage++) begin
      pipe_busy = pipe_busy || control_q[stage][3];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        control_q[stage] <= 4'd0;
      end
    end else begin
      control_q[1] <= {issue, issue_cashflow, issue_end, issue_abort} & {4{issue}};
      for (int stage = 2; stage <= LAST; stage++) begin
        control_q[stage] <= control_q[stage-1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    scenario_q[1] <= issue_scenario;
    bank_q <= issue_index[9:8];
    for (int stage = 2; stage <= LAST; stage++) begin
      scenario_q[stage] <= scenario_q[stage-1];
    end

    cashflow_q <= bank_rdata[bank_q];

    amount_q[3] <= cashflow_q[63:32];
    offset_q <= cashflow_q[25:10];
    tag_q[3] <= cashflow_q[9:2];
    first_q[3] <= cashflow_q[1];
    last_q[3] <= cashflow_q[0];
    for (int stage = 4; stage <= LAST; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
      first_q[stage] <= first_q[stage-1];
      last_q[stage] <= last_q[stage-1];
    end
    for (int stage = 4; stage <= 15; stage++) begin
      amount_q[stage] <= amount_q[stage-1];
    end
  end

  // A cashflow that turns out not to close a bond gives back its FIFO reservation.
  assign release_read = control_q[2][3] && control_q[2][2] && !cashflow_q[0];

  // CURVE TABLE
  logic [63:0] pair;

  bse_regfile_128x64 u_table (
    .clk        (core_clk),
    .write      (table_write),
    .write_addr (table_addr),
    .write_data (table_data),
    .read       (control_q[2][3] && control_q[2][2]),
    .read_addr  ({scenario_q[2][0], cashflow_q[31:26]}),
    .read_data  (pair)
  );

  // INTERPOLATION
  logic [8:0]         offset_one;
  logic [8:0]         offset_two;
  logic [8:0]         offset_negative;
  logic [8:0]         offset_one_q;
  logic [8:0]         offset_two_q;
  logic [8:0]         offset_negative_q;
  logic signed [31:0] log_df_q;
  logic signed [31:0] step_q;
  logic signed [31:0] x;

  bse_tile_booth_encode #(
    .WIDTH (16)
  ) u_offset_encode (
    .multiplier (offset_q),
    .one        (offset_one),
    .two        (offset_two),
    .negative   (offset_negative)
  );

  always_ff @(posedge pipe_clk) begin
    offset_one_q <= offset_one;
    offset_two_q <= offset_two;
    offset_negative_q <= offset_negative;
    log_df_q <= pair[63:32];
    step_q <= pair[31:0];
  end

  bse_tile_interp u_interp (
    .clk             (pipe_clk),
    .log_df          (log_df_q),
    .step            (step_q),
    .offset_one      (offset_one_q),
    .offset_two      (offset_two_q),
    .offset_negative (offset_negative_q),
    .x               (x)
  );

  // EXPONENTIAL
  logic [12:0] df_one;
  logic [12:0] df_two;
  logic [12:0] df_negative;

  bse_tile_exp u_exp (
    .clk         (pipe_clk),
    .x           (x),
    .df_one      (df_one),
    .df_two      (df_two),
    .df_negative (df_negative)
  );

  // SCALE
  logic signed [37:0] value;

  bse_tile_scale u_scale (
    .clk         (pipe_clk),
    .df_one      (df_one),
    .df_two      (df_two),
    .df_negative (df_negative),
    .amount      (amount_q[15]),
    .value       (value)
  );

  // ACCUMULATE
  logic        result_write;
  logic [63:0] result_data;
  logic        marker_write;
  logic [63:0] marker_data;

  bse_tile_accum #(
    .SLOTS (SLOTS)
  ) u_accum (
    .clk             (core_clk),
    .pipe_clk        (pipe_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear_slots     (start),
    .clear_flags     (clear),
    .clear_epoch     (clear_epoch),
    .lookup_valid    (control_q[LAST][3]),
    .lookup_cashflow (control_q[LAST][2]),
    .lookup_end      (control_q[LAST][1]),
    .lookup_abort    (control_q[LAST][0]),
    .lookup_scenario (scenario_q[LAST]),
    .lookup_tag      (tag_q[LAST]),
    .lookup_first    (first_q[LAST]),
    .lookup_last     (last_q[LAST]),
    .value           (value),
    .busy            (accum_busy),
    .release_drop    (release_drop),
    .result_write    (result_write),
    .result_data     (result_data),
    .marker_write    (marker_write),
    .marker_data     (marker_data)
  );

  // RESULT FIFO AND RETURN
  logic        head_valid;
  logic [64:0] head_data;

  bse_tile_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_write  (result_write || marker_write),
    .first_data   (result_write ? {1'b0, result_data} : {1'b1, marker_data}),
    .second_write (result_write && marker_write),
    .second_data  ({1'b1, marker_data}),
    .pop          (release_sent),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  bse_tile_return u_return (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (release_sent),
    .rt_credit  (rt_credit),
    .rt_valid   (rt_valid),
    .rt_last    (rt_last),
    .rt_data    (rt_data)
  );

endmodule
