r03: placement at N = 32
========================

The first placements of the full design at N = 32, on the designed floorplan:
snapshot banks 2 x 2 on the west with a 24 um channel, replica pair in the
north-east corner with its own channel, context SRAM south-east facing west,
pins by edge, scan flops swapped after the floorplan and eight chains
stitched after global placement. Timing at SS with scan flops, clock gates,
5% OCV, 30 ps setup uncertainty and placement parasitics, at 941 ps.

Outline: core 257.8 x 184.1 um (1.40:1), die 262.1 x 188.5 um, 56.3% of
cells and macros over the core at the floorplan stage. The strip between the
snapshot rows is 15.8 um, so it stays placeable.

Functional constraints
----------------------

The first real run showed the ring clock 3,487 ps short: ``scan_mode``, left
free with ``scan_en``, reached ``ring_out_valid`` through the reset
synchronizer's bypass, a core-to-ring path under the 941 ps crossing bound.
The functional SDC now holds ``scan_mode`` at 0 and leaves only ``scan_en``
free for the flow, so that shift paths still get hold repair.

Synthesis margin
----------------

The worst placed paths were the lane accumulators: ``replica_q`` or the
derotator output through the negate and an 18-bit ripple of full adders into
``sum_q[16]``, 903 ps of arrival against 882 ps required. Synthesis had met
its estimate with 3 ps, so the sums had no room for the placed wires. It now
times late cell delays at 1.10 (the layout's 1.05 plus 5%).

==========================  ===================  ===================
Figure                      before               after
==========================  ===================  ===================
synthesis cells             65,147               65,164
synthesis area              25,134 um2           25,162 um2
global placement WNS/TNS    -62.6 / -2,039 ps    -19.9 / -38.9 ps
detailed placement WNS/TNS  -21.6 / -345 ps      -3.7 / -6.2 ps
worst hold (ideal clocks)   +24 ps               +11.7 ps
==========================  ===================  ===================

After detailed placement: 68,981 cells, SLVT 9.0%, 97.6% of flops behind a
clock gate, chains 0 to 6 of 2,224 to 2,225 flops and chain 7 of 49 ring
flops. The worst paths left are lane ``enable`` to ``sum_i[16]`` (-3.7 ps,
two endpoints) and derotator ``out_q`` to ``sum_i[17]`` (-0.7 ps). The
equivalence check proved the placed netlist with scan equal to the RTL in
54 s, and early sign-off passed its lock, placement, sdc, constrained and
exceptions checks.

A trial global route outside the flow (M2 to M7, no clock tree) first
overflowed 21,429 tracks and had no overflow after three more iterations; the
tightest gcell was the snapshot channel beside the north banks' pins, at
101%.

The placer put the groups in the order 2, 0, 1, 3 from south to north, not
group 0 south as the plan draws. Fencing each group's registers into a band
gave -869 ps, because the lanes' unnamed logic stayed outside the fences.
Bands need the hierarchy kept through synthesis before they are tried again.

.. image:: pictures/r03_placed_n32.png
   :width: 600
