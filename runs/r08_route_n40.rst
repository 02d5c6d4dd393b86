r08: clock tree, routing and GDS at N = 40
==========================================

The stages after placement, run on the N = 40 RTL of r06 (77,906 synthesized
cells, 18,709 registers), with eight threads. This is a first pass through
the back end, not a sign-off run: the whole sign-off run is still to come.

Clock tree: BUFx12 LVT buffers with clock wires estimated on M5's values.
The tree keeps the RTL's two-level gating, four group gates at the band heads
and the lane gates below them (1,245 clock gates in all). The SRAM clock pins
are taken off the clock before the tree is built, and each SRAM then gets a
leaf buffer of its own, fed from the net of the nearest register leaf.
Hanging them straight on a leaf net had left the north banks 170 ps late at
FF, since their clock pins sit 60 to 90 um from any flop; with their own
buffers the worst hold before repair went from -129 to -29 ps. The SDC is
read again after the tree, and timing is repaired at SS and FF together.

=======================  =================  ========  =========  ========  =======  ==========  =====
Stage                    SS setup WNS/TNS   SS hold   FF setup   FF hold   cells    area (um2)  util
=======================  =================  ========  =========  ========  =======  ==========  =====
placed                   -15.5 / -122 ps    .         .          .         87,709   13,823      0.56
tree, before repair      -44.2 / -4,143     -42.2     186.3      -37.8     83,338   14,494      0.576
tree, after repair       13.1 / 0           20.3      236.9      12.0      95,961   15,543      0.597
global route             17.6 / 0           23.0      257.4      12.0      98,354   15,781      0.601
final, extracted         25.5 / 0           17.0      272.3      3.9       98,354   15,781      0.601
=======================  =================  ========  =========  ========  =======  ==========  =====

The hold margin of repair was chosen from three runs on the same placement:

=====================  ==========  ==========  ==========
Figure                 10 ps       12 ps       15 ps
=====================  ==========  ==========  ==========
hold buffers           14,108      15,792      19,151
final FF hold WNS      -0.2 ps     +3.9 ps     +10.5 ps
global route overflow  2           6           0
=====================  ==========  ==========  ==========

12 ps was kept. Global routing ended with 6 tracks over at one gcell, where
the strip between the snapshot rows meets the channel at column A's pins and
the DFE wires meet the hold buffers of the north banks' write data; detailed
routing cleared it with 0 markers in every run.

Sign-off groups run on this layout (``--only slack,electrical,clocks,
placement,routing``, 18 minutes): all passed. Setup slack 31.2 ps (func,
SS), hold slack 4.0 ps (func and shift, FF), clock skew 41 ps, clock slew
27 ps, port skew 18 ps, 0 router violations, 570 mm of signal wire on M2 to
M7.

Open: about 15,800 hold buffers against the plan's 650. Before repair the
failing hold ends at FF are 2,935 scan inputs (each QN wired straight to the
next flop's scan input), 629 SRAM write-data pins and 63 flop data pins; the
margin takes in some 9,600 more. The scan stitching should order chains to
give the shift paths some wire, and the power check, IR drop, DRC, LVS, grid
and macro checks were not run on this layout.

.. image:: pictures/r08_routed_n40.png
   :width: 600
