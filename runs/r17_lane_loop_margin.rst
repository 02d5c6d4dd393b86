r17: lane-loop setup slack, a fixed setup margin at the global-route repair
===========================================================================

On the RTL of commit 77ad09b the sign-off setup slack at SS was +72.6 ps
on the r10 layout, +20.4 ps on r13 and +39.3 ps on r15. We rebuilt the
three layouts from their own commits (189bb15, a45bc76, and 668bd8d, whose
flow is that of 1e6a38f) with ``make final NUM_CORES=6``. Each rebuild
gave the cell count and final slack of its record, so the differences are
in the flow, not in the runs. The new lane report (``final_lanes.txt``)
was then read on each layout.

Cause
-----

The placement is the same in all three layouts. The lane registers of
each group have the same centre and box, the median lane spans 35 to
36 um, and the broadcast nets keep 3,950 to 4,900 um per group. The lane
loops differ in two places only, the Vt of their adder cells and the
clock skew between the chain registers and the accumulators.

The Vt mix is set by the repair at the global-route stage, with a setup
margin of 0. The router's repair keeps about 1% of the period in hand of
its own, and when any end lies below that it resizes the whole design
together, most of it on paths that already meet. When no end lies below
it, nothing is changed. The tree stage leaves the design just above or
just below that line, so the same lanes came out very differently:

======================================  =========  =========  =========
Global-route stage                      r10        r13        r15
======================================  =========  =========  =========
SS setup WNS after the tree stage       +2.2 ps    +2.8 ps    +21.4 ps
SS setup WNS on the routes, before      +6.1 ps    +1.5 ps    +24.5 ps
cells resized, of them Vt swaps         6,335,     3,702,     none
                                        4,231      1,992
SS setup WNS on the routes, after       +61.2 ps   +10.5 ps   +24.5 ps
lane SLVT cells per group (final)       1,581 to   694 to     822 to
                                        1,815      799        956
======================================  =========  =========  =========

In r13 the sizing stopped once the scheduler's ``trial_sum`` path reached
the aim, and in r15 it never started. The four buffer sizes of r15 moved
the accumulators' clock about 20 ps later than the chain registers
(263 to 285 ps against 252 to 258 ps in group 0, where the BUFx12 tree of
r10 and r13 clocked them 10 ps earlier). That skew lifted the lane loops
above the aim, so they kept the adders of the tree stage. The worst
hundred lane paths spend 649 ps in logic on r10, 709 ps on r13 and 723 ps
on r15, and the lane loop ended 34 ps lower on r15 than on r10 although
its clock was better.

Fix
---

The global-route stage now repairs to a setup margin of 40 ps
(``SETUP_SLACK_MARGIN``), which lies above the +2 to +25 ps that the tree
stage has left in every layout so far, so the sizing always runs and aims
at the same slack. The tree stage keeps its own margin of 0
(``CTS_SETUP_SLACK_MARGIN``), since its placement wires are further from
the final ones.

On a rebuild of main (``make final NUM_CORES=6``) the global-route repair
now found 132 ends under the margin and took the worst to +50.7 ps. The
tree stage is unchanged, and the groups' clock figures stay within 1.5 ps
of r15's.

=====================================  ==============  ==============  ==============  ==============
Figure                                 r10             r13             r15 (main)      main, margin
=====================================  ==============  ==============  ==============  ==============
SS setup WNS / TNS, flow final         +70.1 / 0       +15.7 / 0       +35.7 / 0       +56.5 / 0
SS setup WNS, sign-off                 +72.6           +20.4           +39.3           +60.5
FF hold WNS, flow final                -0.7            +10.6           +10.2           +11.4
global-route overflow, tightest area   2, 95%          0, 100%         0, 98%          0, 98%
standard cells                         98,762          84,484          86,023          85,308
standard-cell area                     15,866 um2      14,681 um2      14,730 um2      14,661 um2
SLVT share                             9.72%           6.04%           7.90%           10.54%
lane-loop WNS, groups 0 to 3 (ps)      70.1, 70.1,     19.4, 29.6,     35.7, 35.9,     56.7, 57.0,
                                       71.9, 74.9      22.5, 23.2      36.6, 35.9      57.4, 56.5
lane-loop median over lanes (ps)       100 to 103      39 to 46        49 to 51        64 to 67
broadcast wire, groups 0 to 3 (um)     4,255, 3,948,   4,274, 3,981,   4,264, 3,995,   4,251, 4,005,
                                       4,869, 4,261    4,876, 4,283    4,909, 4,264    4,840, 4,264
clock subtree repeaters per group      106 to 112      106 to 112      151 to 169      151 to 169
clock at the band gates (ps)           114 to 121      115 to 122      121 to 127      120 to 126
=====================================  ==============  ==============  ==============  ==============

The sign-off figures of r10, r13 and r15 are those of runs r12, r14 and
r15. The last column is ``signoff run --only slack,electrical`` on the
rebuild. The flow's final report of the new layout reads::

    final at slow: setup WNS 56.5 ps TNS 0.0 ps, hold WNS 26.3 ps TNS 0.0 ps
    final at fast: setup WNS 275.8 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps
    final: lane loop WNS 56.5 ps at slow

and its lane report for group 0::

    group_0_lane_loop_wns_ps 56.7
    group_0_lane_loop_median_ps 67.3
    group_0_clock_accumulator_ps 262.4 284.0
    group_0_clock_chain_ps 250.8 257.4
    group_0_lane_slvt_cells 1488

The lane loop now ends within 1 ps across the four groups. It stays 14 ps
under r10, whose sizing overshot its aim by 50 ps, and the layout has
fewer cells and less area than r15 because the same sizing also shrank
cells on paths with slack to spare.

Two more builds at six threads check the fix. A second clean build of
the same commit into another folder gave a final DEF identical byte for
byte. A build with the margin and the tree of r13 and r14 (BUFx12 alone,
``CTS_BUF_LIST`` given on the command line) left +1.5 ps on the routes
before repair, as r13 did, and 513 ends under the margin. The repair then
took the lane loop to +63.4 ps on the routes and +68.8 ps after
extraction (groups 0 to 3 at 70.9, 72.3, 80.0 and 68.8 ps), where r13
had ended at +19.4 ps. With either tree the lane loop now ends at +56 ps
or more, where it ended at +19.4 and +35.7 ps without the margin.

.. image:: pictures/lane_margin_routed.png
   :width: 600

What was not checked
--------------------

The project's power ratios were run on the new layout with the TT
extraction of the slack run above (``make power-ratios``). Full load is
37.32 mW at TT, idle 10.6% of it and partial load 39.6% (limits 15% and
40%), against 10.5% and 39.5% on r15. The SLVT share rose from 7.90% to
10.54%, and the partial-load ratio now meets its limit by 0.4 point.

The whole sign-off run was not made on the new layout.
