r25: leakage recovery on the release layout
===========================================

Release 1.1 leaks 1.71 mW at SS in full load, 2.44 mW in idle and 2.24 mW in
partial load, and that leakage is why both ratios rise at SS. Its cells are
87.6% LVT and 12.4% SLVT. At SS an RVT cell leaks about a seventh of its LVT
twin and a fortieth of its SLVT twin, and the three flavours share outline
and pins, so a swap on the routed database moves no wire. This run added
the leakage stage (``flow/leakage.tcl``) after the route ECO and ran it on
the release layout, whose DEF up to the ECO was byte-identical to r23's.

The stage takes every cell but the clock network and a few XOR and XNOR
masters, swaps the ones with 435 ps of setup slack or more to RVT at once,
then tries the rest one by one in order of falling slack, RVT first and, for
SLVT cells, LVT second. A swap stays when the cell keeps 30 ps of setup
slack at SS and the ECO's 13 ps of hold. A last check returns swapped cells
on any path that ends under a margin. The margins are derived in "Biwa-NCM
power" (Threshold voltage).

Two orders were run. r25 takes the cells by falling slack alone. r25b took
the SLVT cells first, since one SLVT cell that reaches LVT saves as much as
six LVT cells that reach RVT::

    r25:  one by one: 67344 tried, 52383 to RVT, 1016 SLVT to LVT, setup WNS 23.1 ps
          check round 1: 247 cells returned
          after: setup WNS 30.0 ps at slow, hold WNS 37.9 ps at slow and 14.1 ps at fast
    r25b: one by one: 71935 tried, 5473 without a twin in the libraries, 50892 to RVT, 869 SLVT to LVT
          check round 1: 1579 cells returned
          after: setup WNS 30.0 ps at slow, hold WNS 38.0 ps at slow and 14.4 ps at fast

r25b returned six times more cells in its check, because an SLVT cell that
goes to RVT loads its driver less and slows paths that do not run through
it, and it ended with more SLVT and fewer RVT cells. The stage keeps the
order of r25. (r25 counted the 5,473 tap cells, which have no timing view,
as swapped in its bulk step; they were never changed, and the stage now
leaves them out.)

==========  ======  ===============  ===============  ===============  ==========
Run         Cells   RVT              LVT              SLVT             Flops RVT
==========  ======  ===============  ===============  ===============  ==========
r23         87,340  0                76,494 (87.58%)  10,846 (12.42%)  0
r25         87,340  68,972 (78.97%)  13,748 (15.74%)  4,620 (5.29%)    17,440
r25b        87,340  66,496 (76.13%)  15,568 (17.82%)  5,276 (6.04%)    16,731
==========  ======  ===============  ===============  ===============  ==========

The 1,303 clock gates and the 1,452 clock buffers stay LVT in all three.

Power comes from ``make power`` on each final DEF with r23's sign-off TT
extraction, which still fits since no wire moved, and the tables from
``scripts/power/compare.py``:

::

    By kind at TT, mW

    ========  ====  ==========  =========  =============  =======  ======
    workload  run   clock tree  registers  combinational  leakage  total
    ========  ====  ==========  =========  =============  =======  ======
    full      r23   9.333       14.316     14.002         0.213    37.863
    full      r25   9.284       13.970     13.164         0.067    36.484
    full      r25b  9.288       13.999     13.249         0.072    36.609
    idle      r23   2.814       0.217      0.000          0.312    3.342
    idle      r25   2.813       0.214      0.000          0.123    3.150
    idle      r25b  2.813       0.214      0.000          0.135    3.162
    partial   r23   4.899       4.418      4.478          0.286    14.081
    partial   r25   4.885       4.314      4.192          0.110    13.500
    partial   r25b  4.886       4.322      4.215          0.120    13.543
    ========  ====  ==========  =========  =============  =======  ======

    Ratios at TT

    ====  ===========  ==============
    run   idle / full  partial / full
    ====  ===========  ==============
    r23   8.8%         37.2%
    r25   8.6%         37.0%
    r25b  8.6%         37.0%
    ====  ===========  ==============

    By kind at SS, mW

    ========  ====  ==========  =========  =============  =======  ======
    workload  run   clock tree  registers  combinational  leakage  total
    ========  ====  ==========  =========  =============  =======  ======
    full      r23   7.411       11.703     11.864         1.711    32.688
    full      r25   7.374       11.082     10.611         0.567    29.634
    full      r25b  7.377       11.137     10.763         0.608    29.885
    idle      r23   2.278       0.179      0.000          2.443    4.900
    idle      r25   2.277       0.169      0.000          0.979    3.426
    idle      r25b  2.277       0.169      0.000          1.061    3.508
    partial   r23   3.923       3.612      3.820          2.238    13.594
    partial   r25   3.912       3.423      3.376          0.877    11.588
    partial   r25b  3.913       3.439      3.424          0.948    11.723
    ========  ====  ==========  =========  =============  =======  ======

    Ratios at SS

    ====  ===========  ==============
    run   idle / full  partial / full
    ====  ===========  ==============
    r23   15.0%        41.6%
    r25   11.6%        39.1%
    r25b  11.7%        39.2%
    ====  ===========  ==============

In r25 leakage fell to 33%, 40% and 39% of r23's in full load, idle and
partial load at SS. Dynamic power fell as well, by 1.25 mW of combinational
and 0.62 mW of register power at SS in full load, because the RVT cells'
internal energy and input capacitance are lower. The clock tree is
unchanged. Idle at SS reached 11.6%, inside the release's aim of 12.0%, but
partial load stayed at 39.1%, above the aim of 38.0%, because in partial
load the clock tree's 3.91 mW dominates what is left. Run r27 cuts that.

By unit at SS, mW (total of the four kinds)::

    By unit at SS, mW (total of the four kinds)

    ======================  =========  =========  ==========  =========  =========  ==========  ============  ============  =============
    unit                    full, r23  full, r25  full, r25b  idle, r23  idle, r25  idle, r25b  partial, r23  partial, r25  partial, r25b
    ======================  =========  =========  ==========  =========  =========  ==========  ============  ============  =============
    clock tree              5.481      5.450      5.453       1.975      1.974      1.974       3.017         3.009         3.009
    capture and snapshot    0.296      0.246      0.246       0.079      0.039      0.039       0.290         0.240         0.240
    scheduler               0.236      0.174      0.174       0.182      0.122      0.122       0.237         0.176         0.176
    replica                 0.123      0.094      0.094       0.053      0.031      0.031       0.123         0.094         0.094
    derotators              5.229      4.796      4.827       0.175      0.066      0.069       2.864         2.548         2.571
    lanes                   19.023     17.138     17.357      1.402      0.674      0.754       5.592         4.570         4.683
    group heads             0.855      0.761      0.762       0.203      0.128      0.128       0.447         0.364         0.365
    energy                  1.134      0.772      0.768       0.515      0.193      0.190       0.705         0.379         0.376
    tracking                0.146      0.092      0.092       0.153      0.092      0.093       0.154         0.099         0.099
    ring and configuration  0.154      0.101      0.102       0.155      0.101      0.102       0.154         0.101         0.102
    reset                   0.005      0.004      0.004       0.005      0.004      0.004       0.005         0.004         0.004
    other                   0.007      0.005      0.005       0.002      0.000      0.000       0.005         0.004         0.004
    ======================  =========  =========  ==========  =========  =========  ==========  ============  ============  =============

Sign-off's slack check on r25 (``signoff run --only parasitics,slack,corners,electrical,clocks``)
passed all of its items, with setup +29.8 ps at SS and hold +14.0 ps at FF
and +37.7 ps at SS in both modes. The worst setup path is now a clock gating
check, from the core reset's synchronizer to the derotator gate's enable of
group 2::

    Startpoint: u_core_reset.hold[1]$_DFF_P_
    Endpoint: g_group[2].u_group.u_derotator.u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                                            1.0047   data required time
                                           -0.9749   data arrival time
                                            0.0298   slack (MET)

Not run on r25: the rest of sign-off, and the own checks, which run on the
release layout (run r28).
