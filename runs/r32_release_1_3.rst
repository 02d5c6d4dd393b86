r32: release 1.3 on commit 19ed58f, the record run, the release run and the views
===================================================================================

Run r31 signed off commit 1f37f0f as far as it could and listed four cases
of the change that no bench run covered: a ring reset alone between a
``DETECT`` write and a run, a value above 0x4000, an abort with ``DETECT``
set, and a ``DETECT`` write racing a RUN word. Commit 199f1ac adds them to
three existing runs (``power_up``, ``abort``, ``ring_config``) with three
mutants of the change that 1f37f0f's bench let through and the new bench
catches (doc/verification.rst, Release 1.3 bench and Mutants of the change),
and 19ed58f documents them. Release 1.3 is commit 19ed58f. The bench is no
input of the layout.

In a clean clone of 19ed58f in the project's folder, beside the lock, with
an empty HOME and an empty build folder, these commands ran one after the
other, as in r31::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make views views-check
    make views-check-selftest
    make pin-table-check FLOW_BUILD=build/eco/flow PIN_TABLE_LABEL="layout of run r31"

The record run took 21 minutes (15:40 to 16:01 UTC), with release 1.2's
stages at synthesis 6 s, floorplan 3 s, placement 12 s, clock tree 24 s,
global route 8 s, route 7 s, route ECO 8 s, leakage 149 s and final 13 s,
and the ECO's at synthesis 5 s and ECO 26 s.
The release run took 17 minutes (16:01 to 16:18) and the views with their
checks 2 minutes (to 16:20).

Rebuilds
--------

* Release 1.2's final DEF is byte-identical to runs r28, r30 and r31
  (sha256 ``305b2329097ac5a8...``).
* The ECO's final DEF is byte-identical to runs r30 and r31 (sha256
  ``06d06250cb1e37c4...``), and so are the ECO's region picture (as r29's)
  and the routed picture. Every layout figure of this run equals r31's, and
  the record run wrote the same ``runs/signoff.csv``.

The record run
--------------

::

    PASS  frozen       7 of 7 items passed, 113 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  gatesim      24 of 24 items passed, 722 s
    OPEN  mutants      1 of 2 items passed, 850 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN biwa_ncm (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

Against r31's record every figure of ``report.json`` is the same but the
bench's simulation time, 6.4 s against 11.4 s (r31's record run shared the
machine with ``make eco-mutants``). The gate-level check ran the new bench
cases on the synthesized and the final netlist from its random and all-ones
starts, and passed. The mutant check drew the same 30 mutants and 20 control
mutants as in r31 and caught the same 25 and 18: the draw comes from the
RTL, which did not change, and the survivors change no port in any run.

The release run
---------------

On the same build, the release run compared its figures with that record::

    PASS  bench        16 of 16 items passed, 148 s
    PASS  gatesim      24 of 24 items passed, 737 s
    FAIL  mutants      1 of 2 items passed, 847 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

So release 1.3 is not signed off, on the mutant item alone, as in r31. The
bench's simulation took 6.5 s (``rtl_simulation_s``).

The views
---------

``make views views-check`` passed 23 of 23 items, with the same worst arcs
as r31 (``scan_out[4]`` at SS and FF, -0.341 ps against 0.413 ps at SS),
and the self-test passed 5 of 5. ``make pin-table-check`` passed: the pin
table that r31's layout gave holds for this layout, which is the same.

The frozen check and the worst paths
------------------------------------

The frozen check passed 7 of 7 with r31's figures (422 cells added of at
most 448, 187 removed of at most 205, none resized or moved, 889 nets
rerouted of at most 1,121), and ``make eco-frozen-except`` found the
except list equal to the ECO's reports (187 swept, 33 flops). The layout and
the sign-off timing are r31's, so the worst paths through the new logic are
r31's: setup +47.8 ps at SS (``u_tracking.acquire`` to
``u_tracking.frequency_new[23]``), hold +18.3 ps at FF
(``u_tracking.frequency_new[22]`` to the scan input of
``u_tracking.slot_result[0][42]``), against the block's +31.6 ps setup at
SS and +14.8 ps hold at FF on old lane paths.

.. image:: pictures/r29_eco_region.png
   :width: 240

The changed region, x 217.7 to 258.9 um and y 46.3 to 173.5 um, with the
336 cells of the plan highlighted; this run's ECO wrote the same picture.

What failed or went unchecked
-----------------------------

* The mutant check failed its bar in the release run (25 of 30 against 26);
  it is open in signoff/pending. No ``--release`` run can pass while it is.
* The abort case aborts no beam that is under the hold at that moment, and a
  hold cannot be told from an update at the report port when the update
  moves t by less than four steps (design review, D3).
* The ``ring_reset`` test, which runs the same ring reset cases as
  ``power_up``, was not run on the new bench; it is not one of the sign-off
  command's twelve runs.
* The DRC deck judges only the rules that stock blocks keep, and the kit has
  no LVS deck.
