Manitoulin-BSE specification
============================

Manitoulin-BSE is one bond scenario engine of the fixed-income risk accelerator. A host loads a book of cashflows, a table of key-rate scenarios, a base curve and the base PV of every bond. The engine then prices every bond under every scenario of a run and returns the P&L of each bond against the base curve, followed by the portfolio total of the scenario. The accelerator holds 16 engines.

The engine is built in ASAP7 at a core clock of 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C), with hold also closed at the fast corner. It contains one curve partition, four tile partitions hardened from one tile database, and a top level with the AHB-Lite register slave, the load and result streams and the stations between partitions. What is seen at the ports and registers is defined in the interface document, which this specification does not repeat.

Data flow
---------

For each scenario the curve partition reads the eight key-rate shifts once, then the 64 base nodes one per cycle. It shifts each node's log discount factor by the key-rate move interpolated at the node time, forms the step to the next node, and broadcasts the 64 node pairs to every tile, followed by a commit word. Each tile holds 1,024 cashflows in four banks and streams them through one pipe, one cashflow a cycle. The pipe interpolates the log discount factor inside the node interval, evaluates the exponential, scales by the amount and accumulates per bond. At the last cashflow of a bond the tile returns its PV. The curve partition subtracts the base PV of the bond, adds the P&L into the scenario's portfolio sum and sends the bond result on the result stream. When all four tiles have ended the scenario, the total follows.

Four tiles at one cashflow a cycle give four cashflows a cycle, so a book of 4,096 cashflows revalues one scenario every 1,024 cycles in steady state. The curve for scenario s+1 is broadcast into the other bank of every tile's curve table while the tiles run scenario s, so consecutive scenarios follow with no gap.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``bse_top``
     - AHB-Lite slave
     - register map on ``fab_clk``, error responses, wait states
   * -
     - command crossing
     - four-phase request and acknowledge to the core domain, status synchronizers, snapshot of the scenario count
   * -
     - reset synchronizers
     - three stages in each domain, bypassed by ``test_mode``
   * -
     - load station
     - two-entry skid buffer on the 256-bit load stream at the west edge
   * -
     - result stations
     - two two-entry skid buffers along the north channel to the east edge
   * -
     - return stations
     - one register stage and a credit register on each tile's return path
   * - ``bse_curve``
     - sequencer
     - runs scenarios ``first`` to ``first + count - 1`` and tracks which curve table bank is free
   * -
     - node pipe
     - scenario word, base node reads, key-rate interpolation, shift and step, broadcast
   * -
     - load unit
     - writes the scenario table, base curve and base PV, forwards cashflows to the tiles
   * -
     - result unit
     - return buffers and credits, round-robin merge, base PV read, subtract, portfolio sums, output skid buffer
   * - ``bse_tile``
     - broadcast receiver
     - port registers, curve table writes, bank writes, commit queue, configuration
   * -
     - issue
     - cashflow counter, bank select, throttle on result FIFO space
   * -
     - pipe
     - interpolation, exponential, scale, one-cycle accumulate with ``SLOTS`` slots
   * -
     - result FIFO and return sender
     - messages and end markers, two beats each, credit counter

Memories
--------

All 23 macros are the platform's fakeram views, each behind one wrapper module per type. For IR analysis every instance counts as active (2.5 mW per 64-bit macro, 4 mW for the 256x128).

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Per instance
     - Total
   * - scenario table
     - ``fakeram_256x128``
     - ``bse_ram_256x128``
     - 1 in the curve
     - 1
   * - base curve (words 0 to 63 used)
     - ``fakeram7_128x64``
     - ``bse_ram_128x64``
     - 1 in the curve
     - 1
   * - base PV
     - ``fakeram_256x64``
     - ``bse_ram_256x64``
     - 1 in the curve
     - 1
   * - cashflow banks
     - ``fakeram_256x64``
     - ``bse_ram_256x64``
     - 4 in each tile
     - 16
   * - curve table, two banks of 64 node pairs
     - ``fakeregfile_128x64``
     - ``bse_regfile_128x64``
     - 1 in each tile
     - 4

The platform ships no usable simulation model of ``fakeram7_128x64`` and ``fakeregfile_128x64``, so the project keeps its own models of all four macro types in ``models/``. Every timing figure that involves a macro rests on the fakeram Liberty, which is an abstract typical-only view, and is an estimate.

Tile pipe
---------

The tile has one pipe with no stall inside it. A cashflow enters at issue and its PV contribution reaches the accumulator a fixed number of cycles later. The issue stage throttles only when the result FIFO could overflow, counting the FIFO's occupancy and the closing cashflows (``last`` set) in flight. Backpressure on the result stream therefore never stalls the pipe.

The accumulate stage holds only a slot select, a 48-bit add and the write-back of the slot. The tag lookup against all slots and the choice of a free slot are made one stage earlier, with a bypass for the cashflow that is in the accumulate stage. A bypass match on a slot that is closing counts as a miss, and that slot is offered as free, because the same tag can open again in the next cycle when a one-bond tile crosses a scenario boundary.

.. list-table:: Tile pipe, in cycles from issue
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - next cashflow, FIFO room check, read of one bank
   * - 1
     - cashflow
     - bank output selected and registered
   * - 2
     - curve address
     - fields decoded, curve table read at {s%2, node}
   * - 3
     - pair
     - L and D registered, Booth digits of the offset
   * - 4 to 5
     - interpolation
     - carry-save D x offset plus L, then the 48-bit add
   * - 6 to 14
     - exponential
     - x log2(e), u = r ln 2, the squarer, table entry times the correction, rounding shift
   * - 15 to 16
     - scale and slot lookup
     - DF x amount, tag compare and free-slot choice with the bypass
   * - 17
     - accumulate
     - select, 48-bit add, write-back of the slot, open and close
   * - 18 to 21
     - FIFO and return
     - message registers, FIFO entry, two beats on the port

In ASAP7 at the slow corner a logic gate costs 40 to 50 ps, a 48-bit add about 570 ps and a carry-save tree of 13 rows about 600 ps. Each multiply therefore takes a carry-save stage and an add stage, and the exponential, with four dependent multiplies and the shift, takes nine stages rather than the three or four first planned.

A tile starts scenario s once it has issued every cashflow of s-1 and holds the commit of s. The last cashflow of a scenario carries an end flag down the pipe. When it has been accumulated, every slot still open is closed with the left-open flag, and the end marker of the scenario is queued behind the scenario's last result, in the same cycle if needed, so no bubble is spent.

Exponential
~~~~~~~~~~~

The exponential is exact to the integer steps of the interface. It multiplies by log2(e) as a constant, splits the result into an integer part n and a 24-bit fraction, looks up 2^(k/64) for the top six fraction bits, and corrects for the remaining 18 bits with the quadratic 1 + u + u^2/2 of u = r ln 2 (a small squarer). One multiply by the table entry and a rounding shift by n follow. A linear correction alone would leave an error of about 2^-14, near the size of a 1 bp P&L on a one-year cashflow, so the quadratic term is needed. The cubic term that is left out is below 2^-21 over the table step, and the model test measures the whole error at 2.5 x 2^-23 for x at or below zero.

Scaling
~~~~~~~

DF carries 23 fraction bits and the amount is a signed 32-bit integer. The contribution keeps 5 fraction bits (a right shift by 18), so its magnitude is below 2^37 and 1,024 of them fit the signed 48-bit accumulator. The book rule that a bond lies in one tile keeps every bond's sum to at most 1,024 contributions.

Result FIFO depth
~~~~~~~~~~~~~~~~~

A return message takes two cycles on a tile's port, and the four tiles share a merge that takes one message a cycle. When all four tiles close bonds at once each gets a quarter of the merge, which is one close every four cycles. The throughput rule of the interface (at most floor(n/4) + 8 closes in any window of n consecutive cashflows of a tile) therefore bounds each tile's backlog at 8 messages above its fair share. The FIFO holds 16 messages. The reservation counts the closes and end markers in the pipe, the FIFO entries, and the last two cashflows whose ``last`` bit is not yet decoded. The worst book that keeps the rule reaches about 8 for the burst, 1 for the end marker, about 6 closes in flight over the 24 cycles to the merge and 2 undecoded, less the 4 messages covered by credits, which is 13. A book that breaks the rule is throttled and still gives correct results.

Over a whole scenario the merge is far from full. Bond tags are unique in the book and number at most 256, so a scenario carries at most 256 results and four end markers through a merge that has 1,024 cycles. Only bursts can build a backlog, and the rule bounds them.

Accumulator slots
~~~~~~~~~~~~~~~~~

The number of slots is the parameter ``SLOTS``, accepted from 8 to 32. It moves the tile's size most, at about 155 cells a slot, and was set at the first synthesis to bring the tile nearest to its estimate of 22,000 cells.

.. list-table:: First tile synthesis, cells without buffers and ties
   :header-rows: 1

   * - ``SLOTS``
     - Cells
   * - 12
     - 22,000
   * - 13
     - 22,122
   * - 16
     - 22,492

``SLOTS`` is 12, which the book rules of the interface follow.

Curve partition
---------------

The node pipe reads the scenario word into registers once per scenario, then one base node word a cycle. For node i it interpolates the key-rate shift at the node time between keys k and k+1, shifts the base log discount factor, and forms the step D to node i+1 once node i+1 has been shifted. It broadcasts one pair a cycle, 64 cycles a scenario, followed by the commit word.

The result unit keeps a buffer of four messages for each tile, which covers the credit loop through the top's return station at one message every two cycles from each tile. A round-robin merge takes one whole message a cycle. Results then pass the base PV read, the subtract and the sum stage. End markers travel down the same stages, so the total of scenario s is formed at the sum stage after its last update and is sent when the fourth end marker of s reaches that stage. At most two scenarios are open, and the bank of scenario s is rewritten with scenario s+2 only after the total of s has been sent, which also frees its sum register. This costs no throughput because the tiles run s+1 from the other bank meanwhile.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 889 ps
     - both partitions, the stations, the core side of the crossing
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - the AHB slave and the fabric side of the crossing
   * - shift mode
     - 10 ns on both clock ports
     - every scan chain, with ``scan_en`` and ``test_mode`` at 1

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Every corner carries 5% on-chip variation, and 10% on the SRAMs, which have a typical view only.

Clock gates are ICG cells behind the wrapper ``bse_clock_gate``, with the test enable on ``scan_en``. The gated groups are the accumulator slots, the result FIFO and the pipe in each tile, and the node pipe and the load path in the curve partition. A synchronous reset acts only on a clock edge, so every gate's enable is the functional enable ORed with the reset of its domain.

A tile's pipe clock runs while a cashflow or marker is in the pipe or the accumulate stage, and it stops when the tile has nothing to issue, between runs and while the tile waits for the commit of its next scenario. Its last edge comes at most 18 core cycles after the edge that takes the tile's last issue: 15 edges carry the token through the 16 pipe stages, one moves it into the accumulate stage, one into the write-back and message registers, and one clears those. The clock then stays stopped until the next issue or core reset.

Clock trees
~~~~~~~~~~~

Each partition has its own tree. The SRAM clock pins are taken off the clock before the tree is built and hung on the register tree afterwards, each by a buffer of its own, about 20 ps ahead of the registers at the slow corner. Left to the tree builder, the SRAMs would sit on a macro tree of their own, balanced apart from the flops. The ungated registers, which include the port registers, are kept within a few ps of the mean arrival by removing delay buffers that the builder added to match the gated branches.

At the top, the curve partition spans the core's height west of the tiles and the partitions take M1 to M6 over their whole area, so the west strip reaches the spine only by the north channel and M7 over an upper tile. A tree built by the tree builder over the whole die crossed the partitions where no buffer can stand, and its branches came out 330 ps apart on globally routed wires. The top's tree is therefore built in parts (flow/cts_top.tcl):

- ``core_clk`` enters on the north edge over the channel between the tile columns.
- A trunk runs both ways along the north channel from a buffer under the pin, with a buffer every 60 um.
- Each fenced unit of the top gets a tap buffer at the centre of its flops, and the tree builder builds a tree below each tap alone. The partition clock pins are taken off the clock.
- Every tap and partition pin is fed by a branch from the nearest trunk buffer, down the west strip, or down the nearer channel beside a tile column to the spine and along it, with a buffer every 80 um where rows are, one at the foot of the channel and one at its end. Drawn straight down over an upper tile, as before run 26, those branches were routed round by the channels anyway, up to 230 um behind one buffer, with 0.37 ns of slew at the next.
- A tap's edge is the mean arrival at its flops, and a partition's is the arrival at its pin plus the mean latency of its own tree from its slow view. Every branch is slowed by buffers at its end to the latest edge, first on placement estimates and then on globally routed wires, where the far tiles came out 85 ps later than estimated.

The latency is set by the farthest partition's branch and its own tree. On the routed top with both partitions' extracted layouts (run 31), the mean arrival at each level's registers lies between 502 and 537 ps at the slow corner and between 286 and 317 ps at the fast corner, against 529 to 549 ps and 320 to 342 ps before the branches went down the channels (flat timing, runs/flat_timing_final/clocks.csv as commit d1c27a2 holds it, and runs/flat_timing/clocks.csv).

Crossings
---------

Commands cross from the fabric to the core by a four-phase request and acknowledge. The command and the contents of ``RUN``, ``LOAD`` and ``TCOUNTn`` stay stable in fabric registers while the request is high, and the core captures them when it sees the synchronized request, so they form a qualified crossing. Status bits return through two-flop synchronizers. The count of scenario totals crosses by a snapshot handshake rather than Gray code, because a core reset moves it to zero in one step.

A handshake returns to idle, with no spurious or corrupted command, when either side alone is reset:

- The fabric side sees the core's ready flag through its own synchronizer. While the core is not ready, a command gets an AHB ERROR response and the request stays low. A request that is high when the core enters reset is dropped.
- After its reset the core takes a request only after it has seen the request low.
- The core side synchronizes the raw fabric reset, which it sees in three core cycles, before the fabric registers clear in three fabric cycles. It drops a command that it has not taken.
- The AHB slave holds ``ahb_hreadyout`` low in its own reset. The second cycle of an ERROR response comes from a register without reset, so a response whose first cycle ends as the reset acts still ends with its second. The slave's address-phase register samples the bus whenever ``ahb_hready`` is high and is not cleared by the reset, so an access that the bus accepted during the reset is known after release and ends with ERROR.
- ``STATUS.busy`` includes a fabric-side pending flag that is set by the ``CTRL`` write and held until the acknowledge returns. The core raises its running or loading state four core cycles (more than one fabric cycle) before its acknowledge, so busy never reads 0 between an accepted start and the end of the run.

The snapshot loop bounds how far DONE lags the core's count. The count reaches the register that a snapshot reads one core cycle after it changes. A change that just misses a take waits one whole loop for the next: three fabric edges for the fabric side to see the acknowledge and lower the request, three core edges for the core to see it low and lower the acknowledge, three fabric edges to raise the request again and three core edges to take it. The fabric side loads DONE on the third fabric edge after that take. This gives at most nine fabric and seven core cycles (28.7 ns at the rated clocks). Each of the five synchronizers on the way can miss an edge once, which adds three fabric and two core cycles, so the lag is at most 12 fabric and 9 core cycles, 38.0 ns or 16 fabric cycles.

At the end of a run the core keeps its running flag up until five core cycles after it has taken the first DONE snapshot that follows the end. The snapshot handshake runs freely, and the core takes a snapshot on the third core edge after the fabric edge that raised the request (two synchronizer stages, then the take), so the take lies between two and three core cycles after a fabric edge. The fabric side first samples the acknowledge on its next edge, which comes at most one fabric cycle after the take, and less than one fabric cycle minus two core cycles after it once the fabric cycle is longer than three core cycles. The fabric side therefore loads DONE no later than the edge at which it first sees running low whenever the fabric period is shorter than seven core periods (6.2 ns). At the stated 2.5 ns the acknowledge is sampled at least 1.9 ns before running falls, even when the fabric edge right after the take misses it. The wider range does not widen the interface, whose minimum reset lengths below are derived for a 2.5 ns fabric clock.

This order is not visible to a host. Because running falls only after the snapshot has been taken, DONE is loaded at most one fabric cycle after the edge at which running is first seen low, even with a shorter hold, and a host reads DONE at least one transfer after the ``STATUS`` read that shows busy at 0. The order is therefore checked inside the design, at a fabric period between five and seven core periods, where a hold of three cycles fails.

Resets
------

Each reset is synchronized in its own domain by three stages, bypassed when ``test_mode`` is 1. Every other flip-flop has a synchronous reset, since no ASAP7 scan flop has an asynchronous one. The synchronized core reset reaches each partition through one top station and is registered again inside. The top's own core flops take their reset through the same number of stages, the second of them a register of their own unit (the crossing, the load station, each result station and each return station), so every core flop leaves reset on the same edge. The eight unit registers are copies of one stage, each placed beside its unit, because a single register at that stage drove the top's core logic across the die and gave the top's worst setup path (``core_rst_local_n`` to ``u_cmd_core``, +7.0 ps in release 1.0). The load station's ``ld_ready`` and the acceptance of commands are also qualified by a ready flag registered out of ``u_curve``.

Minimum reset lengths are derived from the slowest path that each reset must clear.

.. list-table:: Core reset
   :header-rows: 1

   * - Step
     - Core cycles
   * - synchronizer
     - 3
   * - top station and partition register
     - 2
   * - clock-gate latch, so gated groups see the reset on an edge
     - 1
   * - pipes, FIFOs, credit counters and the return framing
     - 1, all are reset directly
   * - the fabric side must see the core not ready (two-flop synchronizer and one register on ``fab_clk``, 3 x 2.5 ns)
     - 9
   * - held low at the ready flag for the fabric to sample it, rounded up
     - 16 in total

The first five cycles pass inside the engine before reset acts, so 16 cycles at the port leave the ready flag low for at least 11 cycles (9.8 ns), which is more than the three fabric cycles that the fabric side needs to see it. A shorter pulse can be missed by the fabric side, which would then hold a request that the core never takes.

.. list-table:: Fabric reset
   :header-rows: 1

   * - Step
     - Fabric cycles
   * - synchronizer
     - 3
   * - AHB slave, registers and the request flop, all reset directly
     - 1
   * - the core must see the raw reset through its own synchronizer (three core cycles) and drop the acknowledge
     - 2
   * - margin for the snapshot handshake to see its request low
     - 2
   * - total
     - 8

Floorplan
---------

The floorplan follows the data flow. One area model sizes both partitions: synthesized cell area times the growth up to the final layout, plus the macros, at 56% utilization of cells and macros over the core. The first pass estimated the growth as 1.12 for scan, 1.15 for the clock tree and repair and five hold buffers on each driven SRAM input. Its routed layouts came out at 52.2% (tile) and 53.8% (curve), so the outlines are now fixed from the measured growth, 1.18 for the tile (3,286 to 3,879 um2) and 1.24 for the curve partition (2,401 to 2,977 um2). The top keeps the estimate until it has been routed.

The synthesized cells average 0.149 um2 against the 0.114 um2 first assumed, so the outlines came out larger than the plan's first estimates.

.. list-table:: Outlines from the first area model, first synthesis
   :header-rows: 1

   * - Level
     - Synthesized cell area (um2)
     - Macro area (um2)
     - Die (um)
     - Utilization at placement
   * - ``bse_tile``
     - 3,286
     - 3,090
     - 117.72 x 117.72
     - 50.5%
   * - ``bse_curve``
     - 2,401
     - 2,468
     - 43.74 x 245.44, as tall as two tile rows and the spine
     - 51.9%
   * - ``bse_top``
     - 944 own, placed
     - 66,168 of partitions
     - 298.08 x 251.60
     - 91.0%, almost all partitions

Placement stands below 56% because the model counts the scan swap, the clock tree, repair and hold buffers, which come after it. With the measured growth the tile's die is 113.94 um square and the curve partition's 43.47 by 237.88 um. The flow holds both outlines at these sizes, and the floorplan stops when the model would fill more than 58% of the fixed core, the top of the floorplan check's band for a final layout. The routed partitions measure as follows (whole sign-off runs of runs 13 and 15), and their outlines are fixed from these figures.

.. list-table:: Final areas
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Macro area (um2)
     - Core area (um2)
     - Utilization
   * - ``bse_tile``
     - 3,827
     - 3,090
     - 12,495
     - 55.7%
   * - ``bse_curve``
     - 2,915
     - 2,468
     - 9,737
     - 55.9%

.. list-table:: Cell counts against the estimates, first synthesis without buffers and ties
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
   * - ``bse_tile``
     - 22,000
     - 22,000 at ``SLOTS`` 12
   * - ``bse_curve``
     - 20,000
     - 17,340
   * - ``bse_top`` own
     - 10,000
     - 5,424

The curve partition and the top stay below their estimates with their function complete. The top's own logic is the AHB slave, the crossing and the stations, which need fewer cells than were estimated, and nothing was added to reach the figure.

Tile
~~~~

The tile is square, with every port on the south edge. The four cashflow banks (16.72 by 42.0 um each) stand in two full-height columns of two along the west and east edges. The west column is mirrored (MY) so that the pins of both columns face the centre, and at least 8 um is kept clear in front of every pin edge for routing and hold buffers. The curve table (8.36 by 33.6 um) stands in the south part of the centre, mirrored so that its pins face the pipe, next to the broadcast pins. The pipe fills the centre, with the accumulator and result FIFO next to the return pins and the port flops along the south edge. The broadcast and return pins take the west half of the south edge, which is the end nearest the source in all four instances.

Curve partition
~~~~~~~~~~~~~~~

The curve partition is a column as tall as the two tile rows, west of the tiles. The scenario table stands at the north end of its east side, and the base curve and base PV are stacked at the south end, pins facing the logic, with four rows (1.08 um) between the two. Abutted, they left an M4 spacing marker where a wire passed their shared corner. That leaves the east edge clear around the spine, where the broadcast and return pins are spread over about 20 um on M4 and M6, with their port flops beside them. The result pins are at the north-east corner, and the load and control pins on the west edge.

Top
~~~

A strip of top logic along the west edge holds the AHB slave, the crossing, the load station and the reset synchronizers. The curve partition is east of it. The tiles form a 2x2 array east of the curve, ``u_tile0`` and ``u_tile1`` in the upper row at R0 and ``u_tile2`` and ``u_tile3`` below at MX, so every tile's port edge faces a 10 um spine between the rows. The spine carries the broadcast bus (79 wires), the four return paths (4 x 35), the return stations and repeaters, and the reset and scan wires. The result path runs in a channel of about 4 um along the north edge to the east edge, with its stations. Channels between partitions are plain and at most 10 um. Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only power.

Each top unit is fenced where the plan puts it during global placement: the load station, the crossing and the AHB slave in the west strip, the core reset synchronizer at the north end of the strip beside its pin, the two result stations along the north channel with the second ending beside the result pins, and each return station in the half of the spine next to its tile. The fences are removed before legalization, so repair buffers and the rebuilt scan flops move only locally. Each port buffer is then placed at its pin before the placement repair, so that no port net carries more than a few microns of wire and the top's timing model holds at flat timing. Global placement alone once left ``res_ready``'s buffer 130 um from its pin (runs/release.rst, Run 50).

The curve partition cuts the west strip off from the spine. The partitions take M1 to M6 over their whole area and M7 runs north to south only, so a wire between the strip and the spine goes up the channel beside the curve, along the north channel and down the strip, some 300 um, while placement and repair measure it straight across the curve. Left to them (run 24), repair buffers for such nets stood on either side of the curve, detailed routing took the way round on M2 and M3, and 25 pins ended over the slew limit with up to 0.82 ns. Each net between the strip and the spine is therefore cut when the top's tree is built, and again after each repair at global routing and after the post-route repair, by three repeaters where rows are: at the top of the strip, in the north channel east of the channel beside the curve, and at the spine's west end (flow/crossings_top.tcl). The 120 um piece down the channel, which has no rows, and its two repeaters are kept from the resizer; the other pieces run along the strip, the north channel or the spine, where repair measures them as they are routed. The top's part of each scan chain takes its flops in the spine first, then those in the north channel and those in the strip, so that a chain reaches the strip once, and usually along the north channel.

Budgets
-------

- Broadcast: the curve's output flops, the top wire with repeaters and no station, the tile's input flops, one tile stage and the table write, which is four cycles against the limit of five. The far tiles set setup and the near tiles set hold, so one tile budget covers the latest and earliest arrival of the four instances.
- Returns and results: one station on each return path, and credit depth equal to the round trip.

The port budgets of the partitions are derived from the floorplan. The usable cycle is 889 - 27 = 862 ps. The broadcast wire to the farthest tile is at most about 178 um (163 um along the spine and up to 16 um across), and to the nearest at least about 24 um. Figures come from the slow-corner cell tables with the platform's wire model.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Path
     - Outside the partition
     - Budget at the port
   * - curve ``bc_*`` out to tile ``bc_*`` in, one cycle, no station
     - curve flop to pin 104 ps (SDFHx1 67 ps, BUFx4 port buffer 37 ps), far wire with two repeaters 142 ps, about 180 ps with derate and port-register spread, tile pin to flop with setup 65 ps
     - each partition keeps 282 ps and the wire 298 ps, so 580 ps output at the curve and 580 ps input at the tile (312, 238 and 550 ps before the revision)
   * - broadcast hold
     - earliest arrival at a near tile about 49 ps at FF, 17 ps after derate and spread
     - 0 ps minimum at both ends, the tile covers its own hold
   * - tile ``rt_*`` out and ``rt_credit`` in, to and from the tile's own station
     - at most 110 um of wire and the station's setup, 170 to 190 ps
     - 300 ps
   * - curve ``rt0_*`` to ``rt3_*`` in, from the stations
     - station clock-to-output and up to 178 um, about 250 ps
     - 400 ps
   * - curve ``rt0_credit`` to ``rt3_credit`` out
     - the station beside the tile
     - 550 ps
   * - curve control, load, result and reset ports, to neighbours in the west strip and the north channel
     - short wires
     - 300 ps, except 230 ps on ``cmd_valid``, ``cmd_op`` and ``cfg_*`` and 210 ps on ``res_ready`` after the revision
   * - tile ``core_rst_n``, from one station flop that drives all five partitions
     - the longest reset wire
     - 600 ps (550 ps before the revision)

Budgets count from the mean clock arrival at the port registers. They were revised once, from the first flat timing (runs/flat_timing, commit 12d9dcc), against each partition's own slack at the same ports on its routed layout. After this revision the tile and curve constraint sets are frozen.

.. list-table:: Budget revision
   :header-rows: 1

   * - Ports
     - Before
     - Partition alone (SS)
     - Flat (SS, worst instance)
     - After
     - Reason
   * - tile ``bc_*`` in, curve ``bc_*`` out
     - 550 ps, 550 ps
     - tile +107.2 ps (``bc_addr``), curve +98.3 ps (``bc_data``)
     - +197.3 ps (``u_tile1`` ``bc_data``)
     - 580 ps, 580 ps
     - The spine wire took about 258 ps against the 238 ps left between the two budgets, which is the derate and edge spread of the uncommon branches. The wire now has 298 ps, and each partition 282 ps.
   * - tile ``core_rst_n`` in
     - 550 ps
     - +142.5 ps
     - -15.5 ps (``u_tile1``)
     - 600 ps
     - The reset crosses the die from the station in the west strip to the east tiles, and the tile only registers it. The miss itself came from the top, where one BUFx5 drove all four tiles over 8.5 kohm of wire with a 1.08 ns slew, because the tile's model had no slew limit on its inputs. The models now carry 320 ps.
   * - curve ``cmd_valid``, ``cmd_op``, ``cfg_*`` in
     - 300 ps
     - +22.7 ps (``cmd_op``)
     - +212.4 ps (``cmd_op``)
     - 230 ps
     - The top used at most 180 ps, and ``cmd_op`` is the curve's second tightest port.
   * - curve ``res_ready`` in
     - 300 ps
     - +9.5 ps, the curve's worst path
     - +153.4 ps
     - 210 ps
     - The top used 156 ps from the last result station.

Every other budget stands. The load station's miss (-11.3 ps at ``u_load_station.u_skid``, from ``ld_valid``) is inside the top. The top's port budgets count from the mean arrival at its own registers, while flat timing takes the mean over every register of the engine, which put the reference of ``ld_valid`` 12 ps later. The top therefore keeps 20 ps of setup margin in its own repair. Its post-route repair times the nets that it changes on global-route estimates, so the margin is reached on extracted wires by a setup ECO at the end of the top's finish stage (flow/eco_setup_top.tcl): a buffer on a path with less than the margin whose many loads lie far from it moves to their median, a hold buffer at such a path's flop goes where the pin has more than 20 ps of hold at FF with it, and cells left on such paths take their SLVT twins, each step on the wires extracted after the one before.
- Ports of the top: load stream 400 ps in and out, result stream 355 ps, AHB 1.25 ns, each against the mean clock arrival at the port registers. The ready of each stream takes its stream's figure.
- IR drop: 1.0% inside each partition and 2.0% in the top, 3% in total per rail, since the drops of the levels add. The accelerator's bump plan is not part of this block's requirements. Each rail's bumps are assumed on a 43.2 um grid, centred on that rail's M9 straps, the ground grid offset by half a pitch in both directions, so bumps stand 30.5 um apart, and each bump's 16 um pad feeding every strap of its rail under it at three points. With about 38 bumps a rail each carries about 7.6 mA. The top's M8 and M9 straps are 1.8 um on 5.6 um a rail and its M7 straps 0.544 um on 5.4 um a rail (flow/pdn.tcl, runs/top_power.rst).
- SLVT cells: at most 35% of the cells at each level.

Scan
----

Scan is full and muxed-D, with the ``core_clk`` and ``fab_clk`` domains in separate chains and no chain ending on a synchronizer's first stage. Each partition has four chains. At the top, core chain k runs from ``scan_in[k]`` through the curve partition and the tiles in the order ``u_tile0``, ``u_tile1``, ``u_tile3``, ``u_tile2``, so that the chains pass between neighbouring tiles and stay out of the spine, and then through a quarter of the top's own core flops to ``scan_out[k]``. The long way from ``u_tile2`` round the curve partition to the west edge thus ends on a flop's scan input, where it has a full core cycle in functional mode and 10 ns in shift mode, rather than on ``scan_out[k]`` with its 300 ps output budget. Chain 4 holds the fabric domain. No chain ends on a synchronizer's first stage or on a flop that samples a port.

Spare cells
-----------

Every level carries spare modules for metal-only changes. A module is twelve LVT cells in one row, 4.59 um wide and 1.24 um2 in area. Its own TIELO and TIEHI hold every input, low and high in turn, so that both tie nets reach every gate of more than one input and the module stays together through legalization. Outputs are left open. Every cell but the flop is dont_touch, so repair leaves them alone. The flop must stay free, because the tree builder stops on a dont_touch sink (ODB-0370). Its clock pin is on ``core_clk``, so the partitions' register trees and the top's unit taps take it like any other flop. It is a plain DFFHQN, added after the scan swap and kept off every chain by name, so a change can take it without breaking a chain.

.. list-table:: Spare module
   :header-rows: 1

   * - Instance suffix
     - Master
     - Inputs
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_L``
     - ``A``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - ``A``, ``B``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - ``A``, ``B``
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B``
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - ``A1``, ``A2``, ``B``
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - ``A``, ``B``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - ``A``
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``, a mux with one inverter for the select
     - ``A1``, ``A2``, ``B1``, ``B2``
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_L``
     - ``D`` tied, ``CLK`` on the clock tree
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - none

Every point of a level's standard-cell rows must have a spare of every kind within 25 um in the partitions and within 40 um at the top, measured as Manhattan distance to the cell's centre. ``make check-spares`` holds the final layouts to this.

The modules are inserted at placement, after the scan swap and before repair and legalization (flow/spares.tcl). They stand on a diamond grid, the points (i p, j p) with i + j even, whose cells are diamonds of Manhattan radius p. p is 18 um in the partitions and 29 um at the top, which leaves 7 and 11 um for the module's own width and for legalization. A grid point moves to the nearest row point within p/2 that lies on a row of at least 8 um and 3 um from its ends, or is dropped. Every row point that is then still farther than p from all modules gets one more module, at the row point within p that reaches the most uncovered points. Rows exist only where cells can go, so in the tile the modules stand around the SRAMs, among the pipe, accumulator and port flops, and at the top in the west strip, the north channel, the spine and the channels. The short rows beside the macros call for about as many fill modules as the grid itself.

.. list-table:: Spares per level
   :header-rows: 1

   * - Level
     - Modules (grid and fill)
     - Cells
     - Area (um2)
     - Share of the core
     - Worst distance, final layout
     - Source
   * - ``bse_tile``
     - 38 (19 and 19)
     - 456
     - 47.1
     - 0.38%
     - 20.6 um (``tielo``)
     - run 32
   * - ``bse_curve``
     - 33 (17 and 16)
     - 396
     - 40.9
     - 0.42%
     - 20.3 um (``tielo``)
     - run 32
   * - ``bse_top``
     - 27 (15 and 12)
     - 324
     - 33.5
     - 0.05%
     - 31.4 um (``nand2``)
     - run 39

Run 32 is ``make bse_tile-backend bse_curve-backend`` of commit 42836a4 with the spare cells added. Its curve partition was placed with an earlier version of flow/spares.tcl, which differs only in where a fill module goes when no long row is in reach, and gives the same 33 modules. The placement trial ran the top's placement stage, stitching and tree on run 31's global placement and partition views, and stopped after the tree. Every one of its 27 spare flops joined the nearest unit tap. Its tree stage ended at +0.7 ps of setup against +24.4 ps in run 31, on the ``ld_valid`` path into the load station's skid, and its highest clock-pin slew, 60.7 ps against 25.4 ps, was at a spare flop far from its tap. Whether the spares cause that loss is not known. Release 1.1's top (run 48) is routed and signed off with its 27 modules: their worst distance on the final layout is 31.1 um, and sign-off gives +18.4 ps of setup and +5.6 ps of hold (runs/release.rst).

.. list-table:: Utilization and slack with the spares (flow reports, setup at SS and hold at FF)
   :header-rows: 1

   * - Level
     - Placement, run 32
     - Placement, run 31
     - Routed, run 32
     - Routed, run 31
     - Setup slack at placement
     - Setup slack, final
     - Hold slack at FF, final
   * - ``bse_tile``
     - 54.3%
     - 53.9%
     - 56.2%
     - 55.7%
     - +6.6 ps (+0.6 ps in run 31)
     - +18.3 ps (+20.2 ps in run 31)
     - +4.9 ps (+5.6 ps in run 31)
   * - ``bse_curve``
     - 54.3%
     - 53.8%
     - 56.3%
     - 55.8%
     - -3.5 ps (-3.3 ps in run 31)
     - +11.3 ps (+12.5 ps in run 31)
     - +7.4 ps (+6.3 ps in run 31)

The spares add 0.4 points of utilization in each partition. The rest of the rise at the routed stage is repair and hold buffers, which vary from one placement to the next.

The tile's sign-off run on run 32 passes every check but ``rebuilt``, whose committed Liberty views differ from the rebuilt tile's (527 entries at SS, starting with the pin capacitance of ``bc_valid``), with +18.3 ps of setup and +4.9 ps of hold. Equivalence, gate simulation, placement and routing pass with the spares in the netlist. ``make check-spares`` passes on both partitions of run 32, and ``make check-spares-selftest`` fails the tile once its middle 93 spares are removed.

The spares change the tile's database, so a tile built with them no longer matches the frozen record (runs/frozen_tile.csv) or the committed views in views/bse_tile/ until both are renewed and the top is built again on that tile.
