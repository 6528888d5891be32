Top placement
=============

The first top placement used views of the placed partitions (LEF and slow and fast Liberty, written one corner per session) and placed the tiles and the curve partition as planned. It missed by 805 ps::

   test_mode (input)   ahb_hresp (output)       -805.21
   test_mode (input)   ahb_hreadyout (output)   -797.74
   test_mode (input)   res_valid (output)       -213.26
   test_mode (input)   ld_ready (output)         -85.86

The flow's SDC left ``scan_en`` and ``test_mode`` free so that shift paths get hold repair. ``test_mode`` only bypasses the reset synchronizers, and left free it made paths from a core-clock input through the bypass to the AHB outputs, under the one-core-cycle bound between the clocks. These paths do not exist in either sign-off mode, since both hold ``test_mode`` by case analysis. The flow SDC now holds ``test_mode`` at 0 and leaves only ``scan_en`` free.

With both test pins at 0 the same placement read -23.6 ps and -544.7 ps of TNS. The misses are ``res_ready`` to the data registers of the last result station, which the placer had left far from the result pins on the east edge::

   res_ready (input)   u_result_station1.out_data[0]   -23.57

The fix is to place the stations where the plan puts them, along the north channel with the last one beside the result pins.

Each top unit is fenced where the plan puts it: the load station, the crossing and the AHB slave in the west strip, the core reset synchronizer at the north end of the strip beside the ``core_rst_n`` pin, the two result stations along the north channel with the second one ending 6.5 um from the east edge, and each return station in the half of the spine next to its tile. A fence holds a unit's registers, found by instance name, and the gates whose loads all lie in that unit. The fences steer global placement only. They are removed before the scan swap and legalization, because rebuilt flops and new buffers join no group and detailed placement then stopped with DPL-0036. The result pins were also spread over the channel's height, where 25 of 67 had faced the side of ``u_tile1``.

``scan_en`` stays free in the flow SDC for hold repair, but its setup at 889 ps is cut there with a written reason, since it changes only under the 10 ns shift clocks, where the shift mode times it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, flow SDC (ps)
     - WNS, functional (ps)
     - TNS (ps)
     - Hold, fast (ps)
   * - first placement
     - -805.2
     - -23.6
     - -544.7
     - +15.2
   * - test_mode held, old floorplan
     - -1.8
     - -1.8
     - -4.2
     - +16.4
   * - stations fenced
     - +23.0
     - +23.0
     - 0
     - +18.1

Channels are plain: 2.2 um between the strip, the curve and the tiles, 2.1 um between the tile columns, 10.0 um of spine and 3.8 um of result channel. Partition timing seen from the top is not meaningful yet, because the views were written from placed partitions without a clock tree. Seven endpoints are still reported unconstrained by OpenSTA's own check: ``scan_out[0..3]``, which have no arcs through unstitched tile views, and the first stages of the three reset synchronizers, which are bounded by ``set_max_delay`` alone (+832 and +793 ps) as the sign-off command accepts.
