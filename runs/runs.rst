Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with estimated parasitics until routing, hold at the fast corner. Area is standard-cell area without macros. Every figure rests on the fakeram Liberty, which is an abstract typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``bse_tile``
     - synthesis, ``SLOTS`` 12, 13, 16
     -
     -
     -
     -
     -
     - 3,286 at 12
     - `tile_slots.rst`
   * - 2
     - ``bse_curve``
     - placement, stock scan-enable buffering
     - -23.0
     - -516.9
     -
     -
     -
     -
     - `curve_place.rst`
   * - 3
     - ``bse_curve``
     - placement, clustered scan-enable tree
     - -4.1
     - -15.2
     - -0.1, not repaired
     - 0
     -
     - 2,780
     - `curve_place.rst`
   * - 4
     - ``bse_tile``
     - placement
     - +8.9
     - 0
     - -15.1, not repaired
     - 0
     -
     - 3,655
     - `tile_slots.rst`
   * - 5
     - ``bse_top``
     - placement, test_mode free in the flow SDC
     - -805.2
     - -2,446.8
     - +15.2
     - 0
     -
     - 965
     - `top_place.rst`
   * - 6
     - ``bse_top``
     - placement, test_mode held, stations fenced as planned
     - +23.0
     - 0
     - +18.1, not repaired
     - 0
     -
     - 944
     - `top_place.rst`
   * - 7
     - ``bse_tile``
     - clock tree and repair, both corners
     - +7.6
     - 0
     - +10.0
     -
     -
     - 3,876
     - `tile_backend.rst`
   * - 8
     - ``bse_tile``
     - global route
     - +5.9
     - 0
     - +8.1
     - 0
     -
     -
     - `tile_backend.rst`
   * - 9
     - ``bse_tile``
     - detailed route, fill, GDS; sign-off whole run
     - +28.5 (extracted)
     - 0
     - +4.6 (extracted)
     - 0
     - 0
     - 3,827
     - `tile_backend.rst`
   * - 10
     - ``bse_curve``
     - clock tree and repair, then global route
     - +4.0
     - 0
     - +10.0
     - 0
     -
     - 2,971
     -
   * - 11
     - ``bse_curve``
     - detailed route, fill, GDS; sign-off whole run
     - +16.0 (extracted)
     - 0
     - -0.6 at SS, one scan path
     - 0
     - 1 (M4 spacing)
     - 2,977
     -
   * - 12
     - ``bse_tile``
     - rebuilt at the measured area (outline 113.94 um), clock tree and repair
     - +6.1
     - 0
     - +8.4
     -
     -
     - 3,871
     - `partition_area.rst`
   * - 13
     - ``bse_tile``
     - global route, then detailed route, fill, GDS and views
     - +20.2 (extracted)
     - 0
     - +5.6 (extracted)
     - 0
     - 0
     - 3,874
     - `partition_area.rst`
   * - 14
     - ``bse_curve``
     - rebuilt at the measured area with the macros four rows apart, clock tree and repair
     - +5.0
     - 0
     - +10.0
     -
     -
     - 2,953
     - `partition_area.rst`
   * - 15
     - ``bse_curve``
     - global route, then detailed route, fill, GDS and views
     - +12.0 (extracted)
     - 0
     - +5.7 (extracted)
     - 0
     - 0
     - 2,971
     - `partition_area.rst`
   * - 16
     - ``bse_top``
     - clock-tree trials on the first placement
     - +5.1 with taps and trunk
     - 0
     - +10.0
     -
     -
     - 1,086
     - `top_clock.rst`
   * - 17
     - ``bse_top``
     - global route trial of the taps and trunk
     - -11.7
     - -266.0
     - +10.5
     - 0
     -
     - 1,107
     - `top_clock.rst`
   * - 18
     - ``bse_top``
     - first routed top: chains ending on ``u_tile2``; finish stopped on DRT-1231 in the post-route hold route
     - -105.3 (scan_out[3], extracted)
     - -201.3
     - +1.1 (extracted)
     - 0
     - 0
     - 1,110
     - `top_backend.rst`
   * - 19
     - ``bse_top``
     - chains closed by the top's own flops; routed, one post-route hold buffer, fill, GDS with both partitions merged; whole sign-off run
     - +0.2 (extracted)
     - 0
     - +8.8 (extracted)
     - 0
     - 0
     - 1,102
     - `top_backend.rst`
   * - 20
     - all
     - flat timing of run 19 with runs 13 and 15, both modes, SS and FF
     - -15.5 (func, ``u_tile1`` ``core_rst_n``)
     -
     - +5.6
     -
     -
     -
     - `top_backend.rst`, runs/flat_timing/
   * - 21
     - ``bse_top``
     - upper-layer grid trials on the routed database of run 19, sign-off's drop script
     -
     -
     -
     -
     -
     -
     - `top_power.rst` (drop 1.30% VDD, 1.24% VSS with the chosen grid)
   * - 22
     - ``bse_tile``, ``bse_curve``
     - rebuilt from global placement under the revised budgets, whole sign-off runs
     - +20.2 (tile), +12.5 (curve)
     - 0
     - +5.6 (tile), +6.3 (curve)
     - 0
     - clean
     - 3,826.8 (tile), 2,906.4 (curve)
     - runs/signoff.csv, runs/frozen_tile.csv (the tile's netlist is byte-identical to run 13)
   * - 23
     - ``bse_top``
     - rebuilt on run 22 with the new grid, models with input slew limits and the ``test_mode`` tree, to GDS
     - -152.1 (``scan_out[1]``)
     - -152.1
     - +7.1
     - 0
     -
     - 1,154.3
     - `top_backend.rst`
   * - 24
     - ``bse_top``
     - rebuilt from scan stitching with scan-out buffers at their pins, branch drivers and a later load station, post-route slew ECO
     - -125.8 (-25.8 before the ECO)
     - -2,425
     - +5.5
     - 0
     - 35 router markers after the ECO; drop 1.30% / 1.24%
     - 1,180.5
     - `top_backend.rst`, runs/signoff.csv not renewed
   * - 25
     - all
     - flat timing of run 24 with run 22, both modes, SS and FF
     - -286.6 (scan wire ``u_curve`` to ``u_tile0``)
     -
     - +0.4
     -
     -
     -
     - runs/flat_timing_final/, runs/flat_timing_compare.rst
   * - 26
     - ``bse_top``
     - from run 24's scan stitching: crossings cut at the tree, clock branches down the channels, chains crossing once; global and detailed route
     - +5.8 (extracted; +24.4 at the tree, +17.9 at global route)
     - 0
     - -6.0
     - 0
     - 0 router markers; 9 slew pins over at global route
     - 1,250.0
     - `top_backend.rst`
   * - 27
     - ``bse_top``
     - run 26's tree with the slew split at global route; detailed route, post-route ECO, nets in markers routed again
     - +6.9
     - 0
     - +5.9
     - 0
     - 0 router markers after the reroute (31 before it); 3 slew pins over at SS
     - 1,251.0
     - `top_backend.rst`, runs/top_signoff_run27.rst
   * - 28
     - all
     - ``make signoff`` from a clean checkout at commit 3c40179
     - see the README's table
     -
     -
     -
     -
     -
     - runs/release.rst, runs/signoff.csv
   * - 29
     - ``bse_top``
     - finish stage on run 27's routed database with the dont-use list, markers routed again in the same session
     - +7.0
     - 0
     - +6.0
     - 0
     - 38 router markers left (11 shorts on M2); 0 slew pins over
     - 1,250.5
     - `top_backend.rst`
   * - 30
     - ``bse_top``
     - the same, with the markers routed again in a second session
     - +7.0
     - 0
     - +6.0
     - 0
     - 0 router markers; 0 slew pins over (sign-off electrical, slack and routing pass)
     - 1,250.5
     - `top_backend.rst`
   * - 31
     - all
     - ``make signoff`` from a clean checkout, the top's finish stage and after at commit d251a4e
     - see the README's table
     -
     -
     -
     -
     -
     - runs/release.rst, runs/signoff.csv
   * - 32
     - ``bse_tile``, ``bse_curve``
     - routed, with spare cells (``make bse_tile-backend bse_curve-backend`` on commit 42836a4 with the spares added); the curve partition with an earlier version of the spare grid
     - +18.3 (tile), +11.3 (curve)
     - 0
     - +4.9, +7.4
     - 0
     - 0
     - 3,934.3, 3,015.3
     - doc/specification.rst (Spare cells)
   * - 33
     - ``bse_top``
     - tree stage to finish on run 31's scan-stitched database and partitions, tiles fed from one point at the spine
     - +11.7
     - 0
     - +6.0
     - 0
     - 0 router markers
     - 1,249.2
     - `top_clock.rst`
   * - 34
     - ``bse_top``
     - synthesis to finish with a local reset copy per unit and the spine point, on run 31's partitions
     - -23.3
     - -1,528.6
     - +5.5
     - 0
     - 0 router markers
     - 1,229.3
     - `top_clock.rst`
   * - 35
     - all
     - ``make signoff THREADS=8 FREEZE=1`` from a clean checkout (commit b12649f, then fbe2cfe from the top's tree stage); partitions signed off, the top at its tree stage when recorded
     - +18.3 (tile), +11.3 (curve), -158.3 (top, tree stage)
     - -230.6 (top)
     - +4.9, +9.4
     - 0
     - 0 (partitions)
     - 3,887.4, 2,959.9 (sign-off)
     - runs/release.rst (Release 1.1)
   * - 36
     - ``bse_top``
     - placement to the tree stage on run 35's synthesis and partitions, with the core reset's station fenced
     - +23.6 at placement, -67.0 at the tree stage
     - -124.2
     - +10.1
     -
     -
     - 1,241.2
     - runs/release.rst (Release 1.1)
   * - 37
     - ``bse_top``
     - placement alone, on run 36's global placement, with the step positions probed; then ``improve_placement`` unlimited and held to 10 um
     -
     -
     -
     -
     -
     -
     - runs/release.rst (Release 1.1)
   * - 38
     - ``bse_top``
     - placement to finish on run 35's synthesis and partitions, with ``improve_placement`` held to 10 um, and the finish stage again with the post-route setup repair
     - +40.5 at placement, +22.0 at the tree stage, +3.3 at global route, -8.1 routed, +4.5 finished
     - -104.2 routed, 0 finished
     - -14.6 routed, +5.7 finished
     - 0
     - 0 router markers
     - 1,279.1
     - runs/release.rst (Release 1.1)
   * - 39
     - all
     - ``make signoff THREADS=8 FREEZE=1`` from a clean checkout (commit 8e40a11), one call, every level built and checked; its sign-off steps refused, then each level's sign-off run by hand with ``--record`` and with ``--release``
     - +18.3 (tile), +11.3 (curve), +5.0 (top)
     - 0
     - +4.9, +9.4, +5.7
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,887.4, 2,959.9, 1,221.4 (sign-off)
     - runs/release.rst (Release 1.1)
   * - 40
     - ``bse_tile``, ``bse_curve``
     - models written again from run 35's partition databases (byte-identical to run 39's) with the clock pin slews measured on release 1.1, compared with flat timing on run 38's top (equal to run 39's)
     - 4 of 512 arcs over 5 ps, worst 15.4
     -
     -
     -
     -
     -
     - doc/integration.rst (Results on release 1.1)
   * - 41
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit ae5d3b2), one call with the release runs; partitions byte-identical to run 39, models at the measured clock slews; the top fails sign-off on ``ld_valid``, whose budget the ECO counted from a spare flop's clock chosen before the wires were read
     - +18.3 (tile), +11.3 (curve), -42.5 (top)
     - -6,935 (top)
     - +4.9, +9.4, +7.5
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,887.4, 2,959.9, 1,215.0 (sign-off)
     - runs/release.rst (Run 41)
   * - 42
     - ``bse_top``
     - trial: run 41's top from its routed database through the finish stage with the SDC read after the SPEF (commit 537fea2), then ``signoff run`` without ``--record`` and flat timing
     - +14.2 (sign-off's slack check; flow +18.0)
     - 0
     - +9.0
     - 0
     - 0 (DRC and LVS clean)
     - 1,207 (sign-off)
     - runs/release.rst (Run 42)
   * - 43
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit 4570444, the clear epoch), stopped after 61 minutes: the area model had grown the tile to 114.21 um square and the curve partition to 43.74 by 238.42 um, and the tile's sign-off failed its outline goal (13,044 against 13,000 um2)
     - +29.2 (tile)
     - 0
     - +4.6
     - 0
     - 0
     - 3,896 (tile, sign-off)
     - runs/release.rst (Run 43)
   * - 44
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit 84b9422, outlines fixed), 7,681 s; the partitions pass sign-off with ``--record`` and ``--release``; the top fails on ``ld_valid`` into the load station's skid, which the post-route ECO had judged repaired on global-route estimates
     - +34.6 (tile), +7.6 (curve), -18.5 (top)
     - -28 (top)
     - +3.6, +2.6, +6.0
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,194.9 (sign-off)
     - runs/release.rst (Run 44)
   * - 45
     - ``bse_top``
     - trials on run 44's top: the post-route ECO with a setup margin of 20 and 30 ps and no pin swaps (both stopped, RSZ-0074), and SLVT swaps on the failing paths of the finished top (flow/eco_vt_top.tcl, 17 cells), then ``signoff run --only slack``
     - -0.7 (sign-off's slack check; flow +1.4)
     - -0.7
     - +6.0
     - 0
     - not run
     - 1,194.9 (before the swaps)
     - runs/release.rst (Run 45)
   * - 46
     - ``bse_top``
     - trial on run 45's top: two hold buffers at skid flops removed and their nets routed again (flow/eco_unbuffer_top.tcl), then ``signoff run --only slack``
     - +2.8 (sign-off's slack check; flow +4.9)
     - 0
     - +5.1
     - 0
     - 0 router violations; DRC and LVS not run
     - not measured
     - runs/release.rst (Run 46)
   * - 47
     - ``bse_top``
     - trials of the setup ECO (flow/eco_setup_top.tcl, commit 95333cc) on run 44's top: 9 buffers moved to their loads, 16 hold buffers removed, 9 cells to SLVT, then ``signoff run`` without ``--record`` and flat timing
     - +18.4 (sign-off; flow +20.1; flat +7.6)
     - 0
     - +5.6 (sign-off; flat +3.6)
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,193.7 (sign-off)
     - runs/release.rst (Run 47)
   * - 48
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit 95333cc, the top's setup ECO), 6,535 s, MAKE SIGNOFF PASS; every level passes sign-off with ``--record`` and ``--release``, and flat timing passes (+7.6 ps, hold +3.6 ps); release 1.1
     - +34.6 (tile), +7.6 (curve), +18.4 (top)
     - 0
     - +3.6, +2.6, +5.6
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,193.7 (sign-off)
     - runs/release.rst (Run 48)
   * - 49
     - ``bse_top``
     - trial of commit 5ece4b4's top on run 48's partitions (``make build/bse_top/6_final.odb THREADS=8`` in a clone with run 48's partition folders), then ``signoff run --only corners,parasitics,slack,clocks,electrical``
     - +24.6 (sign-off; flow +27.8; groute +18.8)
     - 0
     - +5.8 (sign-off and flow)
     - 0
     - 0 router violations; DRC and LVS not run
     - 1,254.7 (flow)
     - runs/release.rst (Run 49)
   * - 50
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit 5ece4b4, the second ERROR register), 6,475 s, MAKE SIGNOFF FAIL: liberty-vs-flat; every level passes sign-off with ``--record`` and ``--release``, and flat timing passes (+7.6 ps, hold +3.6 ps)
     - +34.6 (tile), +7.6 (curve), +24.6 (top)
     - 0
     - +3.6, +2.6, +5.8
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,197 (sign-off)
     - runs/release.rst (Run 50)
   * - 51
     - ``bse_top``
     - trial of commit e0bbab7's top (port buffers at their pins) on run 48's partitions, then ``signoff run --only corners,parasitics,slack,clocks,electrical``, SIGNOFF FAIL: clocks (``spare_x10y4_flop/CLK`` 62.7 ps at TT)
     - +31.5 (sign-off; flow +30.1; groute +16.2)
     - 0
     - +0.4 (sign-off; flow +4.9)
     - 0
     - 0 router violations; DRC and LVS not run
     - 1,268.5 (flow)
     - runs/release.rst (Run 51)
   * - 52
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit e0bbab7), 5,982 s, MAKE SIGNOFF FAIL: signoff-bse_top release-bse_top; the top's sign-off fails its clocks check (62.7 ps at a spare flop's clock pin at TT), every other check and every project check pass, ``make liberty-vs-flat`` included
     - +34.6 (tile), +7.6 (curve), +31.5 (top)
     - 0
     - +3.6, +2.6, +0.4
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,210.8 (sign-off)
     - runs/release.rst (Run 52)
   * - 53
     - ``bse_top``
     - trial of commit 999721e's top (repeaters before far spare flops) on run 48's partitions, from run 51's placement; stopped in the finish stage once run 54 had overtaken it
     - +5.6 (flow, detailed route)
     - 0
     - -13.6 (flow, before the post-route repair)
     - 0
     - not run
     - not measured
     - runs/release.rst (Run 53)
   * - 54
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit 999721e); 5,571 s, MAKE SIGNOFF FAIL: check-spares (the clock repeaters' names); SIGNOFF PASS at every level with ``--record`` and ``--release``, and flat timing and every other project check pass
     - +34.6 (tile), +7.6 (curve), +30.2 (top)
     - 0
     - +3.6, +2.6, +5.0
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,231.3 (sign-off)
     - runs/release.rst (Run 54)
   * - 55
     - all
     - ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` from a clean checkout (commit bc91f23, the repeaters named ``clock_repeater_*``); 7,605 s, MAKE SIGNOFF PASS; SIGNOFF PASS at every level with ``--record`` and ``--release``, and flat timing and every project check pass; release 1.2
     - +34.6 (tile), +7.6 (curve), +30.2 (top)
     - 0
     - +3.6, +2.6, +5.0
     - 0
     - 0 (DRC and LVS clean at every level)
     - 3,893.3, 2,951.3, 1,231.3 (sign-off)
     - runs/release.rst (Release 1.2, Run 55)
