r29: the DETECT ECO on release 1.2's database, from the first run to a clean one
================================================================================

The ECO of release 1.3 (doc/eco.rst) was run on a copy of release 1.2's
final database from run r28 (final DEF sha256 ``305b2329...``), first on its
own and then under parts of the sign-off run, five times in all. Each run
took about two minutes at six threads (the final report and the GDS merge
included). Every figure here is from the flow's own extraction unless it
names sign-off. The plan found 42 changed endpoints (``timing_new`` and
``frequency_new``) and 33 new flops, and wrote 336 cells: 269 of the patched
cones, 34 of hold multiplexers and the 33 flops. 158 nets of the patched
cones already existed in the database and were reused. The old cones gave
187 dead gates, of at most 205 that only the changed registers read (the
other 18 drive nets that the new cones reuse).

What the runs showed
--------------------

**Loads on the roots of buffered nets.** The first run connected the new
flops' scan enables to the ``scan_en`` port's own net and the new logic to
the roots of the reset and operand nets, which the release's repair had
buffered. The flow's worst setup slack at SS fell from 30.0 to 3.6 ps, on
``scan_en`` into the ring's flops and on the core reset into a derotator's
clock gate::

    3.61 Startpoint: scan_en (input port clocked by clk) Endpoint: u_ring.u_reset.hold[0]$_DFF_P_
    4.20 Startpoint: u_core_reset.hold[1]$_DFF_P_ Endpoint: g_group[3].u_group.u_derotator.u_gate.u_icg

Each new flop now takes the scan enable of the chain flop that it follows,
and each input on a buffered net of the start moves to the copy of that net
that is driven nearest to it. Setup at SS came back to 29.0 ps after repair.

**Start cells resized and moved.** The repair resized 17 cells of release
1.2 (hold buffers, Vt of operand flops), and legalization moved the upsized
``u_tracking.acquire`` flop, which sign-off's frozen check counted as
``cells_moved=1``. Start cells are now kept from resizing during the repair,
which buffers and sizes the new cells instead: resized 0, moved 0, 423
cells added against 411.

**A combinational loop.** Sign-off's structure check then found one loop
through ``eco_detect_cell_20``, a buffer of the patched cone whose input had
been moved to its own output, because the walk along a buffered net followed
the new buffer too. The walk now follows only the start's buffers, and the
structure check passes.

**Nets without parasitics.** Sign-off's parasitics check failed on 94 of
98,120 nets at every corner, all of them on the 32 new flops of the
configuration unit::

    fail SS: 94 of 98120 loaded nets have no or partial parasitics (unrouted or open?): _020758_, _020759_, _020760_, _020799_, clknet_leaf_8__020451_ and 89 more

Their names had bus brackets without the escape that the database gives the
brackets of every other register's name, so their pins did not match between
the extraction and the netlist. The ECO now names them as the database does,
and the check passes.

**A chain whose output was inverted.** The scan-shift check failed chain 4,
which took 15 new flops: its length went from 2,685 to 2,700, and its end
cell, an inverter for an odd length, now inverted the output::

    chain 4  clk       length  2700  bits checked  5406  mismatches 2706
    scan: error: chain 4: scan_out[4] differs in 2706 of 2706 cycles (0 unknown), the first at cycle 2700; it follows scan_in[4] after 2700 cycles, inverted

Changing the end cell from an inverter to a buffer would resize and move a
start cell, so a chain that takes an odd number of new flops now gets a new
inverter in front of its end cell. All eight chains pass.

Figures
-------

=====================================  ===========  ============  ==========
Figure                                 First run    Last run      Bound
=====================================  ===========  ============  ==========
setup WNS at SS, flow (ps)             3.6          28.8          25 (aim)
hold WNS at FF, flow (ps)              15.3         15.3          13
worst setup through new cells (ps)     .            +31.6         .
worst hold through new cells, FF (ps)  .            +21.2         .
cells added                            410          422           448
cells removed                          187          187           205
cells resized                          92,130 [1]_  0             0
cells moved (sign-off)                 1            0 [2]_        0
new cells to RVT / LVT / kept          289 / 3 / 44  290 / 3 / 40  .
=====================================  ===========  ============  ==========

.. [1] The first run's count took fill cells whose master changed; fill is
   now left out, as sign-off leaves it out.
.. [2] Sign-off's frozen check on the run before the last two fixes (the
   parity inverter and the names): ``cells_added=423 cells_removed=187
   cells_resized=0 cells_moved=0 nets_rerouted=896``, every item passed.

The worst paths through the new cells in the last run, at SS::

    31.64  u_tracking.acquire$_DFFE_PP_ -> u_tracking.frequency_new[23]$_DFFE_PP_
    31.87  u_tracking.acquire$_DFFE_PP_ -> u_tracking.frequency_new[22]$_DFFE_PP_
    32.38  u_tracking.acquire$_DFFE_PP_ -> u_tracking.frequency_new[17]$_DFFE_PP_

and for hold at FF, on the scan path into the new staged flops::

    21.21  u_config.staged_coefficients[229]$_DFFE_PP_ -> u_config.staged_detect[14]$_DFFE_PP_
    21.22  u_config.staged_coefficients[241]$_DFFE_PP_ -> u_config.staged_detect[1]$_DFFE_PP_

The worst setup path of the whole block is an old one that the ECO loaded:
``u_tracking.timing[0]`` also feeds the new hold multiplexer, and the path
from it to ``timing_sum[19]`` has 25.6 to 28.8 ps in the runs after start
cells were kept from resizing.

.. image:: pictures/r29_eco_region.png
   :width: 240

The changed region (x 217.7 to 258.9 um, y 46.3 to 173.5 um) with the 336
cells of the plan highlighted: the tracking engine's new cones at the bottom,
and the configuration unit's new registers and hold multiplexers above them,
beside the registers that share their gated clocks.

Checked on the run before the last two fixes, in parts of a sign-off run:
lock, design, the locked bench on the patched RTL, size, structure, grid,
macros, crossings, parasitics, electrical, slack, corners, equivalence with
the patched netlist, frozen and LVS passed. On the same run the figures
check passed (SLVT 5.33%, flops behind a clock gate 99.04%), and the power
check, with the typical extraction of the sign-off run before it, read full
load at 35.73 mW at TT and 28.96 mW at SS, as in release 1.2. On the last
run the scan shift (all eight chains) and the four-state check (15 runs)
passed. The whole sign-off run is that of release 1.3 (run r30).
