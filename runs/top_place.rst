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
