Top power grid (run 21)
=======================

The top's whole run (run 19) left the drop at 4.78% on VDD and 4.52% on VSS, against the top's 2% share. The drop and the branch currents of that run were read by layer before the grid was changed, and each change was then tried on the routed database of run 19. For each trial the upper layers were stripped and built again with pdngen (``pdngen -ripup``), the bump points were generated from the new M9 straps, and the sign-off command's own drop script (``ir/NET.tcl`` of run 19, which carries every instance's power) was run on the result with only the database and the feed points changed. The trials are estimates: the routed signal wires of run 19 stay where they were, and the sign-off check itself only runs on the rebuilt top.

Cause
-----

- The worst nodes of run 19 were the tiles (33.5 mV at ``u_tile0`` on VDD), and the top's own cells beside them sat at about 26 mV.
- The largest branch currents were on M8: single 1.6 um segments carried up to 7.5 mA at 0.25 ohm/um, for 12 mV in 6.5 um. M8 and M9 had 1.6 um straps on 21.6 um for each rail, 5.4 ohm a square under each rail at the check's 0.40 ohm a square.
- The check draws a partition's whole current where the partition's supply pins cross its centre line. With M7 on 10.8 um a rail, the M6 pin segment between that line and the nearest M7 strap carried the whole current of each pin, about 3.4 mA over 6 um, which was 12 to 14 mV of the tiles' VSS drop once M8 and M9 were wide.
- The M6 to M7 cuts were not a cause: 28 cuts at each crossing carry about 0.14 mA each.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - M7 (width / pitch a rail)
     - M8 and M9
     - Bump feed
     - VDD
     - VSS
   * - run 19, sign-off
     - 0.544 / 10.8 um
     - 1.6 / 21.6 um, rails paired
     - nearest strap under the pad
     - 4.78%
     - 4.52%
   * - A
     - 0.544 / 10.8 um
     - 1.8 / 5.6 um, rails interleaved
     - every strap of the rail under the pad
     - 1.61%
     - 1.98%
   * - B
     - 0.544 / 5.4 um
     - 1.8 / 5.6 um
     - every strap under the pad
     - 1.41%
     - 1.36%
   * - E (chosen)
     - 0.544 / 5.4 um, both rails 1.35 um from the tiles' centre lines
     - 1.8 / 5.6 um
     - every strap under the pad
     - 1.30%
     - 1.24%

In B the tile nodes were 4 to 5 mV below their neighbours on the rail whose M7 strap lay 2 um from the centre line. E moves the M7 offset so that both rails straddle the tiles' centre lines. A trial that added one extra M7 strap at each centre line built no strap, and was dropped.

The bump plan is unchanged: each rail has a bump every 43.2 um, the VSS array offset by half a pitch, so bumps stand 30.5 um apart, which is a fine-pitch flip-chip array. A bump now feeds every strap of its rail under its 16 um pad. With about 38 bumps a rail, each carries about 7.6 mA.

The arithmetic is in the grid script (flow/pdn.tcl). M8 and M9 straps of 1.8 um stay below the 1.805 um width at which the rules ask for two cuts, at the 1.0 um spacing of wide metal. M7 keeps 80% of its tracks for the top's signals.

Not checked here: DRC of the new straps and the top's routing with the denser M7. Both come with the rebuilt top.
