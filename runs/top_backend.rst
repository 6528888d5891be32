Top to GDS
==========

The top was taken from placement to GDS twice on the partitions' final views (runs 13 and 15), with the clock structure of runs/top_clock.rst. Figures are at the slow corner for setup and the fast corner for hold, extracted after routing.

First routed top
----------------

Setup met everywhere except three scan outputs, whose chains ended on ``u_tile2``. Its scan outputs face the spine, and the curve partition, which spans the core's height west of the tiles, sends their wires round by the north channel to the west edge::

    scan_out[3] (output)                 1134.73 1240.00 -105.27 (VIOLATED)
    scan_out[0] (output)                 1134.73 1212.04  -77.31 (VIOLATED)
    scan_out[2] (output)                 1134.73 1153.47  -18.74 (VIOLATED)
    ld_ready (output)                    1034.73 1018.60   16.13 (MET)

Hold came out at +1.1 ps, so the finish stage added one hold buffer, and its route stopped on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_cmd_core.cfg_tcount\[43\]$_SDFFE_PN0P_/SI does not have access point

Two changes followed. The top's own core flops now close each core chain after the tiles, so the long wire ends on a scan input with a full core cycle, and the last flop stands beside the pins (flow/scan_stitch_top.tcl). The finish stage destroys the wire of a net whose pin loses its access point and routes again (flow/finish.tcl).

Second routed top
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
   * - clock tree and repair
     - +9.0
     - 0
     - +10.2
   * - global route
     - -81.1
     - -7,648
     - +10.0
   * - detailed route, extracted
     - +1.2
     - 0
     - -1.1
   * - one hold buffer, routed again, fill
     - +0.2
     - 0
     - +8.8

The router left no marker in either route. Global routing reads much worse than the extracted layout because the resizer's estimates take straight paths over the partitions, where the top has only M7, which runs north to south. The GDS has 233 cells, with both partitions' drawings merged.

Whole sign-off run
------------------

The first whole run of the top, made with the pending list of its placement, failed on real items and on rows that no longer covered anything. The real items::

    fail slew/func/SS: 22 pins over; worst _07355_/B 0.8728 ns (at most 0.32)
    fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[24], ...
    fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ...
    fail other/core_rst_n: core_rst_n, fab_rst_n: matches no crossing that an earlier entry has not taken
    fail drop/VDD: 4.7789 % (at most 2), 33.5 mV at u_tile0 (116.154, 180.997)
    fail drop/VSS: 4.5151 % (at most 2), 31.6 mV at u_tile3 (232.218, 59.427)

- The slew is on ``test_mode``, which reaches all five partitions and six top gates from its pin unbuffered. The flow holds ``test_mode`` at 0 by case analysis, and the resizer neither buffers a port under case analysis nor repairs a net that carries no transition. Sign-off reads its slew all the same. It needs a buffer tree of its own, like the scan enable's, which is open.
- The constant outputs and unread inputs are the AHB bits that the register map does not use. They are listed under ``[[allow]]`` with that reason.
- The reset crossing in shift mode no longer exists, since shift mode now holds both resets inactive. Its entry was removed.
- The drop of the top's grid, with the partitions' own power fed at their pins, is more than twice the 2% share of the top. The grid and the bump plan are open.

The rest of the run passed: equivalence, gate-level simulation, coverage, power, LVS of the traced metal, placement, routing, parasitics, the corners and the SDC. With the pending list rewritten, the unused AHB bits allowed and the reset crossing entry removed, the whole run was repeated::

    PASS  drc          3 of 3 items passed, 1648 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN bse_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The deck drew 150 of the die's 750 windows, and the LVS traced the top's metal to the partitions' pins without looking inside them. The project's drop check then adds the worst partition to the top per rail::

    FAIL VDD: top 4.779% + worst partition 0.714% (bse_tile) = 5.493% of 0.7 V, at most 3%
    FAIL VSS: top 4.515% + worst partition 0.714% (bse_tile) = 5.229% of 0.7 V, at most 3%

Flat timing
-----------

Flat timing of the routed top with both partitions' netlists and SPEF in their instances (runs/flat_timing) gave in functional mode -15.5 ps of setup at ``u_tile1``'s reset input and -11.3 ps inside the load station at the slow corner, and +5.6 ps of hold at the fast corner. Shift mode passes at both corners. The tiles' own paths read +20.2 ps, as they do alone. The slack at every tile port of every instance and at every curve port is the baseline for the single budget revision.

Closure pass (runs 23 and 24)
-----------------------------

The top was rebuilt from its floorplan on the frozen partitions (run 22), with the new upper grid (runs/top_power.rst), the partitions' models carrying a 320 ps slew limit on every input, the ``test_mode`` tree, 20 ps of setup margin in the top's repair and the clock branches measured after the last round.

Run 23 reached GDS with 0 router markers and hold +7.1 ps, but one endpoint failed setup::

    scan_out[1] (output)   slack -152.1 ps   output418 BUFx16f at (60.7, 122.6), 93 um from its pin

The scan-out buffers drove ties until stitching, so the placer had left this one in the spine. The stitching script now puts each core chain's scan-out buffer at its pin. A check of the grid, parasitics, power, drop, electrical and slack groups on run 23 then found three more faults:

    fail pins: 14 supply pins are on no net of their kind: test_mode_root/VDD, test_mode_root/VSS, ...
    fail slew/func/SS: 37 pins over; worst u_tile2/scan_en 0.8468 ns (at most 0.32)
    error run: the current of test_mode_root, test_mode_strip, test_mode_curve and 4 more cannot be counted

- ``global_connect`` skips cells that are dont_touch, so the ``test_mode`` buffers were never tied to the supplies. dont_touch is now set after it.
- Nets between the spine and the west strip must go round the curve partition by the north channel, since M7, the only layer over a partition, runs north to south. The router laid some of them on M2 and M3 over 290 um, and the slew reached 0.85 ns at ``scan_en`` and ``scan_in`` of the tiles, where global routing had estimated far less. The top now has its own finishing script (flow/finish_top.tcl), which repairs slew and capacitance once more on the extracted wires, in the same incremental ECO route as the post-route hold repair.
- Each clock branch was fed straight from a trunk buffer, and the trunk buffer that served ``u_tile0``, ``u_tile2`` and the two west return stations drove 240 um of channel wire, so their first branch buffers saw 0.38 ns of slew. Each branch now starts with a buffer beside the trunk.

Flat timing of run 23 (not kept) also showed the load station's skid inputs from ``ld_valid`` at -17.2 ps in functional mode at SS, in spite of the top's 20 ps of setup margin, and the curve's ``scan_out[3]`` to ``u_tile0`` ``scan_in[3]`` wire at -58.6 ps, which is one of the long channel nets above.

Run 24 carried those fixes and the load station's later branch. The clock stage measured every branch on its last route (591.1 to 632.1 ps, the load station at 632.1 ps), and global routing read +20.8 ps with no overflow.

.. list-table:: Run 24 (slow corner for setup, fast corner for hold)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Router markers
   * - clock tree and repair
     - +22.0
     - 0
     - +6.1
     -
   * - global route
     - +20.8
     - 0
     - +9.8
     - overflow 0
   * - detailed route, extracted
     - -25.8
     - -25.8
     - -17.3
     - 0
   * - post-route ECO (13 slew and 39 hold buffers), routed again
     - -125.8
     - -2,425
     - +5.5
     - 35

After detailed routing one endpoint missed setup (the long scan wire from ``u_tile2`` round the curve partition into the load station), hold missed by 17.3 ps at ``u_return_station3``, and 25 pins were over the slew limit. The top's finishing script repaired them, but the incremental route stopped once on DRT-1231 (``u_cmd_core.cfg_tcount[6]/SE``), and the route after it ended with 35 markers and moved the result path in the north channel::

    u_load_station.u_skid.spare_data[197]$_SDFFE_PN0P_/SI   -125.81 (VIOLATED)
    u_tile0/scan_in[0] (bse_tile)                           -112.71 (VIOLATED)
    u_result_station1.out_valid$_SDFFE_PN0P_/D               -91.02 (VIOLATED)
    u_result_station0.out_data[54]$_SDFFE_PN0P_/D            -75.67 (VIOLATED)

A slew repair after detailed routing does not converge on this top: each new buffer on a channel net reroutes its neighbours in the same narrow channels. The slew has to be settled before detailed routing, on the nets that cross the partitions by the channels, by keeping them on the upper layers or by fixing their repeaters at global route with the margin that extraction showed. That is the next step; run 24 is not signed off.

Runs 26 to 28: nets cut round the curve partition
-------------------------------------------------

Run 24's misses all lay on nets between the west strip and the spine, which can only go round the curve partition, and on clock branches drawn straight down over an upper tile. The top's tree stage now cuts every net between the strip and the spine by three repeaters where rows are, feeds the spine's clock branches down the nearer channel, and stitches the top's part of each chain from the spine's flops to the strip's, so that a chain crosses once (flow/crossings_top.tcl, flow/cts_top.tcl). Its global route repairs with a fifth of each limit to spare, cuts any crossing that repair made, and splits a net still over the slew limit half way along the route that the channels allow (flow/route_top.tcl). Runs 26 and 27 were made stage by stage in a working folder from run 24's scan-stitched database; run 28 is ``make signoff`` from a clean checkout at commit 3c40179, whose top netlist and reports came out byte-identical to run 27's through the finish stage.

.. list-table:: Runs 26 and 27 (slow corner for setup, fast corner for hold)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Slew pins over
     - Router markers
   * - clock tree and repair (run 26): 16 nets cut, none left
     - +24.4
     - +9.6
     -
     -
   * - global route without the split (run 26)
     - +17.9
     - +18.8
     - 9 (estimated)
     - overflow 0
   * - detailed route of that, extracted (run 26)
     - +5.8
     - -6.0
     -
     - 0
   * - global route with the split (run 27): 2 nets split, 1 crossing cut
     - +17.9
     - +18.8
     - 0 (estimated)
     - overflow 0
   * - detailed route, extracted (run 27)
     - +6.2
     - -6.5
     - 4
     - 0
   * - post-route ECO, 4 slew and 27 hold buffers (run 27, and run 28)
     - +5.4
     - +5.1
     - 
     - 31 (4 shorts on M2, 27 spacing)
   * - nets in markers routed again, in a session of its own (run 27)
     - +6.9
     - +5.9
     - 3
     - 0

The registers' clock edges came out at 526.5 to 575.1 ps on the tree stage's last route, against 591.1 to 632.1 ps in run 24, and the mean register arrival of the finished top is 518.6 ps at SS and 302.3 ps at FF (run 27).

Hold lost 25 ps between global routing and extraction at ``u_return_station0`` and ``u_return_station3``, the same paths as in run 24, and the post-route ECO mended it with 27 hold buffers. Its route could not fit all of them beside the spine's pins: 4 shorts on M2 at the upper edge of the spine and 27 spacing markers of clock wires (double spacing) against the rails. Rerouting the nets named in those markers, among the fillers, left none; the finish stage now does that itself (commit e55c907), but the whole run of run 28 was made before it.

Three pins stay over the slew limit at SS after extraction on run 27: ``u_curve/rt3_data[9]`` (0.411 ns), the output of the repair buffer ``wire4299`` (0.393 ns) and ``place1430/A`` (0.327 ns). The first two are the two ends of one return wire from ``u_return_station3`` into the curve partition's ``rt3_data[9]``.

Runs 29 and 30: post-route repair from the dont-use list
--------------------------------------------------------

``wire4299`` and ``wire4302``, which drive the last two pins, are not tree or global-route buffers. The post-route repair of the finish stage inserted them, as HB1xp67 delay cells, when it split the four nets that extraction had shown over the limit. Every other stage of the flow sets the dont-use list, which bars the ``xp`` cells, but the top's finishing script did not, so the repair took the weakest buffer that met the limit on the new nets' estimated wires. Once routed, the two cells drove 108 um and 91 um of spine wire at 0.393 and 0.319 ns.

The finishing script now sets the dont-use list before the repair. Run 29 repeated the finish stage on run 27's routed database with that change: the repair split the same four nets with BUFx2 cells, and hold took 30 buffers in place of 27. Extraction after the ECO route showed no pin over the slew or capacitance limit and hold at +5.5 ps. The ECO route left 38 markers (11 shorts on M2 at the upper edge of the spine, 27 spacing markers), and routing the 41 nets named in them again in the same session kept all 38 through two rounds of 57 iterations each. The same nets routed again in a fresh session from the written database left none. The finish stage of the top is now two sessions: flow/finish_top.tcl repairs, routes the ECO and fills, and writes 6_4_eco.odb, and flow/finish_top_final.tcl routes the marked nets again, checks, writes the outputs and extracts. Run 30 is that stage on run 27's routed database. Since commit 95333cc the stage has three more sessions, the setup ECO on extracted wires of flow/eco_setup_top.tcl, whose last writes the outputs (runs/release.rst, Runs 47 and 48).

.. list-table:: Finish stage on run 27's routed database (slow corner for setup, fast corner for hold, extracted)
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Slew pins over
     - Router markers
     - ECO cells
   * - 27, without the dont-use list, markers routed again in a session of their own
     - +6.9
     - +5.9
     - 3
     - 0
     - 4 slew, 27 hold
   * - 29, with the list, markers routed again in the same session
     - +7.0
     - +6.0
     - 0
     - 38
     - 4 slew, 30 hold
   * - 30, with the list, markers routed again in a second session
     - +7.0
     - +6.0
     - 0
     - 0
     - 4 slew, 30 hold

Run 30's flow report (build/bse_top/6_final.rpt)::

    worst_slack_ps 7.0
    worst_hold_slack_fast_ps 6.0
    post_route_new_cells 34
    post_route_slew_pins_before 4
    post_route_slew_pins_after 0
    post_route_capacitance_pins_after 0
    post_route_router_violations 0
    cells 11268

The first session took 39 minutes and the second 19 on 8 threads, with other runs on the machine. Run 31 (runs/release.rst) is ``make signoff`` from a clean checkout with this finish stage.
