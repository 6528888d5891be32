// Fabric copy of DONE at each fabric edge where busy is first seen low.
module bse_done_order_probe (
  input logic       fab_clk,
  input logic       ready,
  input logic       busy,
  input logic [8:0] done,
  input logic [8:0] core_done
);

  longint falls = 0;
  longint late = 0;
  bit busy_before = 0;

  // Registers have settled by the falling edge, so this sees what the rising
  // edge before it left. The core's count is final once the core is idle and
  // no command is pending.
  always @(negedge fab_clk) begin
    if (busy_before && !busy && ready) begin
      falls++;
      if (done != core_done) begin
        late++;
        $display("DONE ORDER late at %0.3f ns: DONE copy %0d, core %0d", $realtime, done, core_done);
      end
    end
    busy_before = busy;
  end

  final begin
    $display("DONE ORDER falls %0d late %0d", falls, late);
  end

endmodule

bind bse_top bse_done_order_probe u_done_order_probe (
  .fab_clk (fab_clk),
  .ready (fab_ready),
  .busy (fab_pending || fab_running || fab_loading || fab_aborting),
  .done (fab_done),
  .core_done (sts_done)
);
