r19: segment clock gates and the derotator gate, partial-load and idle power
============================================================================

The power report of r15 gave partial load at 39.5% of full load at TT,
0.5 point inside the specification's 40%, and idle at 10.5%. It named two
causes. The replica and marker chain registers of masked lanes shifted on
the band clock in every cycle, and the clock tree in partial load was 59%
of its full-load figure. The breakdown by unit and by gate
(``scripts/power/breakdown.py``, new with this run) showed the same from
below: in partial load the lanes of groups 0 and 1 drew 5.7 mW, most of it
in lanes 16 to 39, which no 16-by-2 window uses.

Three RTL changes followed, each with the power report as its reason
(specification, Clock gating):

* one segment clock gate per eight lanes below each band gate, with the
  lane gates below it; a segment runs while a pass in flight uses a lane at
  or beyond it, and for 8(s + 1) + 1 cycles after each marker that entered
  lane 0 while it ran, so it never stops with a marker, lane enable or done
  inside (commit 6b9c3f0);
* the segment counters on the band clock, loading only when their value
  changes, so they draw nothing in idle groups (cdd90d3, 5889a12);
* a derotator clock gate, so an idle derotator stops with its inferred
  gates (bf19536), after the idle clock tree showed 0.50 mW feeding the
  derotators' gates.

The segment-load check (``make loads``) gained an assertion that a segment
whose clock passes no edge holds no marker, lane enable or done. Its second
self-test, a copy whose segments stop without waiting for markers in
flight, leaves a narrow pass's first marker frozen in segment 2 and fails
in ``workload`` and ``alternate``.

Layouts were built with ``make final NUM_CORES=4`` and measured with
``make power`` on the flow's own extraction, the same for before and
after. Every window had all pins annotated from the simulation.

===========================================  ================  ================  ================
Layout                                       full load TT/SS   idle TT/SS        partial TT/SS
===========================================  ================  ================  ================
r15                                          37.57 / 32.13 mW  10.5% / 15.8%     39.6% / 43.2%
segment gates (cdd90d3)                      38.14 / 32.51 mW  9.8% / 15.3%      36.7% / 40.7%
segment and derotator gates (5889a12)        39.90 / 34.17 mW  8.7% / 14.4%      35.9% / 40.0%
===========================================  ================  ================  ================

By kind of cell at TT, r15 and the last layout, in mW:

=============  =================  ===============  ===============  ==============  ===============
Workload       clock tree         registers        combinational    leakage         total
=============  =================  ===============  ===============  ==============  ===============
full load      9.36 -> 11.49      14.40 -> 14.31   13.69 -> 13.89   0.19 -> 0.21    37.63 -> 39.90
idle           3.47 -> 2.97       0.24 -> 0.22     0 -> 0           0.25 -> 0.30    3.95 -> 3.48
partial load   5.45 -> 5.40       4.88 -> 4.37     4.33 -> 4.30     0.23 -> 0.27    14.89 -> 14.33
=============  =================  ===============  ===============  ==============  ===============

By unit at TT (full load / idle / partial load, mW):

===========  ======================  ======================
Unit         r15                     last layout
===========  ======================  ======================
clock tree   7.29 / 3.03 / 4.40      8.86 / 2.61 / 4.30
lanes        21.87 / 0.13 / 5.73     22.24 / 0.18 / 5.24
derotators   6.07 / 0.13 / 3.17      6.18 / 0.02 / 3.17
group heads  0.60 / 0.14 / 0.35      0.87 / 0.14 / 0.42
energy       0.95 / 0.15 / 0.40      0.95 / 0.15 / 0.40
===========  ======================  ======================

In partial load the lanes fell by 0.58 mW and the clock tree feeding lane
registers from 1.17 to 0.85 mW; in idle the derotators' share went to
nearly zero. Flops behind clock gates rose from 98.94% to 99.03% of 18,845.

The ratios improved more than the saving, because the last layout's clock
tree came out 1.5 mW heavier in full load (2,113 tree buffers against
1,489 on r15). A test layout of the same RTL without the derotator gate had
2,067, so the gate is not the cause, and the cause of the tree's growth was
not found. Against the earlier layout's full load, partial load is about
37.5%. The ratios of the release layout, from sign-off's extraction, are in
its own record. SLVT rose from 7.9% to 11.1% of cells, which raises leakage
at SS.

A commit on the same work removed the term ``live_3`` from the band
enable after the mutant check drew ``live_3`` stuck at 1 there and could
not catch it (25 of 30). Since the design is never changed to remove a
mutant, that commit was not taken; the survivor stands in the verification
record.
