r34: release 1.4 on commit 3f2887a, the record run, the release run and the views
==================================================================================

Release 1.4 is commit 3f2887a: release 1.3's ``DETECT`` change and the
mend of the core reset as one ECO on release 1.2's routed database, with
the ECO as run r33 left it and the release 1.4 bench. In a clean clone of
3f2887a in the project's folder, beside the lock, with an empty HOME and an
empty build folder, these commands ran one after the other::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make views views-check
    make views-check-selftest
    make pin-table-check FLOW_BUILD=build/eco/flow PIN_TABLE_LABEL="layout of run r34"

``make eco-mutants`` ran beside the record run in the session's own build
of the same commit. The record run took 42 minutes (01:25 to 02:07 UTC),
with release 1.2's stages at synthesis 10 s, floorplan 7 s, placement 20 s,
clock tree 42 s, global route 12 s, route 12 s, route ECO 14 s, leakage
305 s and final 23 s, and the ECO's at synthesis 10 s and ECO 48 s.

Rebuilds
--------

* Release 1.2's final DEF is byte-identical to runs r28 to r32 (sha256
  ``305b2329097ac5a8...``).
* The ECO's final DEF is byte-identical to the last ECO of run r33 (sha256
  ``81707825794dc68d...``), and so is the ECO's region picture.

The record run
--------------

::

    PASS  frozen       7 of 7 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  bench        16 of 16 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 1590 s
    OPEN  mutants      1 of 2 items passed, 1702 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN biwa_ncm (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

The record of figures (``runs/signoff.csv``) changed from r32's where the
layout and the bench did: the bench windows of full and partial load moved
by about 70 ns (the bench clears ``overrun`` after power-up), cell area rose
from 14,987.2 to 14,999.4 um2, wire from 584,063 to 585,348 um, power from
72.909 to 72.919 mW, timed endpoints from 81,552 to 81,582 and excepted
endpoints from 100 to 108 (the lost flag's two crossings), and the
synthesized cells of the patched RTL fell from 79,178 to 78,906. Setup and
hold slack are r32's, +31.6 ps at SS and +14.8 ps at FF, both on old lane
paths. The bench's simulation took 25.3 s (``rtl_simulation_s``) for the
twelve runs, against its budget of 40 s.

The release run
---------------

On the same build, the release run compared its figures with that record::

    PASS  bench        16 of 16 items passed, 372 s
    PASS  gatesim      24 of 24 items passed, 1611 s
    FAIL  mutants      1 of 2 items passed, 1764 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

So release 1.4 is not signed off, on the mutant item alone, as releases 1.1
to 1.3 were. The bench's simulation took 21.9 s. The release run took 34
minutes (02:07 to 02:41).

The views
---------

``make views views-check`` passed 23 of 23 items (02:41 to 02:46), with
the worst arcs against their tolerance at ``scan_out[4]`` (-0.337 ps
against 0.415 ps at SS, -0.233 ps against 0.279 ps at FF) and at
``ring_rst_n``'s setup at TT (+0.274 ps against 0.613 ps); the handed-off
SDC of both modes gives sign-off's slacks at every corner. The self-test
passed 5 of 5. ``make pin-table-check`` failed on the table's header line
alone, which named run r31's layout; the table written again from this
layout differs from the committed one in that line only, and the check then
passes (the pins are release 1.2's).

The frozen check and the layout
-------------------------------

The frozen check passed 7 of 7: 562 cells added (at most 600), 210 removed
(at most 233), none resized or moved, 1,181 nets rerouted (at most 1,493),
and ``make eco-frozen-except`` found the except list equal to the ECO's
reports (210 swept, 41 flops). The 41 new flops went into chain 3 (24),
chain 4 (15) and chain 7 (2), and all eight chains shift. 98.99% of the
18,889 flops are behind a clock gate and 5.32% of the 88,188 cells are
SLVT. Power at full load is 35.692 mW at TT and 28.989 mW at SS in the
breakdown, +0.05% over release 1.2, and the ratios are 6.1% and 9.2% in
idle and 34.2% and 36.5% in partial load (doc/power.rst, Release 1.4).

.. image:: pictures/r34_routed_release.png
   :width: 420

The routed layout of release 1.4.

``make eco-mutants`` caught all eighteen mutants of the two changes on the
same commit (one at a time, 58 minutes).

What failed or went unchecked
-----------------------------

* The mutant check failed its bar in the release run (25 of 30 against 26);
  it is open in signoff/pending. No ``--release`` run can pass while it is.
* The pin-table check failed on its header line, as in r31, and passes on
  the table written again.
* The ``ring_reset`` test and the ``+ring_junk`` start, which are not among
  the sign-off command's twelve runs, were not run on the release 1.4 bench.
* The DRC deck judges only the rules that stock blocks keep, and the kit has
  no LVS deck.
