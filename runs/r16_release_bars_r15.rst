r16: the release bars on the r15 layout, with the outline in the lock
=====================================================================

The locked limits gained a goal on the die area (at most 53,455 um2, the
272.70 x 196.02 um die fixed at freeze). Before any change to the design we
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` from a clean
checkout of commit 668bd8d in the project's folder, so that the lock was
compared, with an empty HOME. The RTL and flow are those of r15, and the
layout came out equal to r15's (86,023 cells, flow setup +35.7 ps at SS).
The machine carried other jobs at the same time, so the run took just under
two hours instead of r15's 48 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS biwa_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

With ``--release`` nothing may be open, and the run also compares its main
figures with ``runs/signoff.csv`` (the ``record`` check, within 2%). Both
held, because the layout was that of the recorded run. The die area read
53,454.7 um2 against the goal's 53,455. The figures equal r15's: setup
+39.3 ps at SS, hold +9.8 ps at FF, IR drop 0.77%, 74.6 mW on the workload
run with the SRAMs, 57,276 markers of the rules that stock blocks also
break, none judged.

This run decided the order of the work that followed: the release bars add
no check that r15 missed, so each later layout must renew
``runs/signoff.csv`` with ``--record`` before a release run, since its
figures move by more than 2%.
