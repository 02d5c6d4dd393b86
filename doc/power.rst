Biwa-NCM power
==============

Biwa-NCM saves power by clocking only the logic that a pass needs. Each
group's band gate stops its whole band when no pass of the group is in
flight, a segment gate stops the eight lanes of a segment beyond the last
lane that the pass uses, a lane gate stops each lane's accumulators outside
its window, and the derotator and energy store have gates of their own.
Synthesis infers gates for the remaining enabled registers. This report gives
the standard-cell power of the three workloads of the specification on the
final netlist of the release layout, with the SRAMs apart.

All figures come from run r23 (commit ba0a15c), whose final DEF is
byte-for-byte that of the release layout (run r20): the final DEF and
netlist of that layout, the sign-off run's extracted parasitics at TT, and the
activity of the testbench's runs simulated on the netlist without delays
(``make power-ratios``, ``scripts/power/run_power.py`` and
``scripts/power/breakdown.py``). The SS figures use the SS libraries with
the same parasitics, since the sign-off extraction gives the same wire
capacitance at every corner. The limits are judged at TT.

Workloads
---------

==============  ================  ============================================================
Workload        Window (ns)       Bench run and what is active
==============  ================  ============================================================
full load       26,016 to 42,038  ``workload``: reacquisition with every lane of every group busy
idle            15,868 to 20,573  ``idle``: clocks running, no pass in flight
partial load    24,961 to 41,335  ``partial``: 32 seeded beams tracked with 16-by-2 windows,
                                  lanes 0 to 15 of groups 0 and 1
==============  ================  ============================================================

Every pin of the netlist was annotated from the simulation in each window
(100.0%). The windows lie earlier than in run r20, because the bench's
bring-up is shorter ("Biwa-NCM verification", its run table), and they hold the
same passes. No figure of a workload moved by more than 0.002 mW.

Ratios against the limits
-------------------------

=========================  ======  ======  ===============================  ======
Ratio                      TT      SS      Limit (specification, Targets)   At TT
=========================  ======  ======  ===============================  ======
idle / full load           8.8%    15.0%   at most 15%                      met
partial load / full load   37.1%   41.5%   at most 40%                      met
=========================  ======  ======  ===============================  ======

At TT partial load meets its limit by 2.9 points and idle by 6.2 points. At
SS leakage is about eight times larger and takes the same share of every
workload, so both ratios rise there: partial load lies above 40% and idle
at 15.0%.

Standard-cell power by kind
---------------------------

In mW. Clock tree is the timer's clock group (tree buffers, clock gates and
clock pins), registers its sequential group, combinational the rest.

=============  ==========  =========  =============  =======  ======
TT             clock tree  registers  combinational  leakage  total
=============  ==========  =========  =============  =======  ======
full load      9.333       14.316     14.002         0.213    37.863
idle           2.814       0.217      0.000          0.312    3.342
partial load   4.899       4.418      4.478          0.286    14.081
=============  ==========  =========  =============  =======  ======

=============  ==========  =========  =============  =======  ======
SS             clock tree  registers  combinational  leakage  total
=============  ==========  =========  =============  =======  ======
full load      7.411       11.703     11.864         1.711    32.688
idle           2.278       0.179      0.000          2.443    4.900
partial load   3.923       3.612      3.820          2.238    13.594
=============  ==========  =========  =============  =======  ======

Standard-cell power by unit
---------------------------

In mW, total of the four kinds. Cells that synthesis left unnamed count for
the unit that they drive, and the clock tree's buffers are a unit of their
own.

======================  =========  ======  ============  =========  ======  ============
Unit                    full, TT   idle    partial       full, SS   idle    partial
======================  =========  ======  ============  =========  ======  ============
clock tree              6.928      2.457   3.784         5.481      1.975   3.017
capture and snapshot    0.306      0.038   0.299         0.296      0.079   0.290
scheduler               0.189      0.120   0.191         0.236      0.182   0.237
replica                 0.117      0.032   0.117         0.123      0.053   0.123
derotators              6.201      0.023   3.285         5.229      0.175   2.864
lanes                   22.033     0.192   5.354         19.023     1.402   5.592
group heads             0.954      0.143   0.443         0.855      0.203   0.447
energy                  0.934      0.146   0.401         1.134      0.515   0.705
tracking                0.089      0.085   0.098         0.146      0.153   0.154
ring and configuration  0.100      0.100   0.100         0.154      0.155   0.154
reset synchronizers     0.006      0.006   0.006         0.005      0.005   0.005
other                   0.007      0.000   0.005         0.007      0.002   0.005
======================  =========  ======  ============  =========  ======  ============

In partial load the lanes draw 24% of their full-load power and the
derotators 53%, since two of the four groups run and the segment gates stop
lanes 16 to 39 of those two. The clock tree keeps 55% of its full-load power,
most of it in the trunk and the branches to the gates, which run in every
workload.

SRAMs
-----

The seven SRAMs draw 20.9 mW in each workload at TT, from the typical-only
Liberty views, and are left out of every figure above. Their figure is an
estimate: the views have no SS or FF data and their power tables are those
of the kit's memory models. The static IR-drop analysis uses the
specification's 3.0 mW for each 256x256 macro and 1.5 mW for each smaller
one instead, so its results are estimates too.

Clock gating
------------

18,848 flops, by the nearest clock gate above them:

=====================================  ======  ======
Nearest gate (and the ones above it)   Flops   Share
=====================================  ======  ======
lane gate (segment gate, band gate)    5,760   30.6%
energy store gate                      5,440   28.9%
inferred gate                          4,887   25.9%
inferred gate (derotator gate)         1,312   7.0%
segment gate (band gate)               960     5.1%
band gate                              168     0.9%
inferred gate (band gate)              120     0.6%
derotator gate                         16      0.1%
none                                   185     1.0%
=====================================  ======  ======

99.0% of the flops sit behind a clock gate, against the specification's
90%. In the idle window all 440 band and lane gates pass under 1% of the
clock's edges, and in the partial-load window the 268 band and lane gates
that the workload leaves idle do too.

What the figures leave out
--------------------------

* Glitches, because the simulation has no delays.
* Transitions to and from unknown values: some nets are unknown for part of
  each window (2,304 in full load, 1,920 in idle, 2,304 in partial load),
  mostly SRAM read data from words that the testbench never wrote.
* The scan outputs, which the testbench sees held at 0 as in the RTL, while
  the netlist's chain outputs stay connected and are counted.
