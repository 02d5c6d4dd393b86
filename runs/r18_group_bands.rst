r18: group bands: tried and dropped, the specification follows the placement
============================================================================

The Floorplan section of the specification placed the lanes in four
horizontal bands with group 0 in the south. The placer does not do that.
In the layouts from r10 to r15, and on main with the 40 ps repair margin,
the lane registers of groups 0, 2, 3 and 1 have their centres at 31.7,
93.0, 108.1 and 164.9 um. Group 0 runs along the south edge and group 1
along the north edge, while groups 2 and 3 overlap in the middle (lane
registers at y 43 to 143 um and 68 to 152 um). Group 2 lies further west,
with its head at (53, 99) um over the strip between the snapshot rows and
in the channel.

Trial
-----

Before the first global placement, each group got a region 87.3 um wide,
from the snapshot block's east edge (x 92.7 um) to the replica pair's
west edge (x 180.0 um), and a quarter of the core tall, group 0 in the
south. Its members were found by query: the cells named ``g_group[N]``
(2,159 registers and gates for each group), and the logic cells in the
fan-in of those that feed no other group (about 10,900 more for each
group; 72 cells feed several groups and were left free). A first try
with the named cells alone left 10,690 um2 of cells, the lane adders
among them, to be placed outside the regions, and it was stopped in
placement at a slack of -1.0 ns. The flow was otherwise that of main with the 40 ps
repair margin, at six threads.

The placer kept every cell that is not a member out of the regions. The
tree buffers, the hold buffers and the repair buffers, which join no
group, were therefore placed around the bands.

Results
-------

=========================================  ======================  ======================
Figure                                     free placement          four bands
=========================================  ======================  ======================
placement SS setup WNS, detailed           -2.4 ps                 -212.9 ps
SS setup WNS after the tree stage          +21.4 ps                -110.6 ps
SS setup WNS / TNS, flow final             +56.5 ps / 0            +2.1 ps / 0, after
                                                                   an ECO from -9.6 ps
FF hold WNS, flow final                    +11.4 ps                +7.8 ps
global-route overflow, tightest area       0, 98%                  83, 100%
standard cells                             85,308                  97,239
buffers                                    5,461                   15,911
standard-cell area                         14,661 um2              15,723 um2
lane-loop WNS, groups 0 to 3               56.7, 57.0, 57.4,       2.1, 14.3, 3.4,
                                           56.5 ps                 16.7 ps
broadcast wire, groups 0 to 3              4,251, 4,005, 4,840,    4,016, 4,235, 4,367,
                                           4,264 um                3,651 um
clock subtree wire, groups 0 to 3          3,275, 3,296, 3,753,    14,269, 11,211, 10,983,
                                           3,147 um                17,700 um
clock subtree repeaters per group          151 to 169              180 to 188
clock at group 0's accumulators            262 to 284 ps           280 to 377 ps
lane-register centres (y), groups 0 to 3   31.7, 164.8, 93.0,      23.4, 70.9, 124.5,
                                           108.1 um                170.8 um
=========================================  ======================  ======================

The bands put the groups where the specification had them, and the
broadcast wires of the four groups fell by 6% (17,360 to 16,269 um). But
the clock wire below the band gates grew three to five times, since the
tree's buffers stood outside the bands, and the accumulators' clock
arrivals spread over 97 ps in group 0. The lane loop lost 54 ps and the
final slack rested on an ECO. The group-0 lines of the lane report on the
band layout::

    group_0_lane_loop_wns_ps 2.1
    group_0_clock_accumulator_ps 279.9 376.5
    group_0_clock_subtree_wire_um 14269.1 routed
    group_0_broadcast_wire_um 4016.2 routed

Decision
--------

The bands were dropped, and the Floorplan section of the specification
now describes the placement that the layout has, with the trial's
figures. The band script stays in the history, in the commit before the
one that takes it out.

.. image:: pictures/group_bands_routed.png
   :width: 600

Routed layout with the bands. The four regions can be seen between the
snapshot block and the east units.

The free placement
------------------

The routed picture of the layout that was kept (``flow/layout_image.tcl``)
shows the core filled evenly east of the snapshot block. The densest
wiring is in the 24 um channel between the snapshot columns and in the
strip between the snapshot rows, where the DFE wires and the capture word
reach the sample select.

.. image:: pictures/lane_margin_congestion.png
   :width: 600

The congestion map is drawn by ``flow/congestion_map.py`` from the
global-route guides. Each guide box counts as one track on its layer, so
the map reads high where pins and vias stack, and it is a guide to where
demand lies, not the router's own figure. Demand over the tracks of M2
to M7 has a median of 0.14 over 2.28 um tiles and a 90th percentile of
0.41. The channel averages 0.41 from y 40 to 150 um, and the router's
tightest area, at (36.5, 132.2) um, is at 98% of what detailed routing
can fill. The highest tiles (0.70 to 0.79) lie just west of the heads of
groups 0, 1 and 3, at x 96 to 114 um, where each derotator's multipliers and
its 80 head registers start the broadcast nets, and at (205, 48) um in
the tracking unit.

The next things we would try:

* Keep the channel to the capture word and the sample select, with a soft
  blockage over it and the strip, so that group 2's head moves east of
  the snapshot block. That should relieve the tightest area and shorten
  group 2's broadcast nets, its longest at 4,840 um.
* If bands are wanted again, put the tree, hold and repair buffers that
  serve a band into its region before each detailed placement, or hold
  only the heads and the lane registers and let the logic follow. Judge
  it on the clock subtree wire first, since that is what the bands lost.
* Spread each head's broadcast start, for example with the copies of
  the head register placed at their segments, which the RTL already
  separates, to cool the tiles at the heads.

What was not checked
--------------------

Only one band geometry was tried, with bands of equal height and one
width. The whole sign-off run was not made on the band layout, and the
routed picture was read by eye.
