Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second set of cases was found later by reading the plan and the requirements. Each row gives the failing case, its severity, the fix now in the design, and the bench run or flow run that covers it. Bench runs are the ``+test=`` runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A tile's last cashflow (tag 5, ``last``) closes slot k while the next scenario's first cashflow (tag 5) is in lookup. The bypass reports a hit, so the new scenario adds onto the old PV.
     - high
     - An explicit ``first`` bit in the cashflow word. A bypass match on a closing slot counts as a miss and that slot is offered as free.
     - bench ``review``: one bond per tile over back-to-back scenarios, PV checked per scenario
   * - 2. The base PV read is synchronous, so the total, sent when the last end marker is merged, overtakes the last result and is wrong.
     - high
     - End markers travel down the same stages as results. The total is formed at the sum stage.
     - bench ``review``: last end marker merged one and two cycles after the same tile's last result
   * - 3. The FIFO reservation counted every cashflow in flight, so 100 adjacent single-cashflow bonds cost about 92 cycles a scenario.
     - medium
     - Only closing cashflows in flight reserve FIFO space. The throughput rule is stated in the interface and the FIFO depth derived from it.
     - bench ``workload`` (bursts at the rule's limit, prints the scenario figure) and ``review`` (a burst beyond the rule, throttled, results right)
   * - 4. A 2^(k/64) table with a linear correction is accurate to about 2^-14.
     - medium
     - A quadratic correction with a small squarer. DF accuracy stated in the interface. Base PV taken from the bit-exact model.
     - model test (table boundaries and the whole DF path), bench ``workload`` (zero-shift scenario gives zero P&L)
   * - 5. {scenario, tag, PV} fills 64 bits, so an end marker cannot be told from a result.
     - low
     - ``rt_last`` marks both beats of an end marker. Beats are counted from beat 0 after reset at both ends. The broadcast bus is 79 wires.
     - bench ``core_reset``: core reset in mid-message, framing checked after
   * - 6. Core reset alone while the fabric holds a request starts a run that was not asked for. Fabric reset alone can let the core capture a command from clearing registers. A core reset moves a Gray counter by several bits.
     - high
     - The fabric side sees the core's reset state and answers commands with ERROR. The core takes a request only after seeing it low, synchronizes the raw fabric reset and drops untaken commands. The scenario count crosses by a snapshot.
     - bench ``core_reset``, ``fab_reset`` and ``reset_min``: each reset alone in every cycle of the handshake, and an access in the first cycle after each reset
   * - 7. A gated group gets no edge during reset, so its valid bits keep power-up values and stale results leave after reset.
     - high
     - Every clock gate passes the clock while its domain is in reset. The gate's latch counts in the minimum reset length.
     - bench ``core_reset`` (reset with the result FIFO full and ``res_ready`` low), four-state Icarus run after reset (``make xcheck``)
   * - 8. With the bank freed at end-marker return, a fast tile's result for s+2 is added into the sum of s under result backpressure.
     - medium
     - The bank of s is rewritten only after the total of s is sent, which also frees its sum.
     - bench ``stream``: unequal tiles (64 bonds against one cashflow) with ``res_ready`` held low and released
   * - 9. Partition flops see reset two stages after top flops, so the load station accepts beats while the load unit is in reset.
     - medium
     - Every core flop takes its reset through the same number of stages. ``ld_ready`` and command acceptance are qualified by a ready flag from ``u_curve``.
     - bench ``core_reset``: ``ld_valid`` held high across the end of a core reset, and a load in the first cycle after
   * - 10. 286 curve pins mid-height, blocked by the base curve macro.
     - high
     - Base curve moved to the south end with base PV. Broadcast and return pins spread over about 20 um around the spine, result pins at the north-east corner.
     - curve floorplan and placement run, floorplan check (pin sides)
   * - 11. Tile and curve outlines implied different cell areas, and scan, hold buffers and repair take a 100 um tile to 61 to 66%.
     - high
     - One area model for both partitions, ``SLOTS`` set on synthesized cells, outline fixed from measured area after the first full pass.
     - tile and curve placement runs (utilization recorded), floorplan check (utilization)
   * - 12. The spine needed about 325 wires against about 290 usable tracks.
     - medium
     - The result path runs in a 4 um channel along the north edge, and scan chains pass between neighbouring tiles.
     - top placement run and, later, top global route with its congestion map
   * - 13. Two stacked banks are 84 um tall, and a curve table in the south-west corner would cover about 75 bank pins.
     - medium
     - Full-height bank columns with 8 um clear in front of every pin edge. The curve table at x = 27 to 35 um, y = 2 to 36 um, mirrored.
     - tile placement run with its layout picture, floorplan check (macro orientation and keep-outs)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A. An abort arrives while a tile has sent beat 0 of a result. Clearing the tile loses beat 1 and mispairs later beats. Draining lets old results reach the restarted run's sums.
     - high
     - Tiles stop issuing, finish the pipe, drain whole messages and send an abort marker. The curve discards every message after the abort, still returns credits, and takes no start until all four markers are in.
     - bench ``abort``: abort with a tile in mid-message, then a restart of the same scenarios with every result checked
   * - B. Status reads idle in the transfers right after an accepted start, because busy passes two synchronizers.
     - high
     - Busy includes a fabric-side pending flag held until the acknowledge, and the core sets its state four core cycles before acknowledging.
     - bench ``ahb``: ``STATUS`` read in the first transfer after a start and polled until the end of the run
   * - C. A write in the fabric cycle after ``fab_rst_n`` rises completes with OKAY while the slave is still in its internal reset, and is lost.
     - medium
     - ``ahb_hreadyout`` is low during the internal reset, apart from the second cycle of an ERROR response that had begun. The address-phase register is not cleared by the reset, and an access taken during it ends with ERROR.
     - bench ``fab_reset``: a write in the first fabric cycle after the reset ends
   * - D. The book rule allowed one close every two cycles per tile, but the merge takes one message a cycle for all four tiles, so aligned bursts throttle.
     - medium
     - The throughput rule allows floor(n/4) + 8 closes in any n consecutive cashflows of a tile, and the FIFO depth is derived from it.
     - bench ``workload`` with the limiting runs aligned in all four tiles, and ``review`` with four tiles closing one bond every two cycles at once

Third set of cases
------------------

The top's clock structure, the outlines from measured area and the top's scan order were reviewed the same way after the first routed top. The area model showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E. The branches are balanced at the slow corner only. A padded branch does not shrink like a partition's own tree at the fast corner (0.60 of its slow latency), and a shift path from ``u_return_station1`` to ``u_return_station0`` saw 69 ps of skew at the fast corner with +1.1 ps of hold before repair.
     - medium
     - Hold is repaired at both corners at every stage of the top, and flat timing measures every partition boundary at the fast corner in both modes. The four tiles are fed from one buffer at the foot of the spine channel with mirrored branches below it, so they stay balanced at every corner (run 33: mean register arrivals within 0.7 ps at SS and at FF; release 1.1, run 48: within 0.9 ps at SS and 0.3 ps at FF; release 1.2, run 55: within 1.8 ps at both, runs/flat_timing_final/clocks.csv). The other branches are balanced at the slow corner only (runs/top_clock.rst).
     - flat timing at the fast corner in both modes (runs/flat_timing_final)
   * - F. The buffers added in the last round of routed balancing are never measured, the report gives edges on placement estimates, and one step delay is shared by all branches.
     - medium
     - The clock stage routes the top globally once more after its last round and writes every branch's edge, step delay and buffer count to its report (``clock_branch`` lines of ``6_1_cts.rpt``). Each branch has its own step delay, measured when its delay buffers are added.
     - the top's clock-stage report, and flat timing clock arrivals per instance (runs/flat_timing_final/clocks.csv)
   * - G. The latency was given as 470 ps in the specification and 600 ps elsewhere.
     - low
     - The specification gives the figure on routed wires, and the integration notes refer to it.
     - flat timing clock arrivals
   * - H. The integration notes gave the slow-corner latency only, and only its cost to setup. At the fast corner the inputs with a zero minimum delay depend on the chip matching the engine's fast latency for hold.
     - medium
     - The integration notes give the arrival at the port registers at both corners and state the hold side.
     - flat timing clock arrivals at both corners
   * - I. The broadcast budget leaves out the derate on the branches outside the common trunk (about 27 ps) and the spread of the edges (up to 23 ps), which would cut the wire's margin from 58 to about 8 ps.
     - medium
     - Taken into the single budget revision, which starts from the flat timing slack at every ``bc_*`` port of every tile.
     - flat timing, ``bc_*`` rows of runs/flat_timing/buses.csv
   * - J. The specification said that the scan wire from ``u_tile2`` round the curve partition is timed in shift mode only. The scan flop's SI pin has setup and hold checks without condition, so functional mode times it too.
     - low
     - The specification says that the wire ends on a scan input, where it has a full core cycle in functional mode and 10 ns in shift mode.
     - flat timing, functional mode
   * - K. The scan shift simulation accepted any chain length, so partitions in another order or two crossed chains with the same total would pass, and no simulation exercises the reset synchronizers' test bypass.
     - medium
     - Each chain's length must equal the sum from the stitching reports (the curve partition, four tiles and the top's band). A directed simulation drives all three reset synchronizers with ``test_mode`` at 0 and at 1.
     - ``make scan-sims``, and ``make scan-sim-selftest`` with a stitching report one flop short; ``make reset-bypass-sim``, and ``make reset-bypass-selftest`` with the bypass cut
