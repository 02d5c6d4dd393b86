r23: release 1.1, the record run and the release run from a clean checkout
==========================================================================

Release 1.1 is commit ba0a15c. Against release 1.0 (commit 763c478, run r20)
it changes no RTL, constraint or flow input. It brings the shorter bench
(doc/verification.rst, the run table), the views check at TT as well
(doc/verification.rst, Hand-off views) and the mutant item stated at its
cause (run r22).

In a clean checkout of ba0a15c in the project's folder, with an empty HOME,
three commands ran one after the other::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make views views-check views-check-selftest

The first built the level from the RTL to GDS at six threads in about five
minutes, ran the whole sign-off run (42 minutes) and the own checks, and
wrote ``runs/signoff.csv``, which had to be renewed because the bench's
power windows moved by more than 2%. The final DEF is byte-for-byte release
1.0's (sha256 ``abd52de8...``), and the layout's own reports repeat r20's::

    before the ECO at slow: setup WNS 76.6 ps, hold WNS 20.8 ps
    before the ECO at fast: setup WNS 272.2 ps, hold WNS 7.9 ps
    Cells added 1528, removed 0, resized 39, moved 0; nets rerouted 3091
    Router markers after the ECO: 0
    final at slow: setup WNS 76.6 ps TNS 0.0 ps, hold WNS 35.1 ps TNS 0.0 ps
    final at fast: setup WNS 273.2 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps

The record run ended::

    OPEN  mutants      1 of 2 items passed, 2513 s
    SIGNOFF OPEN biwa_ncm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

The release run on the same build compared its figures with that record and
ended::

    FAIL  mutants      1 of 2 items passed, 2405 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside); ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

So release 1.1 is not signed off. The one failing line is the mutant check,
at 25 of 30 against its bar of 26, whose five survivors are those of r20 and
r22. Under ``--release`` an open item fails, and this one stays open with a
reason that starts with ``tool:`` (signoff/pending, run r22). Every other
check passed, and so did the record check, 22 of 22 figures within their
tolerance.

``make views views-check`` then wrote the views from the release run and
held them to its layout, now with the TT model compared as well::

    PASS timing_SS: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: hold fall ring_in[0] from ring_clk, ... -0.120 ps against 0.479 ps
    PASS timing_TT: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: setup fall ring_in[3] from ring_clk, ... +0.356 ps against 0.577 ps
    INFO timing_TT_siblings: with the other inputs at their ramps instead of their slew limits, setup falls by up to 0.531 ps (fall cmd_data[30] from clk; ...)
    PASS timing_FF: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: hold fall ring_in[0] from ring_clk, ... -0.130 ps against 0.216 ps
    views: 23 passed, 0 failed
    views-selftest: 5 passed, 0 failed

=================================  =====================  ========================
Figure                             r20 (1.0)              r23 (1.1)
=================================  =====================  ========================
sign-off setup slack, SS           +80.9 ps               +80.9 ps
sign-off hold slack, FF / SS       +11.0 / +35.9 ps       +11.0 / +35.9 ps
synthesized / routed cells         78,669 / 87,340        78,669 / 87,340
die area                           53,454.7 um2           53,454.7 um2
static IR drop, VDD                0.81%                  0.81%
full-load power, whole macro, TT   75.17 mW               75.17 mW
idle / full load, TT (SS)          8.8% (15.0%)           8.8% (15.0%)
partial / full load, TT (SS)       37.1% (41.5%)          37.1% (41.5%)
bench in the whole run (s)         38.4                   31.8 record, 32.9 release
mutants, all / control             25 of 30 / 17 of 20    25 of 30 / 17 of 20
coverage, lines / branches         98.9 / 99.0%           98.9 / 99.0%
views check                        19 of 19 (SS, FF)      23 of 23 (SS, TT, FF)
=================================  =====================  ========================

The layout picture of r20 (``runs/pictures/r20_routed_release.png``) shows
this layout too.

Not run here: the release bars on any layout with the mutant item closed.
