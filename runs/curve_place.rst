Curve placement and the scan-enable tree
========================================

The first placement of the curve partition missed by 23 ps, with most failing endpoints on the SE pins of scan flops. ``repair_design`` had strung wire buffers along ``scan_en``, which reaches 3,123 flops across a 245 um column, and one buffer alone took 221 ps::

   WNS -23.0 ps, TNS -516.9 ps
   SE arrival 819.6 ps at the worst scan flop

The scan-enable tree is now built in flow/scan_swap.tcl by location, in clusters of 24 flops and then 12, before timing repair. The SE arrival fell to 602.4 ps. With a second ``repair_timing`` after legalization the partition reached -2.5 ps and -14.3 ps of TNS. Tighter fanout limits instead (``set_max_fanout`` 16 or 32) made it worse before repair (-186 and -228 ps).

The final placement of this stage::

   worst_slack_ps -4.1
   tns_ps -15.2
   utilization_pct 51.9
   cells_without_buffers_ties_taps 17337

The worst paths are the node pipe's snode x t product (``u_node_pipe.shift_time[3]`` to ``u_node_pipe.prod_low[20]``, -4.1 ps) and the result unit's 56-bit sum (``u_result.sum_pnl[1]`` to ``u_result.sum[35]``, -1.7 ps). Both are a plain register-to-register stage, within the -45 ps allowed at placement, and are left to repair after the clock tree.
