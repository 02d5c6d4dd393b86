r30: the record run of release 1.3 on commit 74835c6, and the survivor that it found
====================================================================================

Commit 74835c6 was meant as release 1.3. In a clean clone beside the lock,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.2's database,
ran the ECO on it and ran the whole sign-off run and the project's own
checks on the ECO's layout, at six threads for the layout stages and eight
jobs for sign-off. Release 1.2's final DEF came out byte-identical to run
r28's (sha256 ``305b2329...``), and the ECO gave the same plan, cells and
slack as the last run of r29. The run ended::

    OPEN  mutants      1 of 2 items passed, 3870 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN biwa_ncm (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/eco/flow/check-figures.log)
    PASS  scan_shift (own check, build/eco/flow/scan-shift.log)
    PASS  xcheck (own check, build/eco/flow/xcheck.log)
    PASS  power_ratios (own check, build/eco/flow/power-ratios.log)
    PASS  eco_frozen_except (own check, build/eco/flow/eco-frozen-except.log)

Every check that passed in release 1.2 passed, ``frozen`` (7 of 7) and the
ECO's goals (7 of 7) as well. The release run that followed was stopped in
its sign-off phase once the survivor below was read, since its verdict
would have been the same.

What the run decided
--------------------

The mutant check draws from the patched RTL, and its draw differs from
release 1.2's. It caught 24 of 30 against a bar of 26, and 18 of 20 in
control logic. No mutant fell in the changed lines. One survivor was new::

    survivor 20 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of
    g_group[1].u_group.segment_drain (Yosys's $memwr_v2, pin ADDR, bit 2 of 3)

The check's mutated netlist shows the bit in the address of the reset write
of segment 2's drain counter in group 1, so with the mutant on the core
reset leaves that counter as it was. If the reset comes while a pass holds
the counter at its reload value, the next pass that reaches lane 16 of
group 1 never loads it, and segment 2 stays stopped for that pass. That can
be seen at the report port, so it is a bench gap and not an invisible
survivor: the run after ``core_reset``'s mid-run reset used only 16 lanes
and two frequencies. Commit 1f37f0f makes that run use all 40 lanes and
four frequencies; rebuilt against the check's mutated netlist, the run then
fails with mutant 20 on and passes with none (doc/verification.rst, The
draw of release 1.3). Release 1.3 is therefore commit 1f37f0f (run r31),
whose layout is this run's, since the bench is no input of the layout.

The frozen check
----------------

==================  =======  =====  =========================================
Figure              r30      Bound  Note
==================  =======  =====  =========================================
``cells_added``     422      448    336 cells of the plan, 86 repair buffers
``cells_removed``   187      205    the swept gates, each named under except
``cells_resized``   0        0
``cells_moved``     0        0
``nets_rerouted``   889      1,121
==================  =======  =====  =========================================

The check allowed 187 placement changes and 33 clock-tree changes, the
entries of its ``except`` list, and ``make eco-frozen-except`` found the list
equal to the ECO's reports (187 swept, 33 flops). Ports, pins, pin order
and outline have no exception.

Worst paths through the new logic
---------------------------------

From sign-off's timing of the ``func`` mode, for paths that start or end at
the 33 new flops or at the changed registers ``timing_new`` and
``frequency_new``:

=========  =====  ==========  ================================================================
Corner     Check  Slack (ps)  Path
=========  =====  ==========  ================================================================
SS         setup  +47.8       ``u_tracking.acquire`` to ``u_tracking.frequency_new[23]``
SS         hold   +47.7       ``u_tracking.frequency_new[22]`` to the scan input of
                              ``u_tracking.slot_result[0][42]``
FF         setup  +460.8      ``u_tracking.acquire`` to ``u_tracking.frequency_new[23]``
FF         hold   +18.3       ``u_tracking.frequency_new[22]`` to the scan input of
                              ``u_tracking.slot_result[0][42]``
FF         hold   +20.3       ``u_config.staged_coefficients[229]`` to the scan input of
                              ``u_config.staged_detect[14]``
=========  =====  ==========  ================================================================

The block's worst paths are old ones: setup +31.6 ps at SS on a lane
accumulator of group 3, hold +14.8 ps at FF on a lane marker of group 3
(release 1.2: +31.6 and +13.8 ps).

.. image:: pictures/r29_eco_region.png
   :width: 240

The changed region, x 217.7 to 258.9 um and y 46.3 to 173.5 um, with the
336 cells of the plan highlighted. The ECO of this run wrote a picture
byte-identical to r29's, so the record shows r29's.

Figures
-------

From the sign-off run (``report.json``) and the own checks:

=======================================  ===========================  ==================
Figure                                   r30                          r28 (release 1.2)
=======================================  ===========================  ==================
setup slack, SS (``func``, ``shift``)    +31.6 ps, +628.8 ps          +31.6, +628.8 ps
hold slack, FF, SS                       +14.8 ps, +38.1 ps           +13.8, +38.1 ps
standard cells, utilization              88,071, 58.57%               87,836, 58.52%
cell area                                14,987.2 um2                 14,959.2 um2
wire length                              584,063 um                   580,682 um
flops behind clock gates                 99.04% of 18,881             99.03% of 18,848
SLVT share                               5.33%                        5.33%
scan chains                              2,684 to 2,703, and 49       2,684 to 2,685, 49
full-load power, TT and SS               35.68, 28.98 mW              35.68, 28.97 mW
idle / full, partial / full, TT          6.1%, 34.2%                  6.1%, 34.2%
idle / full, partial / full, SS          9.2%, 36.5%                  9.2%, 36.5%
static IR drop, worst rail               0.85%                        0.85%
bench, twelve runs                       33.1 s                       32.9 s
coverage, lines and branches             98.9%, 99.0%                 98.9%, 99.0%
=======================================  ===========================  ==================

Power is from ``make power-ratios`` (doc/power.rst); the ratios agree to
the tenth of a percent with release 1.2's, and full load rose by 0.02% at
TT and 0.03% at SS.

What failed or went unchecked
-----------------------------

* The mutant check failed its bar (open in signoff/pending): 24 of 30.
* The release run and ``make views views-check`` were not run on this
  commit; both ran on 1f37f0f (run r31).
* The DRC deck ran on 112 of the die's 560 windows, as in every run, and
  judges only the rules that stock blocks keep; the kit has no LVS deck.
