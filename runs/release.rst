Releases
========

Release 1.1
-----------

Release 1.1 is a base-layer release that makes the engine ready for a metal-only change. It is commit 95333cc, on run 48: one ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` call from a clean checkout, which ended MAKE SIGNOFF PASS, with SIGNOFF PASS from ``signoff run --record`` and ``signoff run --release`` at every level (Run 48 below). Run 44 (commit 84b9422) built the same partitions and a top 18.5 ps short on ``ld_valid``, and runs 45 to 47 are the trials on its top that led to the setup ECO. Runs 41 and 39 built the earlier RTL, and their records follow.

What changed from release 1.0:

- Spare cell modules at every level (flow/spares.tcl, the specification's section on spare cells), and ``make check-spares``.
- The tile database renewed with its spares under the unchanged constraint set. ``git diff 49303ee -- constraints/bse_tile.sdc constraints/bse_curve.sdc`` is empty, and the ``[[timing.port]]`` rows are unchanged.
- Models that do not flatter flat timing (flow/views.tcl, the integration notes' section on the models), with their data inputs limited to 150 ps, and ``make liberty-vs-flat`` at every instance and at the top.
- The four tiles' clock fed from one buffer at the foot of the spine channel (runs/top_clock.rst, run 33).
- A local core reset register for each unit of the top (run 34), and the second result station clocked 40 ps later.
- ``make signoff`` as one call with independent work side by side, ``FREEZE=1`` for a release of new partitions, and reports that repeat from run to run.
- The top's ``improve_placement`` held to 10 um (run 37), and setup repaired in the top's post-route ECO (run 38).
- ``RELEASE=1`` for the release bars in ``make signoff`` (after run 39).
- The models' clock pin slews as release 1.1's flat timing measured them (after run 39, flow/views.tcl).
- The top's post-route sessions read the extracted wires before the SDC (after run 41).
- A clear removes the flags of end markers formed before it reached their tile (clear epoch, commit 4570444), with the bench's ``clear`` run at every level.
- Every stage that repairs or reports against port budgets on routed wires reads the wires before the SDC (commit 81d6a33), and ``make check-reference`` holds the finish stages' reference register to sign-off's.
- The partitions' outlines are held at their RTL-freeze sizes (commit 84b9422).
- The top's finish stage ends with a setup ECO on extracted wires (flow/eco_setup_top.tcl, commit 95333cc), and ``make check-reference`` also holds each of its steps' reference register to sign-off's.

Run 48
~~~~~~

Run 48 is one ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` call on a fresh clone of commit 95333cc with ``build/`` linked to an empty folder, from 17:13:45 to 19:02:40 (6,535 s, 1 h 48 min 55 s). Beside it ran, each at a lower priority, the whole sign-off trial of run 47 (17:14 to 17:27), the mutant 110 proof of tb/README.rst (17:19 to 18:19) and a CI preview of the same commit (17:42 to 17:52), so the figure is not that of an idle machine. It ended ``MAKE SIGNOFF PASS``. ``FREEZE=1`` wrote views/ and runs/frozen_tile.csv again from its partitions, and both came out equal to the committed files.

The partitions are byte-identical to run 44's (6_final.odb, 6_final.v and 6_final.gds of both), and so is the top up to flow/finish_top_final.tcl, whose 6_5_markers.odb equals run 44's 6_final.odb and whose SPEF differs only in its date line. The setup ECO then repeated run 47: the same 9 moves, 16 removed hold buffers and 9 swaps, with a final DEF and netlist equal to run 47's.

.. list-table:: Run 48, commit 95333cc
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - ``signoff run signoff/bse_tile.toml --record``
     - SIGNOFF PASS, 28 passed
     - setup +34.6 ps, hold +3.6 ps, 43.45 mW, cell area 3,893.3 um2, die 12,982 um2 (equal to run 44)
   * - ``signoff run signoff/bse_curve.toml --record``
     - SIGNOFF PASS, 28 passed
     - setup +7.6 ps, hold +2.6 ps, 25.37 mW, cell area 2,951.3 um2, die 10,341 um2 (equal to run 44)
   * - ``signoff run signoff/bse_top.toml --record``
     - SIGNOFF PASS, 28 passed
     - setup +18.4 ps, hold +5.6 ps, 203.98 mW, cell area 1,193.7 um2, 6,810 timed endpoints; DRC (759 s), LVS, levels, power and drop pass
   * - ``signoff run --release``, ``bse_tile``, ``bse_curve`` and ``bse_top``
     - SIGNOFF PASS, 29 passed each
     -
   * - ``make check-targets``
     - PASS
     - ``make check-ir`` 2.023% VDD and 1.966% VSS with the tile, broadcast 4 cycles, utilization 56.3% (tile) and 56.2% (curve), SLVT 0.4%, 1.6% and 9.0%
   * - ``make flat-timing``
     - FLAT TIMING PASS
     - functional mode: setup +7.6 ps at SS, hold +3.6 ps at FF; shift mode +609.6 and +3.6 ps (runs/flat_timing_final, runs/flat_timing_compare.rst)
   * - ``make liberty-vs-flat``
     - LIBERTY VS FLAT PASS
     - 488 arcs within 5 ps or pessimistic
   * - ``make check-reference``
     - CHECK REFERENCE PASS
     - every choice within 0.4 ps of sign-off's: the finish stage at every level, and at the top each setup ECO step
   * - ``make xcheck``, ``scan-sims``, ``check-frozen``, ``check-spares``, ``cell-counts``, ``handoff``
     - PASS
     - 20,488 flops on the top's five chains; spares 38 modules (worst 19.9 um), 33 (20.4 um), 27 (31.1 um); 131,172 cells in the engine (the top 8,844); 33 views

The top's setup ECO, in 6_final.rpt: the extracted wires after the post-route repair gave -16.3 ps; after the moves +9.2 ps, after the hold buffers went +15.7 ps, and after the SLVT swaps +20.1 ps, with hold at FF at +5.9 ps throughout and no router violation, slew or capacitance miss. In sign-off the worst setup path is ``ld_valid`` into ``u_load_station.u_skid.out_data[112]`` at +18.4 ps, 1.7 ps below the flow, and the worst hold path ``ld_data[100]`` into the skid at +5.6 ps. In flat timing the same setup path has +12.6 ps; its worst setup, +7.6 ps, is inside the curve partition (``u_node_pipe.diff[15]``, the partition's own worst path), and its worst hold, +3.6 ps, is on a scan input inside ``u_tile0`` and ``u_tile2``.

The release runs ran in folders of their own. The ``lock`` check is not applicable in a clone outside the project's folder; ``signoff run --only lock`` at each level in the project's checkout passes.

Run 44
~~~~~~

Run 44 is one ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` call on a fresh clone of commit 84b9422 with ``build/`` linked to an empty folder, from 12:28:33 to 14:36:34 (7,681 s, 2 h 08 min). Beside it ran two timing sessions of two threads and two finish-stage trials of four threads on copies of its top (run 45), from 14:00. It ended ``MAKE SIGNOFF FAIL: signoff-bse_top release-bse_top flat-timing``. ``FREEZE=1`` renewed views/ and runs/frozen_tile.csv from its partitions (the checksums of run 35's tile stand in runs/frozen_tile.csv at commit 1f36a62).

.. list-table:: Run 44, commit 84b9422
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - ``signoff run signoff/bse_tile.toml --record``
     - SIGNOFF PASS, 28 passed
     - setup +34.6 ps, hold +3.6 ps, 43.45 mW, cell area 3,893.3 um2, die 12,982 um2
   * - ``signoff run signoff/bse_curve.toml --record``
     - SIGNOFF PASS, 28 passed
     - setup +7.6 ps, hold +2.6 ps, 25.37 mW, cell area 2,951.3 um2, die 10,341 um2
   * - ``signoff run signoff/bse_top.toml --record``
     - SIGNOFF FAIL, 27 passed, failed: slack
     - setup -18.5 ps, ``ld_valid`` into ``u_load_station.u_skid.spare_data[145]``, 4 of 3,308 endpoints missing by 28.4 ps in all; hold +6.0 ps; 203.99 mW; cell area 1,194.9 um2; DRC, LVS, levels, power and drop pass
   * - ``signoff run --release``, ``bse_tile`` and ``bse_curve``
     - SIGNOFF PASS, 29 passed each
     -
   * - ``signoff run --release``, ``bse_top``
     - SIGNOFF FAIL, 28 passed, failed: slack
     - the same path
   * - ``make check-targets``
     - PASS
     - ``make check-ir`` 2.023% VDD and 1.966% VSS with the tile, broadcast 4 cycles, utilization 56.3% (tile) and 56.2% (curve)
   * - ``make flat-timing``
     - FLAT TIMING FAIL
     - setup -24.2 ps at SS in functional mode, hold +3.6 ps at FF, shift mode +609.5 and +15.6 ps
   * - ``make liberty-vs-flat``
     - LIBERTY VS FLAT PASS
     - 488 arcs within 5 ps or pessimistic
   * - ``make check-reference``
     - CHECK REFERENCE PASS
     - each finish stage's reference register within 0.1 ps of sign-off's at every level
   * - ``make xcheck``, ``scan-sims``, ``check-frozen``, ``check-spares``, ``cell-counts``, ``handoff``
     - PASS
     - spares 38 modules (worst 19.9 um), 33 (20.4 um), 27 (31.1 um); 131,188 cells in the engine; 33 views

The tile and the curve partition are new databases: the tile carries the clear epoch (two flip-flops), the curve partition the epoch and confirmation registers (eight). Both are built at their RTL-freeze outlines, since run 43 showed the area model growing them across a row step. Every stage after placement read the wires before the SDC, and the finish stages' choice of reference register agrees with sign-off's at every level (``make check-reference``). Neither partition's finish stage needed a hold buffer (``post_route_hold_buffers 0``).

The top's failing path starts at ``ld_valid`` and ends at the load station's skid flops, through the NAND3 that decodes the skid's load and a BUFx16f that drives 68 enables over long wires (103 ps of wire and cell delay to one NAND2x1), and a hold buffer at the flop (35.7 ps). The budget counts from a register at 554.4 ps, and the skid flops' clock arrives at 493.5 ps. Global routing ended at -18.0 ps in the flow's own timing. The post-route ECO found -22.7 ps on the extracted wires, and its setup repair (28 cells to SLVT, three pin swaps) reported +5.8 ps, but that session times every net that it changes on global-route estimates. On the extracted wires of the finished top the same path is -16.3 ps in the flow and -18.5 ps in sign-off. Flat timing, which picks its own reference register among the whole engine's, misses by 24.2 ps on the same inputs.

Run 43
~~~~~~

Run 43 was the same call on a fresh clone of commit 4570444, from 11:25. The area model sizes the partitions' outlines from their synthesized area, and the clear epoch moved both models across a row step: the tile came out at 114.21 um square (13,044 um2 against the locked 13,000) and the curve partition at 43.74 by 238.42 um. The tile's sign-off run failed its outline goal, with every other check passing (setup +29.2 ps, hold +4.6 ps), and the call was stopped at 12:26, before the top was built. Commit 84b9422 holds both outlines at their RTL-freeze sizes.

Run 45
~~~~~~

Run 45 is a set of trials on copies of run 44's top, none of them a release call.

- The post-route ECO again with a setup margin of 20 ps and of 30 ps and without pin swaps (the swapped pins were timed without their routed wire). Both stopped in the setup repair with ``RSZ-0074`` (no global-route tree for ``net2349``, the net of ``rebuffer2351``), as did a probe session restricted to same-footprint swaps.
- flow/eco_vt_top.tcl on the finished top: every L or R cell on a path with less than 5 ps is swapped to its SLVT twin, which keeps the routed wires and their extraction valid. Two rounds swapped 17 cells (the NAND2x1 and OA211 gates, three hold buffers and eight skid flops), and the flow's timing on the same SPEF went from -16.3 to +1.4 ps of setup, with hold unchanged at +6.0 ps. No L or R cell is left on the worst path. ``signoff run signoff/bse_top.toml --only slack`` on that database gives -0.7 ps (SIGNOFF FAIL), so the swaps alone do not close the top. The rest of the path's delay is in its wires and in a hold buffer at the flop.

Run 46
~~~~~~

Run 46 is a trial on run 45's swapped top, not a release call. flow/eco_unbuffer_top.tcl removes a hold buffer that stands between the last gate and the D pin of a flop on a path with less than 5 ps of setup, where that pin keeps more than 20 ps of hold at FF with it, and routes the merged net again. The hold-critical input of those pins is ``ld_data``, which keeps its own hold buffers ahead of the gate. Two buffers went (``hold3209`` before ``spare_data[145]``, 22.0 ps of hold, and ``hold3149`` before ``spare_data[157]``, 32.8 ps), the fillers were placed again, and detailed routing ended with no violation. On the new extraction the flow gives +4.9 ps of setup and +5.9 ps of hold, and ``signoff run signoff/bse_top.toml --only slack`` gives +2.8 ps of setup and +5.1 ps of hold (SIGNOFF PARTIAL, the slack check passing). No other check was run on this database: no GDS, netlist, whole sign-off run or flat timing. Flat timing, which missed by 5.7 ps more than sign-off in run 44, is likely still short.

Run 47
~~~~~~

Run 47 is a set of trials of flow/eco_setup_top.tcl (commit 95333cc) on copies of run 44's top, not a release call. The three steps ran one after another, each in a session of eight threads, from run 44's finished database and its extraction, which is what flow/finish_top_final.tcl now writes as 6_5_markers.odb before extracting it.

- ``place``: on the extracted wires the worst path was -16.3 ps. Nine buffers on paths with less than 20 ps, each driving 17 to 90 loads from 12 to 52 um away from their median, moved there: ``place1666`` (the BUFx16f of the failing path, 68 enables, 26.1 um), ``place1710``, ``place1665``, ``place1679``, ``place1667``, ``place1678`` and ``place1673`` on the load station's enables, and the repeaters ``wire4507`` and ``wire2298``. The moved cells' nets were routed again (228 violations after the first pass, none after the fourth, 7 minutes of detailed routing), and on the new extraction the worst path is +9.2 ps.
- ``unbuffer``: 16 hold buffers stood at the skid flops of paths with less than 20 ps, each with 25.9 to 30.4 ps of hold at FF. All 16 went and their nets were routed again, with no violation left; the worst path is then +15.7 ps and hold +5.9 ps.
- ``final``: one round swapped 9 cells on the paths left under 20 ps to SLVT, among them the reset station's register, a repeater on a crossing net and a skid flop. The flow then gives +20.1 ps of setup and +5.9 ps of hold at FF on the final extraction, with no slew or capacitance miss (6_final.rpt).

Two attempts stopped before the committed script: removing the hold buffers inside the incremental route stopped on ``GRT-0703`` (no segment at the pin) on the database that the place step had routed, and the SLVT round stopped on a kept crossing repeater (``ODB-0368``). The script removes the buffers before the incremental route starts and leaves kept cells alone.

On the final database, ``signoff run signoff/bse_top.toml --only slack`` gives +18.4 ps of setup and +5.6 ps of hold, and flat timing (the four sessions of ``make flat-timing`` on run 44's partitions, run by hand) gives +7.6 ps of setup at SS and +3.6 ps of hold at FF in functional mode, and +609.6 and +3.6 ps in shift mode.

The whole sign-off command without ``--record`` (``signoff run signoff/bse_top.toml``, niced beside run 48) then ran on that database, its GDS streamed by flow/gds.py with run 44's partitions, and its netlist. Every check passed, DRC (764 s) and LVS included, but ``record``, which compares the figures with runs/signoff.csv and found the setup slack recorded there by run 44 (-18.5 ps) against the +18.4 ps of this database: SIGNOFF FAIL, 28 passed, failed: record. This trial is not a release call, and runs/signoff.csv is left as run 44 wrote it.

Run 41
~~~~~~

Run 41 is one ``make signoff THREADS=8 FREEZE=1 RELEASE=1`` call on a fresh clone of commit ae5d3b2 with ``build/`` linked to an empty folder, from 00:31:20 to 03:37:44 (11,184 s, 3 h 06 min 24 s). Beside it ran only two short timing sessions of two threads on its top (03:05 to 03:10), and from 03:20 the trial of run 42 at a lower priority, while the top's release run was the call's last step. The release runs went inside the call, each in a folder of its own after its level's recorded run. The call ended ``MAKE SIGNOFF FAIL: signoff-bse_top release-bse_top flat-timing``.

The partitions came out byte-identical to runs 35 and 39 (netlist, GDS and database), so their figures are unchanged; ``FREEZE=1`` renewed views/ with the models written at the new clock slews, and left runs/frozen_tile.csv unchanged. The top was built again on those models and came out different from run 39's.

.. list-table:: Run 41, commit ae5d3b2
   :header-rows: 1

   * - Step
     - Verdict
     - Figures (run 39 in brackets)
   * - ``signoff run signoff/bse_tile.toml --record``, ended 01:47
     - SIGNOFF PASS, 28 passed
     - setup +18.3 ps, hold +4.9 ps, 43.47 mW, cell area 3,887.4 um2 (equal)
   * - ``signoff run signoff/bse_curve.toml --record``, ended 01:59
     - SIGNOFF PASS, 28 passed
     - setup +11.3 ps, hold +9.4 ps, 25.36 mW, cell area 2,959.9 um2 (equal)
   * - ``signoff run signoff/bse_top.toml --record``, ended 03:11
     - SIGNOFF FAIL, 27 passed, failed: slack
     - setup -42.5 ps (+5.0), ``ld_valid`` into ``u_load_station.u_skid.spare_data[135]``, 388 of 3,308 endpoints missing by 6.935 ns in all; hold +7.5 ps (+5.7); 204.0 mW (204.0); cell area 1,215.0 um2 (1,221.4)
   * - ``signoff run --release``, ``bse_tile``, ended 02:14
     - SIGNOFF PASS, 29 passed
     -
   * - ``signoff run --release``, ``bse_curve``, ended 02:26
     - SIGNOFF PASS, 29 passed
     -
   * - ``signoff run --release``, ``bse_top``, ended 03:38
     - SIGNOFF FAIL, 28 passed, failed: slack
     - the same path
   * - ``make check-targets``
     - PASS
     - ``make check-ir`` 2.024% VDD and 1.966% VSS with the tile (equal), broadcast 4 cycles, floorplan checks
   * - ``make flat-timing``
     - FLAT TIMING FAIL
     - setup -24.5 ps (+11.3) on the same path, hold +4.9 ps (+3.3)
   * - ``make liberty-vs-flat``
     - LIBERTY VS FLAT PASS
     - 512 arcs within 5 ps or pessimistic (12 over 5 ps, worst 23.1): worst 4.9 ps at the curve's clock to output on ``bc_kind[0]``, and 2.3 ps at the top's own ``res_last`` (runs/liberty_vs_flat.csv)
   * - ``make check-spares``, final layouts
     - SPARES PASS at every level
     - tile 38 modules, worst distance 20.6 um; curve 33, 20.3 um; top 27, 31.4 um (equal)
   * - ``make scan-sims``
     - SCAN SHIFT PASS at every level
     - 20,472 flops on the top's five chains
   * - ``make check-frozen``, ``make xcheck``
     - FROZEN TILE PASS, XCHECK PASS
     -
   * - ``make cell-counts``
     - PASS
     - 131,952 placed standard cells (132,039), the top 9,321 (9,408), spares apart
   * - ``make handoff``
     - HANDOFF PASS, 33 views
     -

The top's failing path starts at ``ld_valid`` and passes three hold buffers that the post-route ECO had put on it (``hold4775`` and ``hold4776`` behind the input, ``hold2480`` at the flop was there before). The flow's own report of the finished top gave +1.0 ps of setup on this path, sign-off -42.5 ps: the flow counted ``ld_valid``'s budget from a clock 43.6 ps earlier than sign-off did. The SDC counts every port budget from the register nearest the clock's mean arrival (``at_mean_arrival``), which is chosen when the SDC is read. The ECO session read the SDC onto the routed database before its SPEF, so that the choice was made on cell delays alone, and fell on ``spare_f9_flop``, a spare flop whose extracted clock arrives at 515.9 ps at SS. Sign-off reads the wires first and chose ``u_load_station.u_skid.out_data[190]``, at 559.5 ps. Timed with the SDC read after the SPEF, the same session shows -38.7 ps on the same path and chooses a register of the same skid. The ECO therefore saw ``ld_valid``'s setup at +53.7 ps and its hold as short, and its hold repair, which may spend setup down to zero, spent it on that input. In run 39 the two choices happened to agree (+4.5 ps in the flow, +5.0 ps in sign-off). Flat timing, which chooses among every register of the engine, took a tile register at 541.5 ps, and missed by 24.5 ps. Commit 537fea2 reads the SPEF before the SDC in the top's two post-route sessions. The top's earlier stages are unchanged (its tree stage reads the SDC again on estimated wires), and so are the partitions' sessions, whose databases are frozen.

Run 42
~~~~~~

Run 42 is a trial of commit 537fea2 on run 41's databases, not a release call: a copy of run 41's checkout and build folder with the two post-route scripts of that commit, in which ``make bse_top-backend bse_top-views THREADS=8`` ran the top's finish stage again from run 41's routed database, then ``signoff run signoff/bse_top.toml`` without ``--record`` in a folder of its own, and ``make flat-timing``.

- With the SDC read after the SPEF, the ECO saw +16.4 ps of setup before its repair (run 41's session: +53.7 ps), and its hold repair added 141 cells (251). The finished top had +18.0 ps of setup and +9.0 ps of hold at FF in the flow's own report, with no slew or capacitance miss and no router marker.
- Sign-off: the slack check passes, at +14.2 ps of setup at SS and +9.0 ps of hold at FF (run 41: -42.5 and +7.5 ps; run 39: +5.0 and +5.7 ps), and so do DRC, LVS, the electrical, structure, bench, SDC and mutant checks; cell area 1,207 um2. The run ended SIGNOFF FAIL on two checks that the copy could not serve: ``levels``, because the copied build folder held no sign-off run of the partitions, and ``record``, which compared the new top with run 41's record of the failing one. Without the partitions' runs their power was left out of the top's, so its power and drop figures (4.77 mW, 0.59%) are not the engine's. A run of ``levels``, ``power`` and ``ir`` alone (``--only``, SIGNOFF PARTIAL), with run 41's partition runs copied in, passes all three: 204.01 mW, drop 1.310% on VDD and 1.252% on VSS, both partitions' runs PASS.
- Flat timing passes: +11.3 ps of setup (the curve's ``sum_pnl[44]``, as in run 39) and +4.9 ps of hold in both modes at SS and FF. The four tiles' mean register arrivals are within 7.2 ps of each other at SS and at FF.

Run 39
~~~~~~

Run 39 is one ``make signoff THREADS=8 FREEZE=1 SIGNOFF_OPTIONS="--record --release"`` call on a fresh clone of commit 8e40a11 with ``build/`` linked to an empty folder, from 20:25:39 to 23:29:08 (11,009 s, 3 h 03 min 29 s). For its first 25 minutes the top's finish stage of run 38 ran beside it, and from 20:59 to about 22:00 flat timing and model sessions on run 38's databases, so the figure is not that of an idle machine.

The call built every level and ran every check, but ended ``MAKE SIGNOFF FAIL: signoff-bse_tile signoff-bse_curve signoff-bse_top check-targets liberty-vs-flat``:

- The three sign-off steps stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``: the command refuses ``--release`` beside ``--record``. ``check-targets`` failed with them, since it reads their reports. Each level was then run by hand on the same build folder, first with ``--record`` and then with ``--release`` in a folder of its own, and ``make check-targets`` once the top had recorded (table below). Commit 0455c4f adds ``RELEASE=1`` to ``make signoff`` for those release runs, and stops make on ``--release`` in ``SIGNOFF_OPTIONS``; it has not run yet.
- ``make liberty-vs-flat`` fails: 12 of 512 arcs flatter flat timing by more than 5 ps (the integration notes, Results on release 1.1). With the comparison's split fixed after the run (the same sessions' reports compared again), 5 arcs remain, worst 5.9 ps.

The partitions came out byte-identical to run 35's: ``FREEZE=1`` renewed views/ and runs/frozen_tile.csv and left both unchanged, and both partitions' figures equal run 35's. The top equals run 38's trial (the same netlist, and the same SPEF but for its date line).

.. list-table:: Run 39, commit 8e40a11
   :header-rows: 1

   * - Step
     - Verdict
     - Figures (release 1.0, run 31, in brackets)
   * - ``signoff run signoff/bse_tile.toml --record``, by hand, 22:10 to 22:30
     - SIGNOFF PASS, 28 passed
     - setup +18.3 ps (+20.2), hold +4.9 ps (+5.6), 43.47 mW, drop 0.71%, cell area 3,887.4 um2 (3,826.8), utilization 56.2% (55.7%)
   * - ``signoff run signoff/bse_curve.toml --record``, by hand, 22:10 to 22:28
     - SIGNOFF PASS, 28 passed
     - setup +11.3 ps (+12.5), hold +9.4 ps (+6.3), 25.36 mW, drop 0.43% VDD and 0.46% VSS, cell area 2,959.9 um2 (2,906.4), utilization 56.3% (55.8%)
   * - ``signoff run signoff/bse_top.toml --record``, by hand, 23:09 to 23:35
     - SIGNOFF PASS, 28 passed
     - setup +5.0 ps (+7.0), hold +5.7 ps (+6.0), 204.0 mW (202.5), drop 1.310% VDD and 1.252% VSS (1.30% and 1.24%), cell area 1,221.4 um2 (1,192.8)
   * - ``signoff run --release``, ``bse_tile``, by hand, 22:38 to 22:56
     - SIGNOFF PASS, 29 passed
     -
   * - ``signoff run --release``, ``bse_curve``, by hand, 22:29 to 22:43
     - SIGNOFF PASS, 29 passed
     -
   * - ``signoff run --release``, ``bse_top``, by hand, 23:36 to 00:01
     - SIGNOFF PASS, 29 passed
     -
   * - ``make check-targets``, by hand
     - PASS
     - ``make check-ir`` 2.024% VDD and 1.966% VSS with the tile (2.013% and 1.956%), broadcast 4 cycles, SLVT 1.0% at the top, floorplan checks
   * - ``make flat-timing``
     - FLAT TIMING PASS
     - setup +11.3 ps (+7.0), hold +3.3 ps (+3.0), both modes, SS and FF
   * - ``make liberty-vs-flat``
     - FAIL
     - 12 of 512 arcs flatter flat timing by more than 5 ps, worst 23.1 ps (67 of 496 on run 31 at 60 ps); 5 of 512, worst 5.9 ps, with the fixed split (runs/liberty_vs_flat.csv)
   * - ``make check-spares``, final layouts
     - SPARES PASS at every level
     - tile 38 modules, worst distance 20.6 um; curve 33, 20.3 um; top 27, 31.4 um
   * - ``make scan-sims``
     - SCAN SHIFT PASS at every level
     - 20,472 flops on the top's five chains
   * - ``make check-frozen``
     - FROZEN TILE PASS
     -
   * - ``make xcheck``
     - XCHECK PASS
     -
   * - ``make cell-counts``
     - PASS
     - 132,039 placed standard cells over all levels and copies (131,221), spares apart: runs/cell_counts.csv
   * - ``make handoff``
     - HANDOFF PASS, 33 views
     - runs/views_manifest.csv

The top's worst setup path in sign-off is ``ld_valid`` into the load station's skid flops, which the post-route ECO repaired from -8.1 ps (run 38). The core reset's fan-out, release 1.0's worst path at +7.0 ps, is no longer among the top's worst paths (run 34: every local copy at +235 ps or more). The four tiles' mean clock arrivals are within 8.7 ps at SS and 8.5 ps at FF (runs/top_clock.rst, Release 1.1).

Excerpt of the top's 6_final.rpt (OpenROAD's own figures, before sign-off's extraction)::

    worst_slack_ps 4.5
    tns_ps 0.0
    worst_hold_slack_fast_ps 5.7
    post_route_new_cells 130
    post_route_resized_cells 12
    post_route_setup_slack_before_ps -8.1
    post_route_slew_pins_after 0
    post_route_router_violations 0
    utilization_pct 91.3

The pictures of the three routed levels in runs/ are run 39's (the partitions' are unchanged from run 35).


Run 35
~~~~~~

Run 35 is ``make signoff THREADS=8 FREEZE=1`` on a fresh clone with ``build/`` linked to an empty folder. A first attempt at commit 8e514b2 (15:46) was stopped by hand during the partitions' detailed routing, once run 34 showed the second result station's path at -23.3 ps. The run began again from an empty folder at commit b12649f at 16:20:06.

- The partitions were built side by side and renewed views/ and runs/frozen_tile.csv. The tile reached its views at 17:28 and the curve partition at about 17:08.
- The top's tree stage stopped at 17:51: ``repair_design``, now holding the partition inputs to 150 ps, had to put a buffer in front of a kept crossing repeater (``[ERROR RSZ-3006] Failed to insert buffer before loads for net tile3_scan_out[2]``). Commit fbe2cfe lets the top's repair release the kept repeaters while it runs.
- A second call at commit fbe2cfe, on the same folder, began at 17:54:24. It ran the partitions' placement again (byte-identical databases, since the placement stamp had changed its list of inputs), their sign-off runs, and the top from its tree stage.
- The top's tree stage ended at -158.3 ps, on ``ld_ready``. The gate ``_10286_``, which the reset gating of ``ld_ready`` shares with the result stations' gating, was placed in the spine, so the path leaves the west strip and comes back round the curve partition through ``crossing_9`` (112 ps on its way to the spine and 156 ps through the three repeaters). Run 34 and run 31 had no such path. The gate had followed the core reset's station register, which was free and went to the middle of its loads in the spine, since it feeds every partition and every local reset copy. Commit 2d8a0fa fences it with the synchronizer, and a trial from placement on run 35's synthesis and partitions (run 36) put ``ld_ready`` at +38.1 ps and the top's worst path at +23.6 ps after placement (run 35: -23.5 ps on both). At its tree stage, though, run 36 had -67.0 ps on the scan wire from ``u_tile0`` ``scan_out[0]`` to ``u_tile1`` ``scan_in[0]``, which a placement buffer had taken into the west strip, so that the crossing cut sent it round the curve partition twice (``crossing_13`` and ``crossing_7``). Run 36 was stopped there; runs 37 and 38 below trace and fix it. Run 35's own top reached detailed routing at -182.5 ps of setup and -5.6 ps of hold before its finish stage. The top's routing, finish, sign-off, flat timing, the model comparison and the hand-off had not ended when this record was written.

Runs 36 to 38
~~~~~~~~~~~~~

Run 37 ran the top's placement stage alone on run 36's global placement and printed the buffer's position after each step. Global placement had put ``place2093`` (BUFx24, on the scan wire from ``u_tile0`` ``scan_out[0]`` to ``u_tile1`` ``scan_in[0]``) in the spine at (126.8, 124.0) um, and the scan swap, the spares, ``repair_design``, ``repair_timing`` and ``detailed_placement`` left it there (126.8, 122.6). ``improve_placement`` then moved it to (9.8, 157.1) um, in the west strip, and its neighbour ``place2090`` on ``scan_out[3]`` to (5.0, 141.8). Over the whole top that step moved 317 cells by more than 20 um, most of them buffers and inverters in the spine and along the north channel between partition pins, some by over 100 um (``place2143`` from x = 109.6 to 214.0 um). Held to ``-max_displacement 10``, the same step moved no cell by more than 20 um and left ``place2093`` at (127.4, 121.0). The top's placement now runs it so (commit e65f42b); the partitions keep the unlimited step with which their frozen databases were built.

Run 38 built the top from that placement on run 35's synthesis and partitions. Setup at placement rose from +23.6 ps (run 36) to +40.5 ps, the tree stage ended at +22.0 ps with the scan wires met, and global routing at +3.3 ps with no overflow. Detailed routing came out at -8.1 ps, on ``ld_valid`` into the load station's skid flops: the NAND3 that decodes the skid's load drives a BUFx5 (``place1678``) with 62 enables at 124 ps of slew, and the extracted wires were slower than global routing had estimated. The post-route ECO repaired hold and slew only, so commit 8e40a11 lets it repair setup too, ahead of the hold repair, where the extracted wires leave less than 3 ps. Run again on run 38's routed database, its setup repair resized 15 cells and cloned one (+6.2 ps before the ECO route), and the whole ECO, with the hold and slew repair, ended with 130 new cells and 12 of another size (6_4_eco.rpt). The finished top had +4.5 ps of setup, +5.7 ps of hold at FF, no slew or capacitance miss and no router marker (6_final.rpt).

.. list-table:: Run 35, partitions
   :header-rows: 1

   * - Step
     - Verdict
     - Figures (release 1.0, run 31, in brackets)
   * - ``signoff-bse_tile``
     - SIGNOFF PASS, 28 passed, in both calls
     - setup +18.3 ps (+20.2), hold +4.9 ps (+5.6), 43.47 mW (43.12), drop 0.71% (0.71%), cell area 3,887.4 um2 (3,826.8)
   * - ``signoff-bse_curve``
     - SIGNOFF PASS, 28 passed
     - setup +11.3 ps (+12.5), hold +9.4 ps (+6.3), 25.36 mW (25.24), drop 0.46% (0.46% on VSS), cell area 2,959.9 um2 (2,906.4)
   * - ``signoff run --release``, ``bse_tile``
     - SIGNOFF PASS, 29 passed
     - run beside the first call, 17:32 to 17:51
   * - ``signoff run --release``, ``bse_curve``
     - SIGNOFF PASS, 29 passed
     - run once the curve partition's own run had recorded, 18:29 to 18:44
   * - ``make check-spares``, tile and curve final layouts
     - SPARES PASS at both
     - tile 38 modules, worst distance 20.6 um (``tielo``); curve 33 modules, 20.3 um (``buf``); the top's 27 modules at placement, 31.5 um
   * - utilization, routed
     - 
     - tile 56.2% (55.7%), curve 56.3% (55.8%)

The renewed frozen tile database, in runs/frozen_tile.csv:

.. list-table::
   :header-rows: 1

   * - Role
     - sha256
     - Size
   * - netlist
     - 3a5679c871b73ce0a7cf32865df799aac9d17f9caa82a023bb04a6ca0e8b7552
     - 3,049,500 bytes
   * - gds
     - 7222fc4606416fdca5ea8c1138f1866310f87424ddffff16abfc4ad51ee33163
     - 43,560,714 bytes, written without dates
   * - gds_geometry
     - 52004cb973d1153d45cd8f2783918d5b4937613d30c7a2f4ff37b5fd5fd7acc5
     - 10,272,481 shapes
   * - lef
     - e7cc3fc48b86ef3bc08aa4fae030954d35b1d93a5df15c9433e6a71daefc13cf
     - 21,487 bytes, unchanged from release 1.0
   * - sdc
     - 3fc0681a2b3abfeb55f4d4093b34566c66f4a44235b3cb8023bb3eb5bd6cfb41
     - 3,060 bytes, unchanged

The pictures of the routed partitions in runs/ (bse_tile_route.png, bse_curve_route.png) were first drawn from run 35, and run 39 drew them again byte-identical. The spares leave the tile's abstract unchanged, so its LEF is byte-identical to release 1.0's. Its three Liberty models differ, since flow/views.tcl now writes them differently. ``make check-frozen`` holds the top to this record once the top is rebuilt on it. Not run in run 35: the top's sign-off, the release bars at the top, flat timing, ``make liberty-vs-flat``, scan shift, the frozen-tile check, the cell counts and ``make handoff``.

Release 1.0
-----------

Release 1.0 is commit d1c27a2, on run 31. Every level is signed off: ``make signoff`` from a clean checkout ends MAKE SIGNOFF PASS, and ``signoff run --release`` gives SIGNOFF PASS at ``bse_tile``, ``bse_curve`` and ``bse_top``.

Release 1.0 was first cut at commit 33e3c12 on run 28, with the top's electrical check open on three pins. The cause was the top's post-route repair, which ran without the dont-use list (runs/top_backend.rst, runs 29 and 30). The release was cut again on run 31 once that was fixed.

The frozen tile database of release 1.0, which release 1.1 replaces, had these checksums (runs/frozen_tile.csv at commit d1c27a2):

.. list-table::
   :header-rows: 1

   * - Role
     - File
     - sha256
     - Size
   * - netlist
     - ``build/bse_tile/6_final.v``
     - 72166a75809f96743a46c5eaed478f5979fdf2d6757a4729cd5b6206415ab0a7
     - 2,996,373 bytes
   * - gds
     - ``build/bse_tile/6_final.gds``
     - d6178e33294da9efc75d6a983dfc795d1f35b3600dc0d6d8f81eae9e0c3b14cb
     - 43,025,174 bytes
   * - gds_geometry
     - ``build/bse_tile/6_final.gds``
     - 3762f468b1deb82de08a36b79f2ae31e57209775f5a07689fc089065c53560ea
     - 10,258,635 shapes
   * - lef
     - ``build/bse_tile/views/bse_tile.lef``
     - e7cc3fc48b86ef3bc08aa4fae030954d35b1d93a5df15c9433e6a71daefc13cf
     - 21,487 bytes
   * - sdc
     - ``constraints/bse_tile.sdc``
     - 3fc0681a2b3abfeb55f4d4093b34566c66f4a44235b3cb8023bb3eb5bd6cfb41
     - 3,060 bytes

Run 31: make signoff from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 31 began on a fresh clone with ``build/`` linked to an empty folder and ``THREADS=8``, the thread count of every build in runs/. The partitions and the top up to detailed routing were built at commit cc901c2, and the top's finish stage and everything after it at commit d251a4e. No input of an earlier stage changed between the two commits. It took five make calls in three steps on the one build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - From
     - To
     - What ran
   * - ``make bse_tile-backend``, then ``make bse_curve-backend`` and ``make bse_top-scan``
     - cc901c2
     - 05:16
     - 07:40
     - the tile (to 06:42) and the curve partition (to 07:35) from synthesis to GDS and views, then the top from synthesis to scan stitching
   * - ``make bse_top-detailed_route``
     - cc901c2
     - 07:41
     - 08:23
     - the top's tree, global route and detailed route
   * - ``make signoff``
     - d251a4e
     - 08:24
     - 10:22
     - the top's finish stage in its two sessions and its GDS, the three sign-off runs, the target checks, scan shift, the frozen-tile check, flat timing and the four-state check

From the clean checkout to the verdict took 5 h 05 min 37 s of wall time (05:16:40 to 10:22:17), with other runs on the machine. The top's routed database before the finish stage was byte-identical to run 27's, and its final DEF and netlist to run 30's. The tile's netlist and LEF came out byte-identical to the frozen database (runs/frozen_tile.csv). The tile's floorplan stage ran again in the last call of step 1 and in step 2, with a byte-identical database each time, because of the make fault that commit 90f4431 fixed. Step 3, at the fixed commit, ran no stage again. While step 1 was running, a second make call was started by mistake at 07:39:18 and stopped three seconds later, inside the tile's floorplan stage, before that stage wrote its database.

.. list-table:: Verdicts of run 31
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - ``signoff-bse_tile``
     - SIGNOFF PASS, 28 passed
     - setup +20.2 ps, hold +5.6 ps, 43.12 mW, drop 0.71%
   * - ``signoff-bse_curve``
     - SIGNOFF PASS, 28 passed
     - setup +12.5 ps, hold +6.3 ps, 25.24 mW, drop 0.43% on VDD and 0.46% on VSS
   * - ``signoff-bse_top``
     - SIGNOFF PASS, 28 passed
     - setup +7.0 ps at SS, hold +6.0 ps at FF, 202.5 mW, drop 1.30% on VDD and 1.24% on VSS, no pin over the slew limit, DRC on the 150 of 750 windows that the deck drew and LVS clean
   * - ``check-targets``
     - FLOORPLAN, IR and BROADCAST PASS
     - drop of the top and the worst partition 2.013% on VDD and 1.956% on VSS against 3%; SLVT 0.4%, 2.2% and 3.0%; broadcast 4 cycles into every tile
   * - ``scan-sims``
     - SCAN SHIFT PASS at every level
     - the top's five chains, 20,465 flops, 5,246 shift cycles on Verilator (1,027 s)
   * - ``check-frozen``
     - FROZEN TILE PASS
     - four instances and the GDS cell from the frozen tile database
   * - ``flat-timing``
     - FLAT TIMING PASS
     - worst setup +7.0 ps (a top path), worst partition port +12.5 ps at SS, hold +3.0 ps at FF (``u_tile0``)
   * - ``xcheck``
     - XCHECK PASS
     - data outputs known 128 core and 44 fabric cycles after reset
   * - ``make signoff``
     - MAKE SIGNOFF PASS
     -

Release bars
~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` ran on run 31's databases at commit d251a4e, each with a folder of its own, beside call 3: the partitions from 08:24 to 09:12, while the top's finish stage ran, and the top from 09:25 to 09:59, once its GDS was written.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
   * - ``bse_tile``
     - SIGNOFF PASS, 29 passed
   * - ``bse_curve``
     - SIGNOFF PASS, 29 passed
   * - ``bse_top``
     - SIGNOFF PASS, 29 passed

Views
~~~~~

``make handoff`` ran on run 31's build folder at commit d251a4e from 09:29 to 09:36, beside call 3's sign-off runs. It ran no stage again and wrote the top's views (LEF, Liberty and SPEF for each corner), the SDC of each mode at every level and the copies of the GDS and netlists: 33 views, listed with their sizes, checksums, commit and stage stamps in runs/views_manifest.csv. The partitions' LEF and Liberty in it equal the committed ones in views/, and the ``rebuilt`` check of both partition runs passes. The top's Liberty models, written one corner a session, read +7.0 ps of setup at SS and +5.9 ps of hold at FF.

Report excerpts
~~~~~~~~~~~~~~~

Worst setup at SS and hold at FF per level and mode, and the drop per rail, from run 31's sign-off reports. The drop per layer of the top's grid, which run 31 keeps, is in runs/top_power.rst::

    bse_tile   setup/func/SS    0.020173 ns (at least 0), u_exp.y_sum_q[21]$_DFF_P_/QN to u_exp.r_q[16]$_DFF_P_/D
    bse_tile   hold/func/FF     0.005639 ns (at least 0), u_accum.base_q[6]$_DFF_P_/QN to u_accum.g_slot[0].slot_sum_q[6]$_DFF_P_/SI
    bse_tile   setup/shift/SS   0.12817 ns (at least 0), tile_id[0] to u_accum.drop_last_q$_SDFF_PN0_/D
    bse_tile   hold/shift/FF    0.005639 ns (at least 0), u_accum.base_q[6]$_DFF_P_/QN to u_accum.g_slot[0].slot_sum_q[6]$_DFF_P_/SI
    bse_tile   drop/VDD         0.714 % (at most 1), 5 mV at u_table.u_macro (31.18, 18.96)
    bse_tile   drop/VSS         0.714 % (at most 1), 5 mV at u_table.u_macro (31.18, 18.576)
    bse_curve  setup/func/SS    0.012495 ns (at least 0), g_return[0].u_return.count[0]$_SDFF_PN0_/QN to u_result.merge_data[56]$_DFF_P_/D
    bse_curve  hold/func/FF     0.006291 ns (at least 0), u_result.subtract_data[60]$_DFF_P_/QN to u_node_pipe.shift[94]$_DFFE_PP_/SI
    bse_curve  setup/shift/SS   9.1235 ns (at least 0), g_return[0].u_return.count[0]$_SDFF_PN0_/QN to u_result.merge_data[56]$_DFF_P_/D
    bse_curve  hold/shift/FF    0.006291 ns (at least 0), u_result.subtract_data[60]$_DFF_P_/QN to u_node_pipe.shift[94]$_DFFE_PP_/SI
    bse_curve  drop/VDD         0.42857 % (at most 1), 3 mV at u_curve_ram.u_macro (34.03, 55.008)
    bse_curve  drop/VSS         0.46371 % (at most 1), 3.25 mV at u_curve_ram.u_macro (34.03, 54.624)
    bse_top    setup/func/SS    0.006982 ns (at least 0), core_rst_local_n$_DFF_P_/QN to u_cmd_core.cfg_ld_tile[0]$_SDFFE_PN0P_/D
    bse_top    hold/func/FF     0.005981 ns (at least 0), u_tile0/rt_data[29] to u_return_station0.curve_rt_data[29]$_SDFF_PN0_/D
    bse_top    setup/shift/SS   0.59859 ns (at least 0), u_ahb_slave.tcount_words[17]$_SDFFE_PN0P_/QN to u_cmd_core.cfg_tcount[17]$_SDFFE_PN0P_/D
    bse_top    hold/shift/FF    0.005981 ns (at least 0), u_tile0/rt_data[29] to u_return_station0.curve_rt_data[29]$_SDFF_PN0_/D
    bse_top    drop/VDD         1.2994 % (at most 2), 9.1 mV at u_tile2 (116.154, 59.043)
    bse_top    drop/VSS         1.242 % (at most 2), 8.69 mV at u_tile3 (232.218, 59.427)

Run 28: the first cut
~~~~~~~~~~~~~~~~~~~~~

Run 28 began on a fresh clone with ``build/`` linked to an empty folder, ``THREADS=8`` (the thread count of every build in runs/), with the partitions at commit 4abb1a8. Their inputs are the same at commits 867a079 and 3c40179, so no partition stage ran again after the checkout moved on; the top was built at 3c40179. It took four make calls on the one build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - From
     - To
     - What ran
   * - ``make bse_tile-backend bse_curve-backend``
     - 4abb1a8
     - 23:21
     - 00:39
     - the tile from synthesis to GDS and views; stopped at the tile's picture, so that the curve partition could run in a call of its own
   * - ``make bse_curve-backend``
     - 4abb1a8
     - 00:27
     - 01:07
     - the curve partition from synthesis to GDS and views (39 min 42 s)
   * - ``make signoff``
     - 867a079
     - 01:25
     - 01:44
     - the top from synthesis to its tree; stopped to take commit 3c40179, which runs the project's checks beside the sign-off runs
   * - ``make signoff``
     - 3c40179
     - 01:44
     - 04:08
     - the top's global route to GDS, the three sign-off runs, the target checks, scan shift, the frozen-tile check, flat timing and the four-state check

From the clean checkout to the verdict took 4 h 47 min of wall time (23:21 to 04:08), with other runs sharing the machine and an 18-minute pause between the second and third calls; the last call took 2 h 23 min 52 s. The tile's netlist and LEF came out byte-identical to the frozen database (runs/frozen_tile.csv), its GDS equal in geometry, and the top's netlist and reports byte-identical to run 27's through the finish stage.

.. list-table:: Verdicts of run 28
   :header-rows: 1

   * - Step
     - Verdict
     - Figures
   * - ``signoff-bse_tile``
     - SIGNOFF PASS
     - setup +20.2 ps, hold +5.6 ps, 43.15 mW, drop 0.71%
   * - ``signoff-bse_curve``
     - SIGNOFF PASS
     - setup +12.5 ps, hold +6.3 ps, 25.24 mW, drop 0.46%
   * - ``signoff-bse_top``
     - SIGNOFF FAIL: 26 passed; slack fails only on its pending row, which had gone stale; electrical open
     - setup +5.4 ps at SS, hold +5.1 ps at FF, 202.6 mW, drop 1.30% on VDD and 1.24% on VSS, DRC on the 150 of 750 windows that the deck drew and LVS clean, 3 pins over the slew limit at SS
   * - ``check-targets``
     - FLOORPLAN, IR and BROADCAST PASS
     - drop of the top and the worst partition 2.014% on VDD and 1.957% on VSS against 3%; broadcast 4 cycles into every tile
   * - ``scan-sims``
     - SCAN SHIFT PASS at every level
     - the top's five chains, 20,465 flops, 5,246 shift cycles on Verilator (947 s)
   * - ``check-frozen``
     - FROZEN TILE PASS
     - four instances and the GDS cell from the frozen tile database
   * - ``flat-timing``
     - FLAT TIMING PASS
     - worst setup +5.4 ps (a top path), worst partition port +12.5 ps at SS, hold +2.1 ps at FF
   * - ``xcheck``
     - XCHECK PASS
     - data outputs known 128 core and 44 fabric cycles after reset
   * - ``make signoff``
     - MAKE SIGNOFF FAIL: signoff-bse_top
     -

Release bars
~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` ran on run 28's databases, each with a folder of its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
   * - ``bse_tile``
     - SIGNOFF PASS, 29 passed
   * - ``bse_curve``
     - SIGNOFF PASS, 29 passed
   * - ``bse_top``
     - SIGNOFF FAIL, 27 passed; electrical fails on the three slew pins at SS, and slack only on the pending row of its slack, which had gone stale at commit 3c40179
