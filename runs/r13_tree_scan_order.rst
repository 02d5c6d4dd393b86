r13: scan order along the tree and earlier SRAM clocks
======================================================

r10 routed clean but needed 18,550 buffers, 15,121 of them for hold. Before
repair, the fast corner had hold misses at 2,602 scan SI pins and 1,040 SRAM
write-data pins. The chains are stitched by location after the first global
placement, and the tree builder then clusters the flops its own way, so
13,829 chain links joined flops on different leaf clock nets, where leaf
skew exceeds a bare QN-to-SI path. The SRAM clock pins were hung beside the
nearest leaf buffer, so an SRAM was clocked as late as the flops that launch
its write data, and the SRAM's 50 ps hold requirement failed at every input.

Two changes in the clock tree stage, before repair:

* The chains are cut again from a depth-first walk of the built tree, so the
  flops of one leaf net follow each other (nearest neighbour inside a leaf).
  Links across leaf nets fell to 1,930. Chain 7 keeps the 49 ring flops
  alone, the core chains stay 2,664 to 2,665 flops long, no chain ends on a
  first synchronizer stage, and the chain report is written again.
* Each SRAM's clock buffer is fed from one net higher up its branch at a
  time, up to 150 um from its pin, and the feed kept is the one that gives
  20 ps of hold at every SRAM pin with the most setup into and out of the
  SRAM, never less than 100 ps. SRAM hold at the tree went from -7.5 to
  -49 ps to +4.5 to +47 ps, and SRAM setup stays 290 to 420 ps.

A new ``eco`` stage follows detailed routing. It extracts, reads the wires
into each corner, and stops if nothing misses. Otherwise it repairs setup and
hold at both corners, legalizes with the other cells locked, and reroutes
only the touched nets. On this layout it found nothing to do. On a copy of
r10's routed database it took the two FF hold misses (-0.7 ps) to +9.5 ps
with 176 cells added, 45 resized and 424 nets rerouted, 0 markers.

Both builds at six threads, same RTL (commit 77ad09b) and outline:

=========================================  ==================  ==================
Figure                                     r10                 r13
=========================================  ==================  ==================
hold misses at the tree, FF (SI, SRAM, D)  2,602, 1,074, 72    4, 0, 87
hold buffers in the final layout           15,121              1,059
buffers, final                             18,550              4,492
standard cells, final                      98,762              84,484
standard-cell area, final                  15,866 um2          14,681 um2
utilization, final                         0.603               0.580
SS setup WNS, global route / final         +61.2 / +70.1 ps    +10.5 / +15.7 ps
FF hold WNS, final                         -0.7 ps             +10.6 ps
global-route overflow                      2 tracks            0
router markers                             0                   0
=========================================  ==================  ==================

Sign-off's slack, electrical and clocks checks on r13 passed: setup at SS
+20.4 ps, hold at FF +8.1 ps (r12 on r10: +72.6 and +0.9 ps). Setup is
54 ps lower than r10 in the flow's report. The worst path is ordinary logic
(``u_config.frequency_step`` to ``u_scheduler.trial_sum``), not scan or SRAM;
we read the drop as a different repair outcome, which was not proved. The
tightest global-route area, in the snapshot channel, is at 100% of what
detailed routing can fill (95% in r10) with no overflow. The tree stage takes
88 to 113 s instead of 73 s because of the SRAM feed search. Two more runs
at six threads gave identical DEFs.

.. image:: pictures/r13_routed_n40.png
   :width: 600
