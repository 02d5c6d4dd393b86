r10: clock tree and routing on the RTL of commit 77ad09b
=========================================================

The stages of r08, unchanged, on the RTL with the segment loads of r09 and
the energy store guard (79,361 synthesized cells), six threads. Stage times:
synthesis 23 s, floorplan 17 s, placement 52 s, tree 73 s, global route 53 s,
detailed route 49 s, final 81 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS/TNS
     - SS hold
     - FF setup
     - FF hold WNS/TNS
     - Cells
     - Area (um2)
     - Util
   * - placed
     - -8.2 / -8.2 ps
     - .
     - .
     - .
     - 89,368
     - 12,570
     - 0.56
   * - tree, after repair
     - +2.2 / 0
     - +18.4
     - +190.9
     - +12.0
     - 96,220
     - 15,600
     - 0.598
   * - global route
     - +61.2 / 0
     - +27.2
     - .
     - .
     - .
     - .
     - .
   * - final, extracted
     - +70.1 / 0
     - +22.8
     - +275.0
     - -0.7 / -1.4
     - 98,762
     - 15,866
     - 0.603

Cells are standard cells without taps, fill and decap; utilization counts
taps and macros. The final design has 18,705 flops, 1,257 clock gates,
18,550 buffers (most of them for hold) and 15,852 inverters.

Global routing ended with 2 tracks over (one gcell edge on M2, one on M4),
and the tightest area, at (36.5, 132.2) um in the snapshot channel, is at
95% of what detailed routing can fill. Detailed routing left 0 markers.

Against r08 setup improved by 45 ps, but fast-corner hold after extraction
misses by 0.7 ps at two endpoints (TNS -1.4 ps): extraction took more off
the estimate than the 12 ps margin left. The fix belongs to the hold margin
or an ECO on the routed database, and no sign-off groups were run on this
layout.

.. image:: pictures/r10_routed_n40.png
   :width: 600
