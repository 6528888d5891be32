Tile back end and its first whole sign-off run
==============================================

The placed tile (run 4, ``SLOTS`` 12) was taken through scan stitching, the clock tree, routing, fill and GDS with flow/backend.mk, and then through a whole ``signoff run signoff/bse_tile.toml`` (12 minutes on 8 cores).

The clock tree carries the SRAM clock pins on the register tree. Hold was repaired with both corners loaded after the SDC was read again with ``clock_tree_built`` set.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast (ps)
     - Other
   * - clock tree and repair
     - +7.6
     - +10.0
     - 581 clock buffers, 624 hold buffers, latency 263 ps at SS, clock-pin slew 44 ps
   * - global route
     - +5.9
     - +8.1
     - no overflow
   * - detailed route
     - +5.9
     - +8.1
     - 0 router violations, 0 antenna nets
   * - sign-off, extracted
     - +28.5
     - +4.6
     - utilization 52.2%, SLVT 0.4%

Lines from the sign-off report::

   setup/func/SS     0.028502 ns, u_exp.y_carry_q[19] to u_exp.r_q[16]
   hold/func/SS      0.018556 ns, u_accum.base_q[21] to u_accum.g_slot[1].slot_sum_q[25]
   slew/func/TT      21.676 ps (at most 60), 0 of 4027 pins over
   port_skew/func/SS/core_clk  0.017232 ns (at most 0.04445)
   drop/VDD          0.714 % (at most 1), 5 mV at u_table.u_macro
   total             43.24 mW on the run test=workload, mode func, corner TT
   routing           0 violations, 0 shorts, 0 of 25128 signal nets open
   lvs               0 shorts, 0 of 25130 nets open

The run failed every netlist check on one fault: flow/scan_swap.tcl names the scan-enable buffers like the nets they drive (``scan_enable_0_0``), and Yosys stopped reading the final netlist. With the nets renamed in a scratch copy of the database, a second run of the netlist checks (gatesim, equiv, rtl, crossings, power, ir, parasitics) passed every item. The renaming is not yet in flow/scan_swap.tcl. The only other item that failed was ``test_mode``, an input that the tile does not read, now allowed with its reason and not yet run again. Every other failure in both runs was a row of signoff/pending that no longer covered a failure, and those rows are removed.

Power and drop rest on the fakeram views and the macro powers that the limits state, so they are estimates. The drop was fed over the tile's own M6 pins, and the top's share of the 3% budget is not measured yet.
