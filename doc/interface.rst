Interface
=========

This is what the engine shows at its ports and registers. It is written so that a testbench can be built from it alone. Every rule that verification needs is given here once. Times are in core clock cycles (``core_clk``, 889 ps) or fabric clock cycles (``fab_clk``, 2.5 ns) as stated.

Integer arithmetic below has Python's meaning: integers of unlimited width, ``>>`` on a signed value is an arithmetic shift (rounds towards minus infinity), and ``mod 2^N`` wraps to an N-bit two's complement value where the field is signed. A field ``[h:l]`` is bits h down to l of a word, bit 0 the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``ld_valid``, ``ld_data[255:0]``
     - in
     -
     - ``core_clk``
     - load stream
   * - ``ld_ready``
     - out
     - 1
     - ``core_clk``
     - load stream
   * - ``res_valid``, ``res_last``, ``res_data[63:0]``
     - out
     -
     - ``core_clk``
     - result stream
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - result stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 5
     -
     - chains 0 to 3 on ``core_clk``, chain 4 on ``fab_clk``

Outside test, ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is don't-care. ``scan_out`` is undefined in functional use.

Both streams use valid/ready: a beat moves on a rising ``core_clk`` edge where valid and ready are both high. Once ``res_valid`` is high it stays high, with ``res_last`` and ``res_data`` unchanged, until the beat moves. The load source may lower ``ld_valid`` or change ``ld_data`` before a beat has moved. ``ld_ready`` may rise and fall at any time.

Resets
------

Both resets are asynchronous inputs, active low, and may be asserted and released at any time relative to either clock. Each is synchronized in its own domain (three stages) before it acts. Every control flip-flop in the engine is reset synchronously, so both clocks must run while a reset is held. Data registers behind a valid bit are not reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - everything on ``core_clk``: both partitions, the stations, the core side of the crossing
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - the AHB slave and its registers (``RUN``, ``LOAD``, ``TCOUNT0`` to ``TCOUNT3``)

The derivation of both figures is in the specification. A shorter pulse is outside this interface.

Memory contents (scenario table, base curve, base PV, cashflow banks, curve tables) are not cleared by either reset. After a core reset the book must be loaded again before a run, since a load can have been cut short.

Reset of the core domain alone:

- Every core-side transfer is dropped: a load in progress ends, a run ends, results and return messages in flight are lost, and no total is sent for an incomplete scenario.
- ``ld_ready`` and ``res_valid`` are low from the first edge at which the synchronized reset acts until the engine is ready again (``STATUS.ready``). At most 7 core cycles pass between ``core_rst_n`` falling and both being low, since the reset passes the synchronizer, the top station and the partition's own register before it acts.
- The fabric side sees the core in reset through a synchronizer. While ``STATUS.ready`` reads 0, a write to ``CTRL`` that holds a command is answered with ERROR, and ``DONE`` reads 0.
- A command whose handshake was open when the core reset arrived is dropped. It is never carried out after the reset ends.
- ``ERRORS`` and ``DONE`` read 0 once the core has left reset.

Reset of the fabric domain alone:

- The slave enters reset on the third ``fab_clk`` edge after ``fab_rst_n`` falls (the fourth when the synchronizer's first stage misses the fall) and stays in reset for three edges after ``fab_rst_n`` rises (four when the first stage misses the rise). The AHB registers return to their reset values.
- An address phase accepted (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high) while the slave is in reset, and a transfer still in its data phase when the reset acts, end with ERROR. A transfer that completes before the reset acts is handled normally.
- ``ahb_hreadyout`` is low while the slave is in reset, with one exception. An ERROR response whose first cycle ends on the edge at which the slave enters reset still gets its second cycle (``ahb_hresp`` and ``ahb_hreadyout`` both 1), which ends the transfer on the next edge.
- ``ahb_hready`` must be high on at least one ``fab_clk`` edge while ``fab_rst_n`` is low, as it is on an interconnect with no open data phase. The slave's address-phase register is not reset, so it takes its first defined value from the bus.
- A command that the core has not yet taken is dropped. A command that the core has taken runs to completion (a run or a load goes on).
- The core sees the raw ``fab_rst_n`` within 3 core cycles, before the fabric registers clear, so it never takes a command from registers that are clearing.

With both resets asserted together the engine is in its reset state when both are released. An access in the first cycle after either reset has passed its synchronizer is handled normally, subject to the rules above.

AHB-Lite register slave
-----------------------

The slave follows AMBA AHB-Lite. Only 32-bit transfers (``ahb_hsize`` = 2) are accepted, and ``ahb_haddr[1:0]`` is ignored. An IDLE or BUSY transfer gets a zero-wait OKAY and has no effect. A transfer is answered with the usual two-cycle ERROR response (first cycle ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, second with both 1) in these cases:

- ``ahb_hsize`` is not 2,
- the address is not in the map,
- a write to a read-only register,
- a write to ``CTRL`` with more than one command bit set,
- a write to ``CTRL`` with a command bit set while ``STATUS.ready`` reads 0,
- a write to ``TCOUNTn`` whose field [10:0] is above 1024,
- an address phase accepted while the slave was in reset, or a transfer still in its data phase when the reset acts (Resets, above).

A transfer answered with ERROR changes no register. A read returns OKAY with no wait state, and every write other than one answered with ERROR for its address or size takes one wait state before its response. A write to ``CTRL``, ``RUN``, ``LOAD`` or ``TCOUNTn`` while a command handshake is open (``STATUS.pending`` = 1) is held with wait states (``ahb_hreadyout`` low) until the handshake closes, and then completes. If the core enters reset during those wait states, the write is handled when the handshake closes: a ``CTRL`` command gets ERROR if ``STATUS.ready`` reads 0 by then and is otherwise dropped by the reset, and a configuration write completes.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x42534531
     - identification
   * - 0x04
     - ``CTRL``
     - WO (reads 0)
     - 0
     - [0] start, [1] abort, [2] clear errors, [3] load
   * - 0x08
     - ``RUN``
     - RW
     - 0
     - [7:0] first scenario, [15:8] scenario count minus 1
   * - 0x0C
     - ``LOAD``
     - RW
     - 0
     - [1:0] target, [3:2] tile, [13:4] start address, [23:16] beats minus 1
   * - 0x10, 0x14, 0x18, 0x1C
     - ``TCOUNT0`` to ``TCOUNT3``
     - RW
     - 0
     - [10:0] cashflows held by tile n, 0 to 1024
   * - 0x20
     - ``STATUS``
     - RO
     - 0
     - [0] ready, [1] busy, [2] running, [3] loading, [4] aborting, [5] pending
   * - 0x24
     - ``ERRORS``
     - RO
     - 0
     - [4n+3:4n] sticky flags of tile n (n = 0 to 3), [16] rejected command
   * - 0x28
     - ``DONE``
     - RO
     - 0
     - [8:0] scenario totals sent in the current or last run

Unlisted bits of a register read 0 and are ignored on write.

Commands
~~~~~~~~

A write to ``CTRL`` with one command bit set opens a four-phase handshake with the core. The command and the contents of ``RUN``, ``LOAD`` and ``TCOUNTn`` are captured by the core when it takes the command, so they may be rewritten as soon as ``STATUS.pending`` reads 0. A write of zero to ``CTRL`` has no effect.

- ``start``: accepted when the core is idle (not running, loading or aborting). It runs scenarios ``first`` to ``first + count - 1``, numbered mod 256, with each tile holding the cashflow count of its ``TCOUNTn``. ``DONE`` is cleared, and can still read the previous run's count until the first snapshot after the start (Status). Otherwise the command is rejected.
- ``load``: accepted when the core is idle. It receives ``beats`` beats on the load stream as ``LOAD`` directs. Otherwise rejected.
- ``abort``: while running, stops the run (see Abort). While loading, ends the load after the beat in progress, and the remaining beats are not taken. While idle or aborting, no effect.
- ``clear``: clears ``ERRORS`` and the tiles' sticky flags, in any state.

A rejected command sets ``ERRORS[16]`` and changes nothing else.

Status
~~~~~~

- ``ready``: the core side is out of reset and can take commands.
- ``running``, ``loading``, ``aborting``: the core's state, through two-stage synchronizers.
- ``pending``: a command handshake is open. It is set by the write to ``CTRL`` that opens it.
- ``busy``: ``pending`` or ``running`` or ``loading`` or ``aborting``. Note that busy reads 1 from the first read after the ``CTRL`` write that carried an accepted ``start`` or ``load`` until that run or load has ended, with no gap in between. Polling ``busy`` until it reads 0 is the way to wait for the end of a run or load.

``ERRORS`` bits pass two-stage synchronizers one by one, which is safe because each bit only rises until a ``clear``. ``DONE`` is copied from the core by a snapshot handshake, so it reads a value that the core held at one instant, never a mixture. It lags the core's count by at most 16 fabric cycles. Once a ``STATUS`` read has shown busy at 0 after a run or an abort, with no reset of either side since its start, every later read of ``DONE`` returns the final count of that run until the next start or reset.

Load stream
-----------

A ``load`` command receives ``LOAD.beats + 1`` beats of 256 bits. Each beat carries words for consecutive addresses of the target, starting at ``LOAD.address`` and wrapping within the target's size. ``ld_ready`` is low outside a load, while the core is in reset, and after the last beat. The load unit takes at most one beat in every 2 cycles (scenario table) or every 4 cycles (other targets). The load station's two-entry buffer in front of it takes beats in consecutive cycles until it is full.

.. list-table::
   :header-rows: 1

   * - Target
     - Memory
     - Beat contents
     - Address step a beat
   * - 0
     - scenario table (256 scenarios)
     - [127:0] scenario a, [255:128] scenario a+1
     - 2
   * - 1
     - base curve (64 nodes)
     - [64j+63:64j] node word a+j, j = 0 to 3
     - 4
   * - 2
     - base PV (256 bond tags)
     - [64j+47:64j] PV of tag a+j, j = 0 to 3 ([64j+63:64j+48] ignored)
     - 4
   * - 3
     - cashflow bank of tile ``LOAD.tile`` (1,024 cashflows)
     - [64j+63:64j] cashflow a+j, j = 0 to 3
     - 4

Addresses wrap mod 256 (target 0 and 2), mod 64 (target 1) and mod 1024 (target 3).

Scenario word (128 bits): eight signed 16-bit key-rate shifts, shift k at [16k+15:16k], k = 0 to 7, in units of 2^-20 per year of rate.

Base node word (64 bits):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - base log discount factor L0
     - [63:32]
     - signed, 2^-24 units (natural log)
   * - node time t
     - [31:16]
     - unsigned, 2^-10 year units
   * - key index k
     - [15:13]
     - 0 to 7, the key rate at or below t
   * - key weight w
     - [12:0]
     - unsigned, 2^-13 units, weight of key k+1

Cashflow word (64 bits):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - amount
     - [63:32]
     - signed integer
   * - node index i
     - [31:26]
     - 0 to 63, the node at or before the cashflow date
   * - offset
     - [25:10]
     - unsigned, 2^-16 units, fraction of the interval from node i to node i+1
   * - bond tag
     - [9:2]
     - 0 to 255
   * - first
     - [1]
     - first cashflow of the bond
   * - last
     - [0]
     - last cashflow of the bond

Book rules
~~~~~~~~~~

The host must keep to these rules. The engine's behaviour when they are broken is given under Errors, except where stated.

1. Every bond has a tag that no other bond in the book has, and all of its cashflows lie in one tile.
2. A tile holds cashflows 0 to ``TCOUNTn - 1`` of its bank. A bond's cashflows appear in that order with ``first`` set on the first and ``last`` on the last (both on a bond of one cashflow).
3. At most ``SLOTS`` = 12 bonds of one tile are open at once (opened by ``first`` and not yet closed by ``last``).
4. Every bond is closed within the tile's cashflows, so none is open at the end of a scenario.
5. Throughput rule: in every window of n consecutive cashflows of one tile, at most floor(n/4) + 8 have ``last`` set.

A full book (1,024 cashflows in every tile) that keeps rule 5 in every tile runs one scenario every 1,024 cycles in steady state with ``res_ready`` held high. Rule 5 bounds throughput only: a book that breaks it gives the same results, more slowly.

Arithmetic
----------

The engine's results are exactly those of the following integer steps. The reference model computes the same steps.

Node shift (curve partition), for scenario s and node i, with shifts S[0..7] of scenario s and node word (L0, t, k, w):

.. code-block:: text

   k1     = min(k + 1, 7)
   snode  = S[k] + (((S[k1] - S[k]) * w) >> 13)
   L[i]   = (L0 - ((snode * t) >> 6)) mod 2^32          signed 32-bit
   D[i]   = (L[i+1] - L[i]) mod 2^32  for i < 63,  D[63] = 0

Cashflow value (tile), for cashflow (amount, i, offset) under the pair (L[i], D[i]):

.. code-block:: text

   x  = (L[i] + ((D[i] * offset) >> 16)) mod 2^32      signed 32-bit, 2^-24 units
   y  = (x * 1549082005) >> 30                          x times log2(e)
   n  = y >> 24
   k  = (y >> 18) mod 64
   r  = y mod 2^18
   u  = (r * 46516320) >> 24                            r times ln 2, 2^-26 units
   q  = (u * u) >> 27
   p  = 2^26 + u + q
   m  = (T[k] * p + 2^25) >> 26                         T[k] = round(2^(k/64) * 2^24)
   DF = 2^24 - 1                        if n >= 1
        0                               if n <= -25
        min((m + 2^-n) >> (1 - n), 2^24 - 1)   otherwise
   c  = (DF * amount) >> 18

DF is unsigned with 23 fraction bits (value DF / 2^23). Against the exact function, \|DF / 2^23 - e^(x/2^24)\| is at most 3 x 2^-23 for -16 <= x/2^24 <= 0, and at most 5 x 2^-23 for 0 < x/2^24 < ln 2 (measured by the model test over all table boundaries). Above that DF saturates at 2^24 - 1.

A bond's PV is the sum of c over its cashflows, mod 2^48 (signed). PV is in units of 2^-5 of the amount's unit. Because \|c\| < 2^37, 1,024 cashflows cannot overflow the 48-bit sum.

P&L of bond tag g in scenario s: ``(PV - basePV[g]) mod 2^48`` (signed). The portfolio total of s is the sum of the P&L of every bond result of s, each sign-extended, mod 2^56 (signed). The host takes base PV from the reference model with all shifts zero, so a zero-shift scenario gives zero P&L.

Result stream
-------------

Each beat is a bond result or, with ``res_last`` set, a scenario total.

.. list-table::
   :header-rows: 1

   * - Beat
     - [63:56]
     - [55:48]
     - [47:0]
   * - result (``res_last`` = 0)
     - scenario
     - bond tag
     - P&L, signed
   * - total (``res_last`` = 1)
     - scenario
     - total [55:48]
     - total [47:0]; the total is signed 56-bit in [55:0]

Order:

- Every bond that is closed in scenario s gives exactly one result beat.
- Results of one tile leave in the order of the tile's cashflows. Results from different tiles interleave in any order.
- The total of s follows every result of s. Totals leave in scenario order, one per scenario.
- Results of s+1 may come before the total of s.

``DONE`` counts the total beats sent in the run. A run ends (``running`` falls) once the last total has left the curve partition. That beat can still wait in the result stations while ``res_ready`` is low.

Abort
-----

An abort stops a run at any point. The tiles stop issuing, drop scenarios that have not started, finish the cashflows already in their pipes, close all open bonds without a result and without an error, and send an abort marker behind their remaining messages. The curve partition discards every return message that reaches it after it took the abort, and still returns its credit. When the abort markers of all four tiles have arrived, ``aborting`` falls and the engine is idle.

Result beats that had passed the curve partition's merge stage before the abort was taken are still delivered. No total is sent for a scenario that was not complete when the abort was taken. A ``start`` is rejected until ``aborting`` has fallen.

Errors
------

Each tile keeps four sticky flags, reported in ``ERRORS``. A flag is set by the event below, in the scenario in which it happens, and is cleared only by ``clear`` or a core reset.

.. list-table::
   :header-rows: 1

   * - Flag
     - Event
     - Action
   * - 0, slot overflow
     - a ``first`` cashflow when all ``SLOTS`` slots of the tile are open
     - the cashflow is dropped, the bond stays unopened
   * - 1, unopened tag
     - a cashflow without ``first`` whose tag is not open in the tile
     - the cashflow is dropped, no result
   * - 2, left open
     - a bond still open when the tile's last cashflow of a scenario has been accumulated
     - the bond is closed without a result
   * - 3, reopened
     - a ``first`` cashflow whose tag is already open
     - the open bond restarts from this cashflow, without a result for the earlier part

A bond with ``first`` and ``last`` on one cashflow opens and closes at once, giving one result. When every slot is open it is dropped with flag 0 like any other opening cashflow. A ``first`` cashflow whose tag is open takes the reopened case even when every slot is open, since it reuses its own slot. The flags of a tile reach ``ERRORS`` with the end of the scenario in which they were set, so they are visible at the latest when ``running`` has fallen. A clear removes the flags of every event before it, also those whose scenario ends after the clear. A tile takes the clear when the clear's configuration word reaches it, behind the broadcast words already queued, and an event in the tile before that is removed with the others. During a run a tile takes a second clear only after the curve partition has received a marker that the tile formed after the first (Return).

Concurrent requests
-------------------

These are the places where two requests can meet on one address or resource, with the outcome.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a command written while a handshake is open
     - held by wait states until the handshake closes, then handled as a new command
   * - ``start`` or ``load`` while running, loading or aborting
     - rejected, ``ERRORS[16]`` set
   * - ``abort`` and the natural end of a run in the same cycle
     - the run ends normally if its last total has already passed the curve's sum stage, else it is aborted; either way ``running`` falls and the engine is idle
   * - ``clear`` and a flag being set in the same cycle
     - the flag is set (clear acts first)
   * - two tiles' return messages at the merge
     - round-robin; the order between tiles is free
   * - a result of s+1 and the total of s
     - free, the total of s follows every result of s only
   * - the curve writing scenario s+2 into a tile's curve table bank while the tile reads s+1
     - cannot meet: scenario s+2 is written into bank s%2 only after the total of s has been sent
   * - the same bond tag closing in the accumulator while a new bond of that tag opens in the next cycle (a one-bond tile across two scenarios)
     - two separate bonds, one result each
   * - a cashflow load for a tile and a run
     - cannot meet: ``load`` is rejected while running
   * - a write to ``RUN``, ``LOAD`` or ``TCOUNTn`` while a command is pending
     - held by wait states; the pending command uses the old values

Partition ports
---------------

These are internal to the engine. They are listed because they are hardened apart and timed against budgets.

``bse_tile``: ``core_clk``, ``core_rst_n`` (synchronous, already synchronized), ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``tile_id[1:0]``, broadcast inputs ``bc_valid``, ``bc_kind[1:0]``, ``bc_tile[1:0]``, ``bc_addr[9:0]``, ``bc_data[63:0]``, return outputs ``rt_valid``, ``rt_last``, ``rt_data[31:0]`` and return input ``rt_credit``.

``bse_curve``: ``core_clk``, ``core_rst_n``, scan ports as the tile, control inputs ``cmd_valid``, ``cmd_op[1:0]``, ``cfg_first[7:0]``, ``cfg_count[7:0]``, ``cfg_tcount[43:0]``, ``cfg_ld_target[1:0]``, ``cfg_ld_tile[1:0]``, ``cfg_ld_addr[9:0]``, ``cfg_ld_beats[7:0]``, status outputs ``sts_ready``, ``sts_running``, ``sts_loading``, ``sts_aborting``, ``sts_errors[16:0]``, ``sts_done[8:0]``, load inputs ``ld_valid``, ``ld_data[255:0]`` and output ``ld_ready``, result outputs ``res_valid``, ``res_last``, ``res_data[63:0]`` and input ``res_ready``, broadcast outputs ``bc_*`` and, for each tile n = 0 to 3, return inputs ``rt0_valid``, ``rt0_last``, ``rt0_data[31:0]`` and output ``rt0_credit`` (``rt1_*`` to ``rt3_*`` alike).

Broadcast
~~~~~~~~~

One word a cycle when ``bc_valid`` is high, with no backpressure. Every tile sees every word.

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - Word
     - ``bc_tile``
     - ``bc_addr``
     - ``bc_data``
   * - 0
     - node pair
     - ignored
     - [6:0] {bank, node}
     - [63:32] L[i], [31:0] D[i]
   * - 1
     - cashflow
     - target tile
     - cashflow index
     - cashflow word
   * - 2
     - commit
     - ignored
     - 0
     - [7:0] scenario s; the curve of s is complete in bank s%2
   * - 3
     - configuration
     - target tile
     - 0
     - [10:0] cashflow count, [16] start, [17] abort, [18] clear, [19] clear epoch

A node pair is written into the tile's curve table within 5 cycles of the curve partition's output register. A tile starts scenario s when it has issued every cashflow of the scenario before it and has received the commit of s, so consecutive scenarios follow with no gap. At most two committed scenarios wait in a tile.

Return
~~~~~~

A message is two beats on ``rt_data``, in consecutive cycles: beat 0 is bits [63:32], beat 1 bits [31:0]. Beats are counted from beat 0 after reset at both ends. A tile sends a message only while it holds a credit, and the curve returns one credit (a one-cycle pulse of ``rt_credit``) for each message that it has taken from its input buffer. Each tile starts with 4 credits after reset.

.. list-table::
   :header-rows: 1

   * - Message
     - ``rt_last``
     - [63:56]
     - [55:48]
     - [47:0]
   * - result
     - 0
     - scenario
     - bond tag
     - PV, signed
   * - end marker
     - 1 on both beats
     - scenario (free in an abort marker)
     - 0 end of scenario, 1 abort
     - [36] clear epoch, [35:32] the tile's sticky flags, others 0

A tile sends exactly one end marker for each scenario that it started, after all of its results for that scenario and before any result of the next. An empty tile (count 0) sends only end markers.

A tile clears its sticky flags when it takes a configuration word with clear set, and every marker that it forms from then on carries that word's clear epoch. The curve partition flips a tile's epoch with each clear word that it sends to the tile, and it adds a marker's flags to ``ERRORS`` only when the marker's epoch is the one last sent and no clear waits to be sent to that tile. Because the epoch is one bit, a clear word that is sent during a run or an abort must be followed by a marker with its epoch before the tile's next clear word is sent. While the engine is idle no marker is on its way, and clear words go out at once.
