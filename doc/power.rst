Biwa-NCM power
==============

Biwa-NCM saves power by clocking only the logic that a pass needs, and by
building every cell that a path does not need in the low-leakage flavour.
Each group's band gate stops its whole band when no pass of the group is in
flight, a segment gate stops the eight lanes of a segment beyond the last
lane that the pass uses, a lane gate stops each lane's accumulators outside
its window, and the derotator has a gate of its own. Four units gate their
own registers above the gates that synthesis infers for them: the
configuration's write gate, the capture's sample gate, the energy unit's
pipeline gate with the PSS store gates below it, and the tracking engine's
gate. After routing, a leakage stage moves every cell with slack to spare
to RVT. This report gives the standard-cell power of the three workloads of
the specification on the final netlist of the release layout, with the
SRAMs apart.

The section Release 1.4 gives the figures of run r34 (commit 3f2887a), the
record run of release 1.4, on its ECO's layout, and the section Release 1.3
those of run r31 (commit 1f37f0f), which run r32 (commit 19ed58f) repeated
byte for byte. All other figures come from
run r28 (commit 18fc474), the record run of release 1.2: the final DEF and
netlist of its layout, the sign-off run's extracted parasitics at TT, and
the activity of the testbench's runs simulated on the netlist without
delays (``make power-ratios``, ``scripts/power/run_power.py`` and
``scripts/power/breakdown.py``). Release 1.3 runs the same steps on the
ECO's final DEF and netlist and its own sign-off run's parasitics. The SS figures use the SS libraries with
the same parasitics, since the sign-off extraction gives the same wire
capacitance at every corner. Every figure is an estimate of this kind, and
the limits are judged at TT and at SS.

Release 1.4
-----------

Release 1.4 adds the mend of the core reset to release 1.3's ``DETECT``
change, as one ECO (doc/eco.rst): 562 cells added and 210 removed of 88,188,
with no start cell resized or moved. Its 41 new flops hang on clock leaves of
their own units. The bench of release 1.4 clears ``overrun`` after power-up,
which moves the full and partial load windows by about 70 ns (to 26,085 to
42,108 ns and 24,986 to 41,361 ns), with the same activity in them; the idle
window is release 1.2's. Every pin was annotated in each window (100.0%).

========================  =================  =================  ==============================
Figure                    Release 1.4 (r34)  Release 1.2 (r28)  Limit or aim
========================  =================  =================  ==============================
full load, TT             35.692 mW          35.675 mW          within 1% of release 1.2
full load, SS             28.989 mW          28.974 mW          within 1% of release 1.2
idle / full load, TT, SS  6.1%, 9.2%         6.1%, 9.2%         at most 15% (specification)
partial / full, TT, SS    34.2%, 36.5%       34.2%, 36.5%       at most 40% (specification)
leakage at SS, full,      0.576, 0.990,      0.574, 0.988,      .
idle, partial             0.894 mW           0.892 mW
flops behind a gate       98.99% of 18,889   99.03% of 18,848   at least 90% (specification)
========================  =================  =================  ==============================

Full load rose by 0.05% at both corners against release 1.2, and by 0.03%
against release 1.3. By kind, at TT:

============  ==========  =========  =============  =======  ======
TT            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     8.527       13.976     13.121         0.067    35.692
idle          1.851       0.219      0.000          0.124    2.194
partial load  3.844       4.261      4.033          0.112    12.249
============  ==========  =========  =============  =======  ======

and at SS:

============  ==========  =========  =============  =======  ======
SS            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     6.761       11.087     10.564         0.576    28.989
idle          1.499       0.173      0.000          0.990    2.661
partial load  3.071       3.378      3.236          0.894    10.578
============  ==========  =========  =============  =======  ======

The ratios are the power check's (``make power-ratios``), from its own
totals: 35.740 and 28.960 mW at full load, 2.192 and 2.662 mW in idle and
12.240 and 10.580 mW in partial load, at TT and SS. The eight new flops of
release 1.4 (the lost flag, the word selection, the flag's two
synchronizers and the two copies of the reset) run on the free clock like
the crossing's other synchronizers, so 190 of the 18,889 flops are not
behind a gate (98.99%, against 99.04% in release 1.3).

Release 1.3
-----------

Release 1.3 adds the ``DETECT`` register and the hold rule by an ECO
(doc/eco.rst): 422 cells added and 187 removed of 88,071, with no start
cell resized or moved. Its 33 new flops hang on clock leaves of their own
units, and the ECO gave its new cells the leakage stage's threshold voltage
(of the 422 added cells it moved 290 to RVT and 3 to LVT, and kept 40,
doc/eco.rst). The bench windows of the three workloads are release
1.2's, and every pin was annotated in each (100.0%).

========================  =================  =================  ==============================
Figure                    Release 1.3 (r31)  Release 1.2 (r28)  Limit or aim
========================  =================  =================  ==============================
full load, TT             35.681 mW          35.675 mW          within 1% of release 1.2
full load, SS             28.979 mW          28.974 mW          within 1% of release 1.2
idle / full load, TT, SS  6.1%, 9.2%         6.1%, 9.2%         at most 15% (specification)
partial / full, TT, SS    34.2%, 36.5%       34.2%, 36.5%       at most 40% (specification)
leakage at SS, full,      0.575, 0.989,      0.574, 0.988,      .
idle, partial             0.893 mW           0.892 mW
flops behind a gate       99.04% of 18,881   99.03% of 18,848   at least 90% (specification)
========================  =================  =================  ==============================

Full load rose by 0.02% at both corners. By kind, at TT:

============  ==========  =========  =============  =======  ======
TT            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     8.524       13.969     13.121         0.067    35.681
idle          1.847       0.210      0.000          0.124    2.182
partial load  3.840       4.252      4.032          0.112    12.236
============  ==========  =========  =============  =======  ======

and at SS:

============  ==========  =========  =============  =======  ======
SS            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     6.758       11.081     10.565         0.575    28.979
idle          1.496       0.166      0.000          0.989    2.651
partial load  3.068       3.372      3.235          0.893    10.567
============  ==========  =========  =============  =======  ======

Every unit's power differs from release 1.2's by at most 0.003 mW in each
workload at both corners, so the sections below keep release 1.2's figures.
In the census of flops by their nearest gate, the 33 new flops add 16
directly under a unit gate, 16 under inferred gates on the trunk and one
under an inferred gate below a unit gate. The power check (``make power-ratios``)
judges the ratios from its own totals, 35.730 and 28.960 mW at full load,
which count a few cells differently from the breakdown; both give the same
ratios to the tenth of a percent.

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
(100.0%, 100.0%, 100.0%). The bench and its windows are those of release 1.1.

Ratios against the limits
-------------------------

========================  =====  =====  ==============================  ============================
Ratio                     TT     SS     Limit (specification, Targets)  Release 1.1 (r23), TT and SS
========================  =====  =====  ==============================  ============================
idle / full load          6.1%   9.2%   at most 15%                     8.8%, 15.0%
partial load / full load  34.2%  36.5%  at most 40%                     37.1%, 41.5%
========================  =====  =====  ==============================  ============================

Both ratios meet their limits at both corners. Release 1.1 met them at TT
only: at SS its leakage, about eight times that at TT, took idle to 15.0%
and partial load to 41.5%. Release 1.2 lowered idle and partial-load power
at both corners and did not raise full load, so the ratios fell because
idle and partial load fell.

Standard-cell power by kind
---------------------------

In mW. Clock tree is the timer's clock group (tree buffers, clock gates and
clock pins), registers its sequential group, combinational the rest.

============  ==========  =========  =============  =======  ======
TT            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     8.523       13.969     13.116         0.067    35.675
idle          1.846       0.210      0.000          0.124    2.181
partial load  3.839       4.252      4.031          0.111    12.234
============  ==========  =========  =============  =======  ======

============  ==========  =========  =============  =======  ======
SS            clock tree  registers  combinational  leakage  total
============  ==========  =========  =============  =======  ======
full load     6.757       11.081     10.561         0.574    28.974
idle          1.495       0.166      0.000          0.988    2.649
partial load  3.067       3.372      3.234          0.892    10.565
============  ==========  =========  =============  =======  ======

Standard-cell power by unit
---------------------------

In mW, total of the four kinds. Cells that synthesis left unnamed count for
the unit that they drive, and the clock tree's buffers are a unit of their
own.

======================  ========  =====  =======  ========  =====  =======
Unit                    full, TT  idle   partial  full, SS  idle   partial
======================  ========  =====  =======  ========  =====  =======
clock tree              6.259     1.652  2.949    4.977     1.364  2.381
capture and snapshot    0.263     0.012  0.269    0.218     0.020  0.223
scheduler               0.179     0.113  0.181    0.173     0.122  0.175
replica                 0.109     0.029  0.110    0.093     0.030  0.093
derotators              5.927     0.009  3.025    4.764     0.065  2.458
lanes                   21.137    0.093  4.892    17.180    0.677  4.446
group heads             0.898     0.133  0.408    0.731     0.125  0.346
energy                  0.803     0.049  0.295    0.723     0.134  0.323
tracking                0.052     0.047  0.062    0.063     0.063  0.071
ring and configuration  0.037     0.037  0.037    0.045     0.045  0.045
reset                   0.005     0.005  0.005    0.004     0.004  0.004
other                   0.004     0.000  0.000    0.003     0.000  0.000
======================  ========  =====  =======  ========  =====  =======

Where the clock tree's power goes
---------------------------------

The clock tree is most of idle power and a third of partial load. In release
1.1 the trunk, the ungated part of the tree from the clock port to the first
clock gates, drew 2.46 mW at TT in every workload (run r27, flow
extraction): 214 buffers driving 887 gates, about 160 flops and the seven
SRAMs' clock feeds across the whole die. It switches about 3.3 pF in every cycle,
and 2.2 pF of that were the clock pins of its gates, 2.27 fF each, 839 of
them gates that synthesis infers for enabled registers with four to seven
bits each. Below the gates the tree draws power only while the gates open,
which the band, segment and lane gates keep to the passes in flight.

Larger inferred gates were tried first (run r26): with up to 16 bits per
gate the trunk kept half its gates, but the tree builder sized the larger
gates up, whose clock pins are two to three times larger, and cut the lanes
below them into more clusters, so full load rose by 2.4 mW. What the trunk
needs is fewer sinks in each part of the die. The unit gates put one gate
above the inferred gates of four units that idle through most of every
workload, so those gates leave the trunk ("Biwa-NCM specification", Unit
gates). That took the trunk from 887 to 495 gates and from 214 to 166
buffers, and its power from 2.46 to 1.65 mW at TT, in every workload (run
r27). The remaining trunk sinks belong to the scheduler and the replica and
group heads, whose enabled registers load in the middle of passes, and to
registers that load on an input of the same cycle, such as the
configuration's active copies.

Threshold voltage
-----------------

The layout is built with LVT cells, and timing repair picks SLVT where a
path needs it. After the route ECO the leakage stage (``flow/leakage.tcl``)
moves every cell that its paths do not need to RVT. At SS an RVT cell leaks
about a seventh of its LVT twin and a fortieth of its SLVT twin (INVx2: 0.71,
4.83 and 30.7 nW), and its delay is about 1.31 times the LVT one (the median
over the slow tables, 1.40 at the 90th percentile). The three flavours share
outline and pins, so a swap moves no wire, and the routed database stays as
it is apart from the cells' implant layers in the GDS.

The stage keeps a swap when the cell still has 30 ps of setup slack at SS
on every path through it. The release aims at +19 ps at sign-off, 2% of the
period, and the other 11 ps cover the difference between the flow's
extraction and sign-off's (sign-off read 0.2 ps less than the flow on the
r25 layout and 4.3 ps more on r23) and the spread of a rebuild. Hold must
stay at the route ECO's margin of 13 ps, or at what the cell had if that was
less. Cells with at least 435 ps of setup slack go to RVT without a check of
their own. A path with slack s has at most 941 - s ps of cell delay, and if
every cell on it slows by 1.8 times (the 90th percentile of the SLVT-to-RVT
ratio), it keeps s - 0.8 (941 - s) ps, which is 30 ps or more from
s = 435 ps. The rest are tried one by one in order of falling slack, so the
cells with most slack take it first, and a last check returns swapped cells
on any path that ended under a margin through a change of load. Trying the
SLVT cells first, since one SLVT cell that reaches LVT saves as much as six
LVT cells that reach RVT, ended with more SLVT and more leakage, because an
SLVT cell in RVT loads its driver differently and six times more swaps came
back in the check (run r25). In that last check, an endpoint under either
margin after the swaps has the swapped cells on its worst path returned to
their first flavour, and the check repeats until no endpoint is under a
margin. A swap that breaks a slew, capacitance or fanout limit that held
before is returned too. Slack is read on the wires that the stage extracts
from the routed database, at both corners.

=====================  ======  ===============  ===============  ==============  ===========
Layout                 Cells   RVT              LVT              SLVT            Flops, RVT
=====================  ======  ===============  ===============  ==============  ===========
release 1.1 (r23)      87,340  0                76,494 (87.6%)   10,846 (12.4%)  0 of 18,848
release 1.2 (r28)      87,836  69,223 (78.8%)   13,931 (15.9%)   4,682 (5.3%)    17,406
=====================  ======  ===============  ===============  ==============  ===========

The 1,307 clock gates and the clock tree's buffers are among the LVT cells
of release 1.2, as are 1,442 flops on paths that need them.

What keeps its flavour:

* The clock tree's buffers and every clock gate, all LVT. Their delay sets
  the clock arrival of whole branches, and RVT slows by a different factor
  at SS than at FF, so a swap would move the skew that the tree and the hold
  repair were balanced for. Their leakage is small (0.10 mW of release 1.1's
  1.71 mW at SS in full load), and they switch in every cycle, so their
  dynamic power matters more.
* XOR2 and XNOR2 in sizes x1 and x2. The kit's fast-corner RVT view of these
  cells lacks an arc that the slow view has, so the timer would pass that
  arc by at FF, and hold through them would go unchecked.

Flops take the same test as any other cell, and most of them are RVT. Their
longer clock-to-output delay helps hold.

Leakage
-------

=================  =========  =====  ============
SS, mW             Full load  Idle   Partial load
=================  =========  =====  ============
release 1.1 (r23)  1.711      2.443  2.238
release 1.2        0.574      0.988  0.892
share of 1.1       34%        40%    40%
=================  =========  =====  ============

In release 1.1 the idle window leaked 43% more than full load at SS, and the
lanes' full adders 3.1 to 3.6 times more. That comes from how the estimate
weights leakage, not from a state that the design holds. Liberty gives each
cell's leakage for each state of its pins, under conditions such as
``A * !Y`` for an inverter or ``A * B * CI * !CON * !SN`` for a full adder.
The figures fit a weighting of each condition by the product of its pins'
probabilities, as if the output were independent of the inputs, and for a
cell whose pins toggle that product is too small: an inverter whose input is
high half the time gets 0.25 for each of its two states instead of 0.5, and
its leakage comes out at half of any state's (3.2 nW against 3.5 to 6.2 nW
for INVx1 in LVT at SS). In idle every pin is constant, so the estimate is
exact. Liberty's state-averaged leakage of the release 1.1 netlist, the
value without a condition, is 2.37 mW at SS and 0.31 mW at TT, close to the
idle figures of 2.44 and 0.31 mW, so the full-load leakage of 1.71 mW was
about 0.65 mW low. The design needs no change for it. This report keeps the
method of release 1.1, so its figures stay comparable, and with a third of
the leakage the bias is a third as large.

SRAMs
-----

The seven SRAMs draw 20.9 mW in each workload at TT, from the typical-only
Liberty views, and are left out of every figure above. Their figure is an
estimate: the views have no SS or FF data and their power tables are those
of the kit's memory models. Their clocks are not gated, so their clock pins
(25 fF each) stay on the trunk. The static IR-drop analysis uses the
specification's 3.0 mW for each 256x256 macro and 1.5 mW for each smaller
one instead, so its results are estimates too.

Clock gating
------------

18,848 flops, by the nearest clock gate above them:

====================================  =====  =====
Nearest gate (and the ones above it)  Flops  Share
====================================  =====  =====
lane gate (segment gate, band gate)   5,760  30.6%
energy store gate (unit gate)         5,440  28.9%
inferred gate                         2,925  15.5%
inferred gate (unit gate)             1,962  10.4%
inferred gate (derotator gate)        1,312  7.0%
segment gate (band gate)              960    5.1%
none                                  182    1.0%
band gate                             168    0.9%
inferred gate (band gate)             120    0.6%
derotator gate                        16     0.1%
unit gate                             3      0.0%
====================================  =====  =====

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
* The bias of the leakage estimate under activity, above.

