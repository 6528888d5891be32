Top clock tree
==============

The top's ``core_clk`` must reach the registers inside every partition at the same time as the top's own registers. A partition's registers sit behind its own tree, so its clock pin must be reached earlier than the top's registers by that tree's latency, about 220 ps for a tile and 180 ps for the curve partition at the slow corner (their slow views). These trials ran the clock-tree stage on the top's placement from the first pass, with the partitions' first routed views, while the partitions were rebuilt at the measured area. Figures are at the slow corner.

Stock tree
----------

With the partition pins left on the clock, the tree builder put them on a macro tree of their own and balanced it against the registers using the views' insertion delay. On placement estimates the top's registers spread over 110 ps::

    core_clk n 1077 min 394.5 p10 410.9 med 464.8 p90 485.0 max 503.9
    u_tile0 pin 190.2   u_tile1 pin 224.1   u_tile2 pin 193.0   u_tile3 pin 226.7   u_curve pin 223.9

With the tiles' 218 ps inside, ``u_tile0`` and ``u_tile1`` differ by 34 ps.

Feeds from the west edge
------------------------

The partition pins were then taken off the clock and fed by chains of buffers from the clock pin on the west edge, and the faster feeds were slowed to the latest partition. At a buffer every 40 um, each hung on the port's net, a step cost 27 ps and the port's net alone 83 ps::

    clock_feed_u_tile3_0 BUFx12f_ASAP7_75t_L at 2.1 122.3 A 83.1 Y 124.5
    ...
    clock_feed_u_tile3_7 BUFx12f_ASAP7_75t_L at 240.1 121.0 A 287.0 Y 307.8

With one buffer at the port and a buffer every 80 um, the partitions' registers stood between 426 and 447 ps and the top's at 430 ps on placement estimates. The register clock pins still reached 119 ps of slew, above the 60 ps that sign-off allows at the typical corner, because the builder had placed a branch buffer in the spine that drove ten leaf buffers in the west strip, 125 um away::

    net clknet_4_3_0_core_clk
      clkbuf_leaf_37_core_clk BUFx8_ASAP7_75t_L A 3.0 130.9
      ...
      clkbuf_4_3_0_core_clk BUFx12f_ASAP7_75t_L Y 136.1 126.1
    slew clkbuf_leaf_37_core_clk/A 163.9

``-distance_between_buffers 40`` changed nothing. ``repair_clock_nets -max_wire_length 40`` right after the tree brought the pins to 37 ps, but after parasitics had been estimated it stopped with ``[ERROR EST-0104] inconsistent parasitics state``. Buffering every long tree net by script brought the pins to 25 ps but spread the top's registers from 422 to 634 ps.

Routed wires
------------

The deciding trial was a global route of that stock tree with its feeds. The curve partition spans the core's height west of the tiles, and the partitions take M1 to M6 over their whole area, so a wire from the west strip to the spine runs up the strip, along the north channel and down over an upper tile on M7. The tree builder places its branches by distance alone::

    PLACE  top flops n 1077 min 386.9 p10 403.2 med 424.9 p90 447.5 max 509.9
    GROUTE top flops n 1077 min 526.1 p10 545.6 med 730.7 p90 791.8 max 856.3
    GROUTE u_curve pin 263.0   u_tile0 pin 351.7   u_tile1 pin 347.3

    u_return_station3.curve_rt_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1387.98 1887.89 -499.91 (VIOLATED)

Repair on those wires did not converge (-169 ps after 270 passes, TNS -23 ns).

Taps, trunk and branches
------------------------

The top's tree is now built in parts (flow/cts_top.tcl). Each fenced unit gets a tap buffer at the centre of its flops, and the tree builder builds a tree below each tap alone (``-clk_nets``), so no unit's tree crosses a partition. ``core_clk`` enters on the north edge over the channel between the tile columns. A trunk runs both ways along the north channel, and every tap and partition pin is fed by a branch from the nearest trunk buffer, laid along the channels with buffers only where rows are. The branches are balanced to the latest edge on placement estimates, then again in up to three rounds on globally routed wires.

.. list-table:: Trials, slow corner
   :header-rows: 1

   * - Trial
     - Edges, placement (ps)
     - Edges, global route (ps)
     - Clock-pin slew (ps)
     - Setup after repair (ps)
     - Hold buffers
   * - Stock tree, west pin
     - 387 to 510
     - 526 to 856
     - 119
     - +6.9, -169 at global route
     - 1,254
   * - Taps, separate feeds from the west pin
     - 575 to 597
     - 590 to 643 (far tiles 85 ps later than estimated)
     - 25
     -
     -
   * - Taps, north pin and trunk
     - 464 to 488
     - 579 to 602 after three rounds
     - 26
     - +5.1
     - 1,045

The trunk took the latest edge from 552 to 472 ps on placement estimates, since separate feeds from one root buffer loaded it with 1.1 mm of wire. The latency of about 600 ps on routed wires is set by the farthest partition's branch and its own tree. The top's registers on either side of a partition port share only the trunk with the partitions' registers, so the 5% derate applies to the branches and the partitions' own trees. Not tried yet: moving the partitions' clock pins nearer the trunk, or feeding the strip through a clock feedthrough in the curve partition.

Structure after the first flat timing
-------------------------------------

The first flat timing (runs/flat_timing) put the mean register arrival of every level between 529 and 549 ps at the slow corner and between 320 and 342 ps at the fast corner. On the tightest broadcast path (``u_curve`` to ``u_tile1``, +197.3 ps) the launch and capture clocks part at the trunk's root buffer, 105 ps after the pin::

    launch   core_clk 61.8  clock_feed_root 105.0  west trunk 261.2  curve feed 387.4  curve tree 585.4
    capture  core_clk 52.7  clock_feed_root 980.0  east trunk 1015.2  tile1 feed 1168.8  tile1 tree 1366.9
    clock reconvergence pessimism 14.1

So 480 ps of the launch clock and 387 ps of the capture clock are uncommon, and the 5% derate costs about 43 ps on that path. The three changes that the structure allows were weighed against these figures:

- A shorter trunk: the trunk buffers add 156 ps on the curve side. The curve's clock pin is on its west edge and the trunk must reach it along the north channel, so a shorter trunk only moves that wire into the feed.
- A common point at the spine for all four tiles: it makes tile-to-tile paths common, but tiles exchange only scan data, which is timed at 10 ns in shift mode. The broadcast paths start in the curve partition, whose feed would still part at the root.
- Balancing at both corners: the fast corner only sets hold, which is repaired at both corners at every stage and measured at every boundary by flat timing.

None of them shortens the uncommon part of a broadcast path by more than the trunk's first buffers, so the structure was kept. The single budget revision gives the spine wire 298 ps against the 258 ps measured, which carries the derate. The branches are now measured on a global route after the last balancing round (``clock_branch`` lines of ``6_1_cts.rpt``).

Branches down the channels (runs 26 to 28)
------------------------------------------

From run 26 the branches to the spine go down the nearer channel beside a tile column, with a buffer at the foot of the channel, instead of straight down over an upper tile, where detailed routing had taken them round by the channels anyway (230 um behind one buffer, 0.37 ns of slew in run 24). The tree stage's branch edges on the last global route came out at 526.5 to 575.1 ps at SS, against 591.1 to 632.1 ps in run 24 (``clock_branch`` lines of ``6_1_cts.rpt``; the load station's branch is the latest, 25 ps after the rest on purpose).

.. list-table:: Mean register arrival after the pin, ps, flat timing (baseline runs/flat_timing, run 20; run 28, runs/flat_timing_final as commit e99a44d holds it)
   :header-rows: 1

   * - Instance
     - SS before
     - SS run 28
     - FF before
     - FF run 28
   * - top
     - 532.3
     - 518.7
     - 319.9
     - 302.3
   * - ``u_curve``
     - 549.2
     - 537.0
     - 333.5
     - 317.2
   * - ``u_tile0``
     - 541.5
     - 501.4
     - 341.9
     - 286.6
   * - ``u_tile1``
     - 529.4
     - 502.8
     - 332.0
     - 286.2
   * - ``u_tile2``
     - 541.8
     - 528.3
     - 342.1
     - 307.5
   * - ``u_tile3``
     - 546.9
     - 531.8
     - 341.7
     - 311.0

The mean arrivals came 12 to 40 ps earlier at SS and 15 to 56 ps earlier at FF, but their spread grew from 19.8 to 35.6 ps at SS: the lower tiles arrive 26 to 29 ps after the upper ones. The balancing adds delay buffers to each branch on globally routed wires at SS only; why the lower tiles come out later on extracted wires has not been traced. Flat timing of run 28 passes with that skew (hold +2.1 ps at FF at ``u_tile0``); balancing the lower tiles against the upper ones on extracted wires is open.

Common point at the spine (release 1.1)
---------------------------------------

The lower tiles' lateness was traced on run 31's extracted wires, buffer by buffer along each tile's branch at SS (arrival at each input, ps, and the slew there)::

    branch    feed_0 in   feed_1 in (slew)   feed_1 out   feed_4 out (tile pin)
    u_tile0   123.9       176.1 (75.0)       206.9        295.8
    u_tile1   123.4       170.8 (56.7)       199.9        297.1
    u_tile2   124.0       190.0 (115.5)      226.0        323.6
    u_tile3   122.9       196.7 (141.6)      234.6        328.3

Every tile's branch left the trunk beside the same point of the north channel and ran 122 um down the 2 um channel between the tile columns to a buffer at its foot, four wires side by side. The branches were balanced on global routes, where the four wires came out alike, but detailed routing drew the lower tiles' two wires longer. Their foot buffers saw 116 and 142 ps of slew instead of 57 and 75 ps, and the lower tiles' pins were reached 27 to 31 ps later at SS and 22 to 26 ps later at FF. The tiles' own trees are the same database, so the gap came out of the top's feed alone.

The tiles now share one branch down the channel, to a buffer ``clock_spine`` at its foot, which feeds two buffers in the spine, one between each pair of tiles (``u_tile0`` above ``u_tile2``, ``u_tile1`` above ``u_tile3``), and each of those feeds a buffer 1.5 um outside each tile's pin. Below ``clock_spine`` the four branches are mirror images, so they need no balancing against each other at any corner, and the branch to the spine is balanced against the top's taps and the curve partition as one (``clock_branch tiles`` in ``6_1_cts.rpt``, with a line for each tile).

A trial on run 31's placement and partitions (run 33: the tree stage and every later stage of the top, routed and finished, then flat timing) gave the tiles' mean register arrivals within 0.7 ps of each other at both corners:

.. list-table:: Mean register arrival after the pin, ps, flat timing (run 31; run 33, the spine trial on run 31's placement)
   :header-rows: 1

   * - Instance
     - SS run 31
     - SS trial
     - FF run 31
     - FF trial
   * - top
     - 518.6
     - 531.9
     - 302.3
     - 310.3
   * - ``u_curve``
     - 537.0
     - 533.1
     - 317.2
     - 316.0
   * - ``u_tile0``
     - 501.6
     - 522.3
     - 286.6
     - 303.7
   * - ``u_tile1``
     - 502.8
     - 522.8
     - 286.2
     - 304.3
   * - ``u_tile2``
     - 528.4
     - 522.1
     - 307.6
     - 303.6
   * - ``u_tile3``
     - 532.6
     - 522.8
     - 311.5
     - 304.3

The trial's flat timing gave setup +12.5 ps and hold +1.1 ps, and the top's own final report +11.7 ps and +6.0 ps.

The second trial (run 34) built the top from synthesis with a local reset register per unit and the spine point, on run 31's partitions. Every local reset copy came out at +235 ps or more. The top's worst path moved to ``res_ready`` into the second result station's data flops, at -23.3 ps after routing (TNS -1.53 ns, all at that station), where run 33 had +11.7 ps on the same path::

    Startpoint: res_ready (input port clocked by core_clk)
    Endpoint: u_result_station1.out_data[54]$_SDFFE_PN0P_
                          552.7  552.7   clock network delay (propagated)
                          355.0  907.7 ^ input external delay
                                1325.0   data arrival time
                          466.0 1355.0   clock network delay (propagated)
                                 -23.3   slack (VIOLATED)

The station takes ``res_ready`` from its pin into the enables of its 65 data flops, as the load station's skid takes ``ld_valid``, and the port's budget counts from the register nearest the mean clock arrival. The branch balancing on global routes leaves each edge some 20 ps either way, which this path cannot carry. The station's other paths had +84.7 ps (``res_valid``) and +179.5 ps (to the first station), so its branch is now made 40 ps later than the rest, as the load station's is by 25 ps.

Release 1.1 (run 39)
--------------------

Run 39 is release 1.1's build: the spine point, the reset copies and the spares, on the renewed tile. Flat timing gives every level's register arrivals after the pin, at SS and FF (runs/flat_timing_final/clocks.csv as commit e372f9c holds it, functional mode). Spread is the latest register less the earliest within the instance.

.. list-table:: Register clock arrival after the pin, ps, flat timing (run 31, release 1.0; run 39, release 1.1)
   :header-rows: 1

   * - Instance
     - SS mean, 1.0
     - SS mean, 1.1
     - SS spread, 1.0
     - SS spread, 1.1
     - FF mean, 1.0
     - FF mean, 1.1
     - FF spread, 1.0
     - FF spread, 1.1
   * - top
     - 518.6
     - 527.3
     - 46.3
     - 65.2
     - 302.3
     - 309.7
     - 50.2
     - 56.1
   * - ``u_curve``
     - 537.0
     - 519.4
     - 40.3
     - 44.7
     - 317.2
     - 312.4
     - 27.6
     - 24.3
   * - ``u_tile0``
     - 501.6
     - 494.2
     - 40.1
     - 62.5
     - 286.6
     - 286.5
     - 22.0
     - 30.1
   * - ``u_tile1``
     - 502.8
     - 502.8
     - 40.2
     - 62.5
     - 286.2
     - 295.0
     - 22.1
     - 30.2
   * - ``u_tile2``
     - 528.4
     - 494.3
     - 40.1
     - 62.5
     - 307.6
     - 286.6
     - 22.1
     - 30.1
   * - ``u_tile3``
     - 532.6
     - 502.9
     - 40.1
     - 62.5
     - 311.5
     - 295.0
     - 22.1
     - 30.1

The four tiles' mean arrivals are within 8.7 ps of each other at SS and 8.5 ps at FF, against 31.0 and 25.3 ps in release 1.0, which meets the 10 ps target at both corners. They are not within the 0.7 ps of the trial on run 31's placement (run 33): the western pair (``u_tile0``, ``u_tile2``) is 8.6 ps earlier than the eastern pair at both corners. The two buffers below ``clock_spine`` stand 56.1 um west and 60.0 um east of it, and the routed wire to the eastern one came out at 13.5 ps with 52.9 ps of slew at its input, against 7.2 ps and 39.0 ps to the western one (SS, flat timing). The four branches below those two buffers agree within 0.1 ps. Balancing the two spine wires on their routed length is not done.

The tiles' spread inside grew from 40 to 62.5 ps at SS with the renewed tile database, which has its own tree (run 35). It lies inside the tile and its sign-off, and does not differ between the instances. The top's registers spread over 65.2 ps at SS, with the load station 25 ps and the second result station 40 ps later on purpose (run 34).
