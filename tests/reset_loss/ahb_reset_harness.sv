module ahb_reset_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        core_ready,
  input logic        core_running,
  input logic        core_loading,
  input logic        core_aborting,
  input logic [16:0] core_errors,
  input logic [8:0]  core_done,
  input logic        pending
);

  localparam logic [2:0] IDLE = 3'd0;

  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        command_open;
  logic [1:0]  command_op;
  logic [7:0]  run_first;
  logic [7:0]  run_count;
  logic [1:0]  load_target;
  logic [1:0]  load_tile;
  logic [9:0]  load_addr;
  logic [7:0]  load_beats;
  logic [43:0] tcount;
  logic [2:0]  state;                      // exposed by the proof script
  logic        error_second;               // exposed by the proof script

  bse_ahb_slave dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_ready    (core_ready),
    .core_running  (core_running),
    .core_loading  (core_loading),
    .core_aborting (core_aborting),
    .core_errors   (core_errors),
    .core_done     (core_done),
    .pending       (pending),
    .command_open  (command_open),
    .command_op    (command_op),
    .run_first     (run_first),
    .run_count     (run_count),
    .load_target   (load_target),
    .load_tile     (load_tile),
    .load_addr     (load_addr),
    .load_beats    (load_beats),
    .tcount        (tcount),
    .state         (state),
    .error_second  (error_second)
  );

  // RESET SEEN
  // reset_seen: rst_n was low at the last edge; reset_held: at the last two.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    reset_held <= !rst_n && reset_seen;
  end

  // RESET VALUES
  // Every register starts free, so one edge with rst_n low must bring each
  // to its reset value whatever it held and whatever the bus does.
  always_comb begin
    if (reset_seen) begin
      assert (state == IDLE);
      assert (run_first == 8'd0);
      assert (run_count == 8'd0);
      assert (load_target == 2'd0);
      assert (load_tile == 2'd0);
      assert (load_addr == 10'd0);
      assert (load_beats == 8'd0);
      assert (tcount == 44'd0);
    end
  end

  // SECOND ERROR CYCLE
  // The second ERROR cycle's register has no reset, so that a response whose
  // first cycle ends on the edge at which the reset acts still gets its second
  // cycle. Its input is low in reset, so a second edge with rst_n low must
  // clear it, and the slave then shows OKAY with HREADYOUT low for as long as
  // the reset lasts.
  always_comb begin
    if (reset_held) begin
      assert (!error_second);
      if (!rst_n) begin
        assert (!ahb_hresp);
        assert (!ahb_hreadyout);
      end
    end
  end

endmodule
