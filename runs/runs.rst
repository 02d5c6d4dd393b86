Runs
====

All runs at the SS corner (0.63 V, 100 C) at 941 ps with 5% OCV and 30 ps
of setup uncertainty, with the thread counts that the records give (six for
the layout stages from r10 on). For placement rows, WNS and TNS are setup slack after detailed
placement with placement parasitics, hold is with ideal clocks, and area is
standard-cell area from synthesis. Routed rows give the final figures
after extraction, with area after repair and hold buffering.

=====  ==================================  =====  ===========  =========  ===========  ========  ========  ===========  ======
Run    What it decided                     N      Stage        WNS (ps)   TNS (ps)     Hold      Overflow  DRC          Area
=====  ==================================  =====  ===========  =========  ===========  ========  ========  ===========  ======
r01    first synthesis, cell count         32     synthesis    .          .            .         .         .            10,432
r02    functional SDC, scan_mode held      32     placement    -21.6      -345         +24       .         .            10,404
r03    synthesis margin on late delays     32     placement    -3.7       -6.2         +11.7     0 [1]_    .            10,432
r05    partial-load power against N        24-40  placement    .          .            .         .         .            .
r05    N = 40 as first placed              40     placement    -50.3      -266.7       +11.8     .         .            12,194
r06    derotator split, head copies        40     placement    -15.5      -122.3       +11.5     .         .            12,459
r08    clock tree, routing, hold margin    40     routed       +25.5      0            +3.9 FF   6 [2]_    0 markers    15,781
r09    head copies load by segment         40     placement    -8.2       -8.2         +11.4     .         .            12,570
r10    back end on the current RTL         40     routed       +70.1      0            -0.7 FF   2 [2]_    0 markers    15,866
r11    first whole sign-off run (partial)  40     sign-off     pass       pass         pass      .         .            .
r12    whole sign-off run on r10: PASS     40     sign-off     +72.6      0            +0.9 FF   .         0 judged     15,866
r13    scan order along the tree, SRAMs    40     routed       +15.7      0            +10.6 FF  0         0 markers    14,681
r14    make signoff, clean checkout: PASS  40     sign-off     +20.4      0            +8.1 FF   0         0 judged     14,681
r15    tree of four buffer sizes: PASS     40     sign-off     +39.3      0            +9.8 FF   0         0 judged     14,730
r16    release bars on r15, outline goal   40     sign-off     +39.3      0            +9.8 FF   0         0 judged     14,730
r17    lane loop: 40 ps route margin       40     routed       +56.5      0            +11.4 FF  0         0 markers    14,661
r18    group bands as regions (dropped)    40     routed       +2.1       0            .         83        .            .
r19    segment and derotator gates         40     routed       +50.5      0            +10.0 FF  .         .            .
r20    release layout, make signoff: OPEN  40     sign-off     +80.9      0            +11.0 FF  0         0 judged     14,935
r21    clock tree census, no new layout    40     analysis     .          .            .         .         .            .
r22    mutant check alone, patience 10     40     sign-off     .          .            .         .         .            .
r23    release 1.1, record and release     40     sign-off     +80.9      0            +11.0 FF  0         0 judged     14,935
r24    mutant check again, row restated    40     sign-off     .          .            .         .         .            .
r25    leakage stage on the r23 layout     40     sign-off     +29.8      0            +14.0 FF  .         .            14,935
r26    16-bit inferred gates (dropped)     40     routed       +26.6      0            +14.1 FF  0         0 markers    15,122
r27    unit clock gates, leakage stage     40     routed       +27.3      0            +14.0 FF  0         0 markers    14,959
r28    release 1.2, record and release     40     sign-off     +31.6      0            +13.8 FF  0         0 judged     14,959
r29    DETECT ECO on the r28 database      40     ECO          +28.8      0            +15.3 FF  .         0 markers    14,987
r30    release 1.3 record run: survivor    40     sign-off     +31.6      0            +14.8 FF  .         0 judged     14,987
r31    release 1.3 on 1f37f0f              40     sign-off     +31.6      0            +14.8 FF  .         0 judged     14,987
r32    release 1.3 on 19ed58f              40     sign-off     +31.6      0            +14.8 FF  .         0 judged     14,987
r33    release 1.4 ECO, first to clean     40     sign-off     +31.6      0            +14.8 FF  .         0 judged     14,999
r34    release 1.4 on 3f2887a              40     sign-off     +31.6      0            +14.8 FF  .         0 judged     14,999
=====  ==================================  =====  ===========  =========  ===========  ========  ========  ===========  ======

.. [1] A trial global route outside the flow, with three extra iterations.
.. [2] Tracks over after global routing, all at one gcell; detailed routing
   cleared them. r08's area is after repair and hold buffering.

The r08, r10 and r13 rows are after extraction, at SS for setup and FF for
hold, in the flow's own report. The r12, r14, r15, r16, r20 and r23 rows are sign-off's slack check at SS
and FF; its DRC column counts the markers that sign-off judges. r21 builds
no layout and counts the clock trees of r15, the r19 layouts and r20. r22
runs only the mutant check, at patience 10, and r24 again at patience 3.
r25's row is sign-off's slack check alone on the r23 layout after the
leakage stage; r26 and r27 are the flow's own final report, where the
worst setup path of r27 is a ``scan_en`` path that sign-off holds low in
``func``. The r28 row is sign-off's. r29 is the flow's own final report
after the ECO of release 1.3 on release 1.2's routed database, which has no
global-route overflow figure of its own; the r30 to r32 rows are sign-off's
on the ECO's layout, which is the same in all three. r33 is sign-off's on the
layout of release 1.4's ECO, and r34 on the same layout rebuilt from a
clean checkout.
``signoff.csv`` is written by the sign-off command's ``--record``, with the
figures of the last recorded whole run.

Records: ``r01_first_synthesis.rst``, ``r03_placement_n32.rst`` (with r02),
``r05_sizing_power.rst``, ``r06_n40_fixes.rst``, ``r07_power_n40.rst``,
``r08_route_n40.rst``, ``r09_segment_loads.rst``, ``r10_route_final_rtl.rst``, ``r11_first_signoff_run.rst``,
``r12_signoff_pass_r10.rst``, ``r13_tree_scan_order.rst``, ``r14_signoff_clean_checkout.rst``,
``r15_tree_buffer_sizes.rst``, ``r16_release_bars_r15.rst``, ``r17_lane_loop_margin.rst``,
``r18_group_bands.rst``, ``r19_segment_gates.rst``, ``r20_release_layout.rst``,
``r21_clock_tree_census.rst``, ``r22_mutant_proof_limit.rst``, ``r23_release_1_1.rst``,
``r24_mutant_check_again.rst``, ``r25_leakage_recovery.rst``, ``r26_inferred_gate_size.rst``,
``r27_unit_gates.rst``, ``r28_release_1_2.rst``, ``r29_eco_detect.rst``,
``r30_eco_record_run.rst``, ``r31_release_1_3.rst``, ``r32_release_1_3.rst``,
``r33_eco_reset.rst``, ``r34_release_1_4.rst``.
