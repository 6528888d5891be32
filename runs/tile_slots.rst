Tile size and first placement
=============================

The number of accumulator slots moves the tile's size most, and the plan sets it at the first synthesis to bring the tile nearest 22,000 cells, buffers and ties aside. The tile was synthesized with ``SLOTS`` at 12, 13 and 16 (flow/synth.tcl, slow corner, ABC at 889 ps), each from the same RTL with only the parameter's default changed.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - All cells
     - Without buffers and ties
   * - 12
     - 23,510
     - 22,000
   * - 13
     - 23,673
     - 22,122
   * - 16
     - 24,060
     - 22,492

A slot costs about 125 cells here. ``SLOTS`` is 12, and the book rule and the reference model follow it.

The outline then came from the area model: 3,286 um2 of synthesized cells, times 1.12 for scan and 1.15 for tree and repair, plus hold buffers on 376 driven SRAM inputs, plus 3,090 um2 of macros, at 56%. That gives a core of 115.6 um, where the plan estimated 106 um, because the synthesized cells average 0.149 um2 against the plan's 0.114.

Placement (``make bse_tile``) from the 5_place report::

   worst_slack_ps 8.9
   tns_ps 0.0
   worst_hold_slack_fast_ps -15.1
   utilization_pct 50.5
   cells_without_buffers_ties_taps 21995
   scan_flops 4027

The worst paths run inside the exponential's squarer (``u_exp.square_carry_q[27]`` to ``u_exp.v_negative_q[7]``, +8.9 ps) and through the one-cycle accumulate (``u_accum.forward_q`` to ``u_accum.sum_q[46]``, +13.2 ps). Hold is not repaired before the clock tree. Utilization rises with the tree, hold buffers and repair towards the 56% of the area model.
