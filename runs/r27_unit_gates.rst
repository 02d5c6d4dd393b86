r27: unit clock gates, with the leakage stage
=============================================

After run r25 the clock tree was the largest part of idle and partial-load
power at SS, and most of it is the trunk: in every workload the ungated net
from the clock port to the first gates drew 2.46 mW at TT, and the clock pins
of the 887 gates that hang on it, 839 of them inferred by synthesis, were
2.2 pF of the 3.3 pF that it switches in every cycle (2.27 fF each). Run r26
showed that larger inferred gates do not help. This run puts four
hand-placed gates above the inferred gates of the units that idle through
most of every workload: the configuration's write gate, the capture's sample
gate, the energy unit's pipeline gate (with the 40 store gates below it) and
the tracking engine's gate ("Biwa-NCM specification", Unit gates). The
change was reviewed before it landed (design review, U1 to U6).

The RTL at commit 2f8f372 was built from synthesis to GDS at six threads,
with the leakage stage of r25. The locked bench passes on the RTL (16 of 16
items), coverage and the mutant check are unchanged (25 of 30 with the same
five survivors, 17 of 20), and the unit-gate check in ``make loads`` passes
with its self-tests. The flow's own timing::

    before the ECO at slow: setup WNS 73.0 ps, hold WNS 30.4 ps
    before the ECO at fast: setup WNS 274.6 ps, hold WNS 9.7 ps
    Cells added 1481, removed 0, resized 41, moved 0; nets rerouted 2993
    after the ECO at fast: setup WNS 267.7 ps, hold WNS 14.9 ps
    leakage: after: setup WNS 30.0 ps at slow, hold WNS 38.6 ps at slow and 14.0 ps at fast
    final: slow_setup_wns_ps 27.3, fast_hold_wns_ps 14.0

The final report's worst setup path starts at ``scan_en`` and ends at an
inferred gate's test enable. The flow leaves ``scan_en`` free, while
sign-off holds it low in ``func`` and times it at 10 ns in ``shift``, so
sign-off does not see this path at 941 ps. The worst hold path runs between
two flops of group 1's derotator (+14.0 ps at FF).

The trunk after the change, from the final netlist's power run at TT, against
r23 at the route ECO with the same extraction:

=====================================  ==========  ==========
Trunk, TT                              r23         r27
=====================================  ==========  ==========
gates on the trunk                     887         495
inferred gates on the trunk            839         483
trunk buffers                          214         166
trunk buffers' power, every workload   2.458 mW    1.645 mW
inferred gates on the trunk, idle      0.341 mW    0.196 mW
=====================================  ==========  ==========

Power of the RTL change alone, both layouts at the route ECO with the flow's
extraction and before the leakage stage (``scripts/power/compare.py``)::

    By kind at TT, mW

    ========  ===  ==========  =========  =============  =======  ======
    workload  run  clock tree  registers  combinational  leakage  total
    ========  ===  ==========  =========  =============  =======  ======
    full      r23  9.475       14.395     14.163         0.213    38.245
    full      r27  8.693       14.389     14.088         0.211    37.381
    idle      r23  2.829       0.217      0.000          0.312    3.357
    idle      r27  1.854       0.213      0.000          0.308    2.375
    partial   r23  4.950       4.442      4.533          0.286    14.211
    partial   r27  3.888       4.378      4.343          0.285    12.895
    ========  ===  ==========  =========  =============  =======  ======

    By kind at SS, mW

    ========  ===  ==========  =========  =============  =======  ======
    workload  run  clock tree  registers  combinational  leakage  total
    ========  ===  ==========  =========  =============  =======  ======
    full      r23  7.525       11.767     11.999         1.711    33.001
    full      r27  6.891       11.762     11.911         1.704    32.268
    idle      r23  2.290       0.179      0.000          2.443    4.912
    idle      r27  1.501       0.176      0.000          2.426    4.103
    partial   r23  3.963       3.632      3.867          2.238    13.700
    partial   r27  3.106       3.578      3.678          2.240    12.602
    ========  ===  ==========  =========  =============  =======  ======

    By unit at TT, mW (total of the four kinds)

    ======================  =========  =========  =========  =========  ============  ============
    unit                    full, r23  full, r27  idle, r23  idle, r27  partial, r23  partial, r27
    ======================  =========  =========  =========  =========  ============  ============
    clock tree              7.039      6.396      2.471      1.660      3.824         2.985
    capture and snapshot    0.309      0.277      0.038      0.016      0.302         0.283
    scheduler               0.189      0.189      0.120      0.120      0.191         0.191
    replica                 0.118      0.118      0.032      0.032      0.119         0.118
    derotators              6.274      6.234      0.023      0.023      3.322         3.206
    lanes                   22.212     22.235     0.192      0.189      5.397         5.221
    group heads             0.959      0.924      0.143      0.143      0.445         0.423
    energy                  0.943      0.896      0.146      0.089      0.404         0.349
    tracking                0.089      0.059      0.085      0.055      0.098         0.070
    ring and configuration  0.100      0.043      0.100      0.043      0.100         0.043
    reset                   0.006      0.006      0.006      0.006      0.006         0.006
    other                   0.007      0.004      0.000      0.000      0.005         0.000
    ======================  =========  =========  =========  =========  ============  ============

The gates took 0.98 mW from idle and 0.86 mW from full load at TT, since the
gated units also idle through most of the full-load window. Partial load
fell by 1.32 mW at TT.

The final layout with the leakage stage, with the flow's extraction
(``6_final.spef``), in mW::

    corner workload clock tree  registers combinational  leakage    total
    TT   full          8.644     14.046        13.271    0.067   36.028
    TT   idle          1.853      0.210         0.000    0.124    2.188
    TT   partial       3.874      4.274         4.081    0.111   12.340
    SS   full          6.855     11.144        10.688    0.574   29.261
    SS   idle          1.501      0.166         0.000    0.988    2.654
    SS   partial       3.095      3.389         3.275    0.892   10.651

That is idle 6.1% and partial load 34.3% at TT, 9.1% and 36.4% at SS.
Sign-off's extraction of the same layout gives the release's figures (run
r28).

==========  ======  ===============  ===============  =============  ==========
Run         Cells   RVT              LVT              SLVT           Flops RVT
==========  ======  ===============  ===============  =============  ==========
r27         87,836  69,223 (78.81%)  13,931 (15.86%)  4,682 (5.33%)  17,406
==========  ======  ===============  ===============  =============  ==========

The 1,307 clock gates stay LVT.
