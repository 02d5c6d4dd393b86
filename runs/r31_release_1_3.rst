r31: release 1.3 on commit 1f37f0f, the record run, the release run and the views
===================================================================================

Commit 1f37f0f was release 1.3's release commit until 19ed58f added four
bench cases that the documents listed as not covered by a run (run r32). It holds release
1.2's frozen RTL, models and bench,
the ``DETECT`` change as patches in ``eco/``, the ECO script
``flow/eco_detect.tcl`` on release 1.2's routed database and the ECO's
sign-off configuration ``signoff/biwa_ncm_eco.toml``. Against commit
74835c6 (run r30) it widens one bench run, the one right after
``core_reset``'s mid-run reset, to every lane and frequency, so that the
bench catches the draw's survivor 20 (r30 record). The layout has no input
in that change.

In a clean clone of 1f37f0f in the project's folder, beside the lock, with
an empty HOME and an empty build folder, these commands ran one after the
other::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make views views-check
    make views-check-selftest
    make pin-table-check FLOW_BUILD=build/eco/flow

The whole sequence took 62 minutes (13:41 to 14:43 UTC): the record run 34
minutes, of which about 8 for release 1.2's layout and the ECO, the release
run 25 minutes, the views and their checks 3 minutes. The steps' own logs
give release 1.2's stages as synthesis 9 s, floorplan 6 s, placement 18 s,
clock tree 37 s, global route 12 s, route 10 s, route ECO 14 s, leakage
254 s and final 20 s, and the ECO's as synthesis 9 s and ECO 41 s. The steps timed in both
runs took about a third of their time in r30 on the same commands (the
sign-off mutant check 1,335 s against 3,870 s, the bench's simulation
11.4 s against 33.1 s). The project's inputs to these steps did not change
except the one bench run; the cause of the speed-up was not looked into.

Rebuilds
--------

* Release 1.2's final DEF is byte-identical to run r28's (sha256
  ``305b2329097ac5a8...``).
* The ECO's final DEF is byte-identical to run r30's (sha256
  ``06d06250cb1e37c4...``), so every layout figure below is r30's as well.
* The ECO's plan had 336 cells, 33 of them new flops, and it swept 187 dead
  gates, as in r29 and r30. At its start the database read setup WNS
  30.0 ps and hold WNS 38.6 ps at slow, hold WNS 14.0 ps at fast (the
  layout's own timer).

The record run
--------------

::

    PASS  frozen       7 of 7 items passed, 240 s
    PASS  bench        16 of 16 items passed, 308 s
    OPEN  mutants      1 of 2 items passed, 1335 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN biwa_ncm (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

It wrote ``runs/signoff.csv``, committed after 1f37f0f. Against
release 1.2's record (r28) its figures differ in cell area (14,987.2 against
14,959.2 um2), hold slack (+14.8 against +13.8 ps), power (72.909 against
72.903 mW), synthesized cells (79,178 against 78,992), timed endpoints
(81,552 against 81,420) and wire length (584,063 against 580,682 um).

The mutant check drew from the patched RTL and caught 25 of 30 against its
bar of 26, and 18 of 20 in control logic. Survivor 20 of r30 is caught now.
The survivors are release 1.2's five (``used_2``, ``live_3`` in the band
enable, ``replica_q_4``, ``segment_busy`` and the RSRP clamp) and, in
control, a lane's ``last`` reset in group 1 and ``best_energy_5``, all
answered in doc/verification.rst (Mutants) and listed in signoff/pending.
No mutant of the draw fell in the changed lines; ``make eco-mutants``
catches all eight mutants written against the change on the same commit
(doc/verification.rst, Mutants of the change).

The release run
---------------

On the same build, the release run compared its figures with that record::

    PASS  bench        16 of 16 items passed, 185 s
    FAIL  mutants      1 of 2 items passed, 1242 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

So 1f37f0f is not signed off. The one failing line is the mutant check,
with the same draw and survivors as the record run; under ``--release`` an
open item fails. Every other check passed, ``frozen`` and the ECO's goals
among them, and so did the record check, 22 of 22 figures within their
tolerance. The bench's simulation took 11.4 s in the record run and 11.3 s
in the release run (``rtl_simulation_s``; r30: 33.1 s).

The views
---------

``make views views-check`` wrote the views from the ECO's layout and the
release run, and held them to that layout::

    PASS timing_FF: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: late fall scan_out[4] from clk, model 302.505 ps, flat 302.735 ps, -0.229 ps against 0.279 ps
    PASS timing_SS: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: early fall scan_out[4] from clk, model 466.227 ps, flat 466.568 ps, -0.341 ps against 0.413 ps
    PASS timing_TT: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance: setup rise ring_rst_n from ring_clk, model 13.117 ps, flat 12.842 ps, +0.275 ps against 0.606 ps
    PASS netlist_equivalence: the equivalence run on d08c28544e53 ended with exit 0, the handed-off netlist is d08c28544e53
    views: 23 passed, 0 failed

Release 1.2's two misses on ``scan_out[2]`` are gone, since the models'
clock-to-output tables are timed flat at their own points
(doc/verification.rst, Hand-off views). The check's self-test passed 5 of
5.

``make pin-table-check`` failed::

    FAIL pin_table: the pin table in doc/integration.rst is not the one this input gives

The table's rows were equal; its generated header line still named release
1.2's layout (``build/flow/...``, run r28). The table was written again from
this run's DEF and LEF with the label ``layout of run r31``, which changed
that line alone, and the check then passed on the same inputs.

The frozen check
----------------

==================  =======  =====  =========================================
Figure              r31      Bound  Note
==================  =======  =====  =========================================
``cells_added``     422      448    336 cells of the plan, 86 repair buffers
``cells_removed``   187      205    the swept gates, each named under except
``cells_resized``   0        0
``cells_moved``     0        0
``nets_rerouted``   889      1,121
==================  =======  =====  =========================================

The check passed 7 of 7 items in both runs, and ``make eco-frozen-except``
found the except list equal to the ECO's reports (187 swept, 33 flops).

Worst paths through the new logic
---------------------------------

From the release run's timing of the ``func`` mode (``sta.tsv`` of SS and
FF), for paths that start or end at the 33 new flops or at the changed
registers ``timing_new`` and ``frequency_new``:

=========  =====  ==========  ================================================================
Corner     Check  Slack (ps)  Path
=========  =====  ==========  ================================================================
SS         setup  +47.8       ``u_tracking.acquire`` to ``u_tracking.frequency_new[23]``
SS         hold   +47.7       ``u_tracking.frequency_new[22]`` to the scan input of
                              ``u_tracking.slot_result[0][42]``
FF         hold   +18.3       ``u_tracking.frequency_new[22]`` to the scan input of
                              ``u_tracking.slot_result[0][42]``
FF         hold   +20.3       ``u_config.staged_coefficients[229]`` to the scan input of
                              ``u_config.staged_detect[14]``
=========  =====  ==========  ================================================================

The block's worst paths are old lane paths: setup +31.6 ps at SS, hold
+14.8 ps at FF.

.. image:: pictures/r29_eco_region.png
   :width: 240

The changed region, x 217.7 to 258.9 um and y 46.3 to 173.5 um, with the
336 cells of the plan highlighted. This run's ECO wrote a picture
byte-identical to r29's. The routed layout is r30's picture
(``pictures/r30_routed_release.png``), since the DEF is the same.

Figures
-------

From the record run's ``report.json`` and the own checks:

=======================================  ===========================  ==================
Figure                                   r31                          r28 (release 1.2)
=======================================  ===========================  ==================
setup slack, SS (``func``, ``shift``)    +31.6 ps, +628.8 ps          +31.6, +628.8 ps
setup slack, TT, FF (``func``)           +248.7 ps, +314.1 ps         .
hold slack, FF, TT, SS                   +14.8, +23.1, +38.1 ps       +13.8, ., +38.1 ps
clock arrival ``clk``, SS, TT, FF        279.1, 203.3, 160.7 ps       278.9 ps at SS
port skew ``clk``, SS                    22.8 ps (limit 47.1)         .
standard cells, utilization              88,071, 58.57%               87,836, 58.52%
cell area                                14,987.2 um2                 14,959.2 um2
wire length                              584,063 um                   580,682 um
flops behind clock gates                 99.04% of 18,881             99.03% of 18,848
SLVT share                               5.33% (4,690 cells)          5.33%
scan chains                              2,684 to 2,703, and 49       2,684 to 2,685, 49
full-load power, TT and SS               35.68, 28.98 mW              35.68, 28.97 mW
idle / full, partial / full, TT          6.1%, 34.2%                  6.1%, 34.2%
idle / full, partial / full, SS          9.2%, 36.5%                  9.2%, 36.5%
static IR drop, VDD, VSS                 0.69%, 0.85%                 .
bench, twelve runs                       11.4 s                       32.9 s
coverage, lines and branches             98.9%, 99.0%                 98.9%, 99.0%
=======================================  ===========================  ==================

A dot marks a figure that the r28 record does not give. The scan shift
passed through all eight chains (2,684, 2,685, 2,685, 2,703, 2,700, 2,685,
2,685 and 49 flops, 18,876 in all, with no mismatch), and the four-state
check passed its 15 runs. The power check read 35.730 and 28.960 mW at full
load, 2.183 and 2.654 mW idle and 12.230 and 10.560 mW in partial load at
TT and SS.

What failed or went unchecked
-----------------------------

* The mutant check failed its bar in the release run (25 of 30 against 26);
  it is open in signoff/pending. No ``--release`` run can pass while it is.
* The pin-table check failed on its header line, as above, until the table
  was written again after 1f37f0f.
* The DRC deck judges only the rules that stock blocks keep (57,135 markers
  in 16 rules are not judged), and the kit has no LVS deck.
* CI passed on 1f37f0f before these runs (21 of 21 stages in a clean clone
  with an empty HOME, 29 minutes). The commits after it change documents,
  run records and ``runs/signoff.csv`` only.
