Biwa-NCM verification
=====================

The testbench ``tb/tb_biwa_ncm.sv`` was written from the specification and
the interface description alone, with the bit-exact reference model in
``model/ncm_model_pkg.sv``. It compares every report, all 64 bits, with the
model, checks that no report is missing, repeated or out of order, and checks
the handshake and reset rules at the ports. Its twelve runs are named in
``design.json``, which allows no more than twelve; together they simulate in
about 30 s at N = 40 (table below).

==================  ==============================================================================
Run                 What it checks
==================  ==============================================================================
``workload``        full load: reacquisition with every lane busy, then one-pass beams with
                    ``rpt_ready`` high; prints ``pass_cycles`` (590 at N = 40) and the power window
``idle``            clocks running with no pass in flight; no report, ``cmd_ready`` high
``partial``         32 seeded beams tracked with 16-by-2 windows
``peak_offsets``    one planted peak at every lane offset of one pass, in every group, with the
                    reported timing and frequency checked against the plant as well as the model
``alternate``       tracking and reacquisition passes back to back
``backpressure``    ``rpt_ready`` low for 2,000 cycles, then random
``core_reset``      ``rst_n`` alone in mid-run and mid-capture, transfers at the entry edge and in
                    the first cycle after, a ring write across the reset
``power_up``        the core released first while the ring keeps its start state, the ring reset
                    later, then a short run on slots 0 and 1 and every ``ring_reset`` case
``ring_config``     replica writes to an unused slot and gain and coefficient writes during a
                    run, ``STATUS``, overrun, and the two order-free cases below
``edges``           windows past sample 0 and past sample 16,383
``abort``           ``dfe_first`` in mid-run, and a RUN during a capture
``commands``        SEED, CELL replacing an entry, CLEAR, NOP and unknown opcodes, empty RUN,
                    single-cell runs
==================  ==============================================================================

Each run was timed alone, one after another, with the sign-off command's
Verilator build, twice on a machine with a load average of about 30 (15
cores). Simulated time does not depend on the load.

==================  ==============  ============  ============
Run                 Simulated (us)  First (s)     Second (s)
==================  ==============  ============  ============
``workload``        51              2.58          2.16
``idle``            22              1.04          0.65
``partial``         55              2.15          2.11
``peak_offsets``    108             8.33          11.69
``alternate``       30              1.33          2.20
``backpressure``    29              1.16          1.80
``core_reset``      59              1.63          1.67
``power_up``        43              2.06          1.52
``ring_config``     67              3.68          3.76
``edges``           36              1.66          2.35
``abort``           48              1.64          2.48
``commands``        32              1.21          1.49
all twelve          580             28.5          33.9
==================  ==============  ============  ============

The ``ring_reset`` test (``ring_rst_n`` alone in mid-frame and mid-run) is no
longer a run of its own: ``power_up`` runs all of it after its own power-up,
because a thirteenth run is not allowed. It can still be run alone with
``+test=ring_reset``.

The runs ``workload``, ``core_reset``, ``power_up`` and ``ring_config`` clock
the ring at its 10 ns, so the crossing and the resets see the clock ratio of
the specification. The others only load the configuration over the ring and
clock it at 2.3 ns, which is never a multiple of ``clk``. ``+seed=N`` sets the
ring clock's phase against ``clk`` (between 0.05 and 9.95 ns) and the offsets
of the order-free cases. Without it the phase is 1.3 ns. Both reset inputs
fall at 0.2 ns, before the first edge of either clock, so that e_a is edge 1
from any start state. ``power_up`` runs from a random start in Verilator
(``+verilator+rand+reset+2``), so the unreset ring holds random values.

All twelve runs and ``ring_reset`` pass on the RTL in the sign-off command's
simulator and in the four-state simulator, and ``core_reset``, ``power_up``
and ``ring_config`` also with seeds 1 and 5 to 9 (``power_up`` from a random
start in two states). The sign-off command's gate-level check, which runs them
on the synthesized and the final netlist from three random starts and from all
ones, was not run on this bench. The power script runs ``workload``, ``idle``
and ``partial`` on the final netlist.

Order-free cases
----------------

The interface leaves two orders free, and ``ring_config`` checks both against
the model, which then computes both outcomes.

A ring write against a RUN. A GAINS write (Kt changed between 1 and 3) is
raced against a RUN of one beam with W = 1 and F = 1, whose timing error of
-13/16 sample makes the reported timing depend on Kt. The RUN word is taken
at 16 offsets from the frame's last byte: two before it, eleven in the first
8.8 ns, and three between 20 and 45 ns. A RUN taken before the last byte must
use the old gains and one taken more than 40 ns after it the new ones. In
between, either is accepted, but every report of the run must come from the
same setting. Each step also checks that the two settings give different
reports, and the sweep must reach both sides of the window.

A replica word written under the passes. Slot 1 is given a word of another
replica, its last byte sent while the run streams cell 1's four one-pass
beams, after two beams of cell 0 and before one of cell 5. Each beam of cell 1
may report with the old or the new word, and the other cells must match the
model exactly. This is done once for a PSS word and once for an SSS word, at
offsets set by the seed, and a run after both must use the new words in every
pass. The old and new words must give different reports for at least one beam.

Both checks were seen to fail on a bad input in the four-state simulator. A
copy of the configuration unit that copies the staged registers 16 cycles
after the RUN is taken fails the RUN sweep, whose RUNs before the last byte
then report with the new gains. A copy of the bench whose model takes the
wrong new word fails the replica case on every beam that saw the new word.

``power_up`` passes on the RTL before the ring guard as well. In the
four-state simulator it passed from an unknown start, from a zero start and
from eight random two-state starts, and in Verilator an earlier form of it
passed from 40 random starts, apart from eight that tripped on the reset edge
at time 0 that the bench no longer has. In two states the unreset ring's
request is acknowledged during the core's own reset and never rises again, and
in four states the RTL's ``if`` takes the unknown request as false. With
``+ring_junk``, which sends write-shaped bytes into the unreset ring before
its reset and is outside the interface, the run fails on that RTL from the
zero start and from all eight random starts, at the first report of cell 0,
whose replica was loaded without RSEL. With the guard it failed too, from the
one random start tried, so the guard does not cover bytes sent before the
ring's reset, which the interface rules out.

Mutants
-------

In the whole sign-off run r12 the mutant check caught 26 of 30 mutants over
all modules and 17 of 20 in control logic (bars 26 and 14); an earlier draw
caught 27 and 16. Over both draws eight mutants survive. The first six
below were read in the RTL and appear unable to change any port; this was
not proved or simulated:

* ``u_energy.used_2`` stuck at 1 after reset or abort: it is read only with
  ``sss_2``, which is cleared in the same cycle and rises only when
  ``used_2`` is loaded again.
* ``u_energy.best_energy_5`` loaded in every cycle: every cycle in which its
  input changes is followed by a load in the unmutated design too, or by a
  reset or abort after which it is reloaded before it is read.
* ``u_snapshot.out_valid`` high in reset: the group heads take a sample only
  at a pass start or while a pass is live, and neither happens after reset.
* ``u_scheduler.read_timing_valid`` high in reset: each beam that is not
  aborted reads its own timing before using it.
* group 1 lane 12's ``last`` marker without reset: the band clock is open in
  reset, and the marker is cleared from lane 11 at the second reset edge,
  which every reset gives.
* group 3's ``replica_q_4`` stuck at 0: the bit matters only to an enabled
  lane, whose window lies inside the stage's live cycles.

The seventh is the RSRP filter's upper clamp, which the energy bound makes
unreachable (see the specification's number formats). The eighth, new in
r12's draw, holds group 1's ``segment_busy`` at 1, so a head register copy
loads in every cycle. That costs power and changes no port, so no run of
the bench can catch it; the power ratios would show it only if it reached
every group. The segment-load check (``make loads``, in CI) binds a checker
into every group: a head register copy must keep its value in each cycle in
which no lane of its segment is enabled, and take the derotator's output
when one is. It runs the ``partial`` and ``workload`` runs on the RTL (14 s)
and passes. Its self-test puts this mutant into a copy of the group, where
the bench still passes and the check fails in group 1.

Known weaknesses
----------------

* ``power_up`` can't tell the RTL with the ring guard from the RTL without
  it. The stray write that the guard prevents shows only in the four-state
  check on a netlist, which has no ``if`` to hide an unknown request.
* The order-free replica case uses one-pass beams and one rewritten word at a
  time, so a pass that sees two rewritten words of one slot is not checked.
  The RUN race writes only GAINS, and the bench fails rather than judge a RUN
  that two configuration writes within 40 ns could both reach.
* A report that fits both order-free outcomes commits the first outcome to the
  model's context, so the runs seed those beams again before they use them.
* The runs at 2.3 ns start write frames 14 ring cycles (32.2 ns) apart, which
  the interface does not promise at that clock. The crossing's handshake
  takes about 20 ns there.
* The ``segment_busy`` survivor is caught only by the segment-load check,
  which reads names inside the group and so runs on the RTL alone, with the
  ``partial`` and ``workload`` runs. The sign-off command's draw still counts
  it as a survivor, since its bench also runs on the flat netlist.
* The scan shift check runs without delays, so it shows the chains' wiring,
  order, polarity and clocks but not their hold timing, which only the
  sign-off timing covers. Capture through D with ``scan_en`` low, a reset
  during shift and the four flops of the two reset synchronizers, which are
  outside the chains, are not simulated.
* The four-state check sees no report in its short run, so its check that
  ``rpt_data`` is known while ``rpt_valid`` is high has no sample.
* Partial-load power meets its limit by 0.5 point at TT (39.5% of full
  load on the routed r15 layout, 39.9% on r13 and 39.8% on r10), no more
  than the estimate's error. At SS, where leakage is about seven times
  larger, the same ratio is 43.3% and idle is 15.9%. The limits are judged
  at TT.

Gate level
----------

Three checks of the project's own run on a netlist with the kit's cell
models, in the four-state simulator without delays. Each is listed in
``signoff/pending`` until it passes on the sign-off layout.

===================  ===========================================================================
Check                What it does
===================  ===========================================================================
``scan-shift``       shifts a seeded pattern from X through each of the eight chains on its own
                     clock, reads every chain flop by name after L shifts against the chain
                     report, checks ``scan_out`` after exactly L cycles and that every scan flop
                     is in one chain
``xcheck``           on the RTL and the netlist from an all-X start, three orders of releasing the
                     two resets, then 300 cycles of each clock and some traffic: ``cmd_ready``,
                     ``rpt_valid`` and ``ring_out_valid`` must be known from edge e_a + 2 and low
                     to e_r + 3, and data must be known while its valid is high
``power-ratios``     the ``workload``, ``idle`` and ``partial`` runs on the final netlist from a
                     seeded random start, with the extracted typical parasitics; idle at most 15%
                     and partial load at most 40% of full load at TT
===================  ===========================================================================

Each was seen to fail on a bad input. The scan check's self-test swaps two
links of chain 3, ties an SI of chain 7 low and damages the chain report, and
requires each case to fail for its own reason. The four-state check's
self-test makes the flop behind ``cmd_ready`` hold its own value, so that it
never takes its reset, and requires the check to report ``cmd_ready``
unknown after reset. The power script fails when a ratio is missed; it was
seen to fail on the placed netlist of an earlier RTL (runs/r05). CI runs the
first two and their self-tests on the placed netlist.

The four-state check found that the bench released the core before the ring
registers had taken their reset. From an unknown start the ring's crossing
request was then undefined while the core was already running, the core took
a stray replica write, and the full-load run on the netlist gave unknown
energies, which the report printer showed as zero. The specification now
states the power-up order (reset section), the bench keeps it, and the
full-load run on the r10 netlist passes from an all-X start.
