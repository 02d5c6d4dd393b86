r28: release 1.2, the record run and the release run from a clean checkout
==========================================================================

Release 1.2 is commit 18fc474. Against release 1.1 (commit ba0a15c, run r23)
it adds the unit clock gates in the RTL (run r27), the leakage stage after
the route ECO (run r25), the power check at both corners, the unit-gate
check in ``make loads`` and the mutant item restated (run r24). The bench,
the reference model and the limits are those of the lock, and ``signoff
lock`` passed.

In a clean checkout of 18fc474 in the project's folder, with an empty HOME
and an empty build folder, three commands ran one after the other::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make views views-check views-check-selftest

The first built the level from the RTL to GDS at six threads in 21 minutes,
14 of them in the leakage stage, ran the whole sign-off run (about 50 minutes) and
the own checks, and wrote ``runs/signoff.csv``. Its final DEF is byte-for-byte
that of run r27 (sha256 ``305b2329...``). The layout's own reports::

    before the ECO at slow: setup WNS 73.0 ps, hold WNS 30.4 ps
    before the ECO at fast: setup WNS 274.6 ps, hold WNS 9.7 ps
    Cells added 1481, removed 0, resized 41, moved 0; nets rerouted 2993
    Router markers after the ECO: 0
    one by one: 68830 tried, 0 without a twin in the libraries, 53507 to RVT, 1038 SLVT to LVT, setup WNS 28.1 ps
    check: 209 cells returned
    after: setup WNS 30.0 ps at slow, hold WNS 38.6 ps at slow and 14.0 ps at fast
    final: slow_setup_wns_ps 27.3, fast_hold_wns_ps 14.0

(The stage's counts of cells by flavour include the fill, tap and decap
cells, which have no timing view and were never candidates; the figures
check and the table below count standard cells only.)

The record run ended::

    OPEN  mutants      1 of 2 items passed, 2855 s
    SIGNOFF OPEN biwa_ncm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

with the power check judging both corners::

    power: full load: 35.730 mW at TT, 28.960 mW at SS, 100.0% of pins annotated
    power: idle: 2.183 mW at TT, 2.653 mW at SS, 100.0% of pins annotated
    power: partial load: 12.230 mW at TT, 10.560 mW at SS, 100.0% of pins annotated
    idle / full load          6.1%   9.2%   15%    met
    partial load / full load  34.2%  36.5%  40%    met

The release run on the same build compared its figures with that record and
ended::

    FAIL  mutants      1 of 2 items passed, 2925 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside); ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

So release 1.2 is not signed off. The one failing line is the mutant check,
at 25 of 30 against its bar of 26, with the draw and the five survivors of
r20 to r24 at shifted line numbers, since the unit gates moved no drawn
expression. Under ``--release`` an open item fails. Every other check passed,
and so did the record check, 22 of 22 figures within their tolerance.

``make views views-check`` then wrote the views from the release run and
held them to its layout. It passed 20 of 23 items::

    FAIL timing_FF: 610 arcs compared, 2 off by more than their tolerance; worst against its tolerance: late rise scan_out[2] from clk, model 294.116 ps, flat 293.676 ps, +0.440 ps against 0.349 ps
    FAIL timing_SS: 610 arcs compared, 1 off by more than their tolerance; worst against its tolerance: late rise scan_out[2] from clk, model 555.729 ps, flat 555.173 ps, +0.556 ps against 0.517 ps
    PASS timing_TT: 610 arcs compared, 0 off by more than their tolerance
    FAIL netlist_equivalence: the equivalence run on 8e1e14caf658 ended with exit 3, ...
    views: 20 passed, 3 failed

The equivalence run stopped on ``INVx1_ASAP7_75t_R is defined nowhere``: its
library list was the synthesis one, which has no RVT cells. Commit 0094e9a
gives it the slow-corner libraries of all three flavours, and ``make
views-check`` from that commit on the same build passed it (21 of 23 items,
``netlist_equivalence`` ended with exit 0). The two timing items stay
failed. Both are clock-to-output arcs of ``scan_out[2]``, whose port buffer
(``BUFx2``) the leakage stage moved to RVT; the model is 0.04 ps (SS) and
0.09 ps (FF) further from flat timing than the tolerance that the check
derives from its tables. The cause was not found, and the TT model and the
other 609 arcs at each corner pass.
``make views-check-selftest`` passed 5 of 5 faulty inputs.


The worst setup path in ``func`` at SS is a lane loop of group 3, and the
worst hold path at FF lies in the tracking engine, now behind its gate::

    Startpoint: g_group[3].u_group.g_lane[22].u_lane.first$_DFF_P_
    Endpoint: g_group[3].u_group.g_lane[22].u_lane.sum_q[17]$_DFF_P_
                                            0.0316   slack (MET)
    Startpoint: u_tracking.timing_sum[20]$_DFFE_PP_
    Endpoint: u_tracking.timing_sum[18]$_DFFE_PP_
                                            0.0138   slack (MET)

Power against release 1.1, both from sign-off's TT extraction of their own
layout (``scripts/power/compare.py r23=... r28=...``)::

    By kind at TT, mW

    ========  ===  ==========  =========  =============  =======  ======
    workload  run  clock tree  registers  combinational  leakage  total
    ========  ===  ==========  =========  =============  =======  ======
    full      r23  9.333       14.316     14.002         0.213    37.863
    full      r28  8.523       13.969     13.116         0.067    35.675
    idle      r23  2.814       0.217      0.000          0.312    3.342
    idle      r28  1.846       0.210      0.000          0.124    2.181
    partial   r23  4.899       4.418      4.478          0.286    14.081
    partial   r28  3.839       4.252      4.031          0.111    12.234
    ========  ===  ==========  =========  =============  =======  ======

    Ratios at TT

    ===  ===========  ==============
    run  idle / full  partial / full
    ===  ===========  ==============
    r23  8.8%         37.2%
    r28  6.1%         34.3%
    ===  ===========  ==============

    By unit at TT, mW (total of the four kinds)

    ======================  =========  =========  =========  =========  ============  ============
    unit                    full, r23  full, r28  idle, r23  idle, r28  partial, r23  partial, r28
    ======================  =========  =========  =========  =========  ============  ============
    clock tree              6.928      6.259      2.457      1.652      3.784         2.949
    capture and snapshot    0.306      0.263      0.038      0.012      0.299         0.269
    scheduler               0.189      0.179      0.120      0.113      0.191         0.181
    replica                 0.117      0.109      0.032      0.029      0.117         0.110
    derotators              6.201      5.927      0.023      0.009      3.285         3.025
    lanes                   22.033     21.137     0.192      0.093      5.354         4.892
    group heads             0.954      0.898      0.143      0.133      0.443         0.408
    energy                  0.934      0.803      0.146      0.049      0.401         0.295
    tracking                0.089      0.052      0.085      0.047      0.098         0.062
    ring and configuration  0.100      0.037      0.100      0.037      0.100         0.037
    reset                   0.006      0.005      0.006      0.005      0.006         0.005
    other                   0.007      0.004      0.000      0.000      0.005         0.000
    ======================  =========  =========  =========  =========  ============  ============

    By kind at SS, mW

    ========  ===  ==========  =========  =============  =======  ======
    workload  run  clock tree  registers  combinational  leakage  total
    ========  ===  ==========  =========  =============  =======  ======
    full      r23  7.411       11.703     11.864         1.711    32.688
    full      r28  6.757       11.081     10.561         0.574    28.974
    idle      r23  2.278       0.179      0.000          2.443    4.900
    idle      r28  1.495       0.166      0.000          0.988    2.649
    partial   r23  3.923       3.612      3.820          2.238    13.594
    partial   r28  3.067       3.372      3.234          0.892    10.565
    ========  ===  ==========  =========  =============  =======  ======

    Ratios at SS

    ===  ===========  ==============
    run  idle / full  partial / full
    ===  ===========  ==============
    r23  15.0%        41.6%
    r28  9.1%         36.5%
    ===  ===========  ==============

    By unit at SS, mW (total of the four kinds)

    ======================  =========  =========  =========  =========  ============  ============
    unit                    full, r23  full, r28  idle, r23  idle, r28  partial, r23  partial, r28
    ======================  =========  =========  =========  =========  ============  ============
    clock tree              5.481      4.977      1.975      1.364      3.017         2.381
    capture and snapshot    0.296      0.218      0.079      0.020      0.290         0.223
    scheduler               0.236      0.173      0.182      0.122      0.237         0.175
    replica                 0.123      0.093      0.053      0.030      0.123         0.093
    derotators              5.229      4.764      0.175      0.065      2.864         2.458
    lanes                   19.023     17.180     1.402      0.677      5.592         4.446
    group heads             0.855      0.731      0.203      0.125      0.447         0.346
    energy                  1.134      0.723      0.515      0.134      0.705         0.323
    tracking                0.146      0.063      0.153      0.063      0.154         0.071
    ring and configuration  0.154      0.045      0.155      0.045      0.154         0.045
    reset                   0.005      0.004      0.005      0.004      0.005         0.004
    other                   0.007      0.003      0.002      0.000      0.005         0.000
    ======================  =========  =========  =========  =========  ============  ============

========================================  =====================  =====================  ======================
Figure                                    r23 (1.1)              r28 (1.2)              release 1.2 aim
========================================  =====================  =====================  ======================
idle / full load, SS                      15.0%                  9.2%                   at most 12.0%
partial load / full load, SS              41.5%                  36.5%                  at most 38.0%
idle and partial / full load, TT          8.8%, 37.1%            6.1%, 34.2%            no higher
full-load standard cells, TT and SS       37.86, 32.69 mW        35.68, 28.97 mW        no higher
leakage at SS, full / idle / partial      1.71, 2.44, 2.24 mW    0.57, 0.99, 0.89 mW    at most half
sign-off setup slack, SS, both modes      +80.9 ps               +31.6 ps               at least +19 ps
sign-off hold slack, SS and FF            +35.9, +11.0 ps        +38.1, +13.8 ps        met
SLVT share                                12.42%                 5.33%                  at most 28%
flops behind clock gates                  99.02%                 99.03%                 at least 99%
synthesized / routed cells                78,669 / 87,340        78,992 / 87,836        .
static IR drop, VDD / VSS                 0.81%, 0.72%           0.69%, 0.85%           within 3%
full-load power, whole macro, TT          75.17 mW               72.90 mW               .
clock's mean insertion delay, SS          264.4 ps               278.9 ps               .
mutants, all / control                    25 of 30 / 17 of 20    25 of 30 / 17 of 20    as stated
coverage, lines / branches                98.9% / 99.0%          98.9% / 99.0%          .
========================================  =====================  =====================  ======================

Every target of the release is met but the mutant item, which stays as it
was stated. The full-load figures in that table are the breakdown's group
sums, and the ratios the power check's own totals, as in release 1.1; the
ratios that ``compare.py`` prints divide the group sums and so differ from
them in the last digit.

``make test`` ran in CI on a clean clone of 18fc474 with an empty HOME and
passed all 19 stages.
