Biwa-NCM verification
=====================

The testbench ``tb/tb_biwa_ncm.sv`` was written from the specification and
the interface description alone, with the bit-exact reference model in
``model/ncm_model_pkg.sv``. It compares every report, all 64 bits, with the
model, checks that no report is missing, repeated or out of order, and checks
the handshake and reset rules at the ports. Its twelve runs are named in
``design.json``, which allows no more than twelve; together they take about
31 s at N = 40 (table below).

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
``power_up``        both resets asserted at power-up, the core released first while the ring
                    holds its reset from its start state, the ring released later, then a short
                    run on slots 0 and 1 and every ``ring_reset`` case
``ring_config``     replica writes to an unused slot and gain and coefficient writes during a
                    run, ``STATUS``, overrun, and the two order-free cases below
``edges``           windows past sample 0 and past sample 16,383
``abort``           ``dfe_first`` in mid-run, and a RUN during a capture
``commands``        SEED, CELL replacing an entry, CLEAR, NOP and unknown opcodes, empty RUN,
                    single-cell runs
==================  ==============================================================================

The sign-off command runs the twelve at once and adds their times, and
asks for 40 s at most. Before the changes below they took 41 s in CI and
43 s in a whole sign-off run. Both columns of times come from the command's
bench check alone (``--only bench -j 12``) on an otherwise idle machine (15
cores), on the bench of commit abb3c19 and on the bench of this section. A second run of
the old bench gave 38.7 s. Simulated time does not depend on the load.

==================  ====================  ====================  ==========  ==========
Run                 Simulated, old (us)   Simulated, new (us)   Old (s)     New (s)
==================  ====================  ====================  ==========  ==========
``workload``        51                    42                    3.31        2.55
``idle``            22                    22                    1.25        0.66
``partial``         55                    45                    3.87        2.35
``peak_offsets``    108                   108                   10.44       8.88
``alternate``       30                    27                    2.09        1.48
``backpressure``    29                    29                    1.93        1.65
``core_reset``      59                    48                    2.87        1.88
``power_up``        43                    35                    2.31        1.60
``ring_config``     67                    59                    4.59        3.40
``edges``           36                    36                    2.64        2.43
``abort``           48                    41                    3.07        2.32
``commands``        32                    25                    1.85        1.39
all twelve          580                   517                   40.2        30.6
==================  ====================  ====================  ==========  ==========

No case, check or run was dropped. Four things were shortened:

* Write frames come six ``ring_clk`` cycles apart at 10 ns, the closest
  spacing that the interface always takes, instead of eight, and ten cycles
  apart at 2.3 ns instead of 14. The bench's model of the crossing now
  follows the interface at 10 ns (dropped at five cycles or fewer) and fails
  any write at six or seven cycles at 2.3 ns, where the outcome follows the
  phase (see Known weaknesses).
* ``idle`` and ``peak_offsets`` clock the ring at 10 ns. Their 167 writes
  still finish within the 16,384-cycle capture, and a slower ring clock costs
  the simulator fewer events in the 90 us of passes of ``peak_offsets``. The
  idle power window now sees the ring at its own frequency.
* ``core_reset`` loads only slot 0, the one slot that it uses, and the
  capture that ``abort`` restarts gets 4,000 samples instead of 12,000. The
  RUN still arrives while those samples stream, which the run now asserts.
* Each monitor samples in the time step of its clock's rising edge, ahead of
  the edge in the same process, instead of in a step of its own 5 ps
  earlier. Nothing else happens in that interval, so the samples are the
  same, and zero-delay flops of gate-level runs have still not switched. It
  saves the simulator a scheduler pass on every edge of both clocks.

The power windows moved with the bring-up: ``workload`` from 34,575 to
26,016 ns (still 16,023 ns long, ``pass_cycles`` 590), ``partial`` from
34,878 to 24,961 ns and ``idle`` from 15,663 to 15,868 ns.
``peak_offsets`` alone is 29% of the total, and all of its 160 passes are
needed for its 40 lane offsets in four groups.

The ``ring_reset`` test (``ring_rst_n`` alone in mid-frame and mid-run) is no
longer a run of its own: ``power_up`` runs all of it after its own power-up,
because a thirteenth run is not allowed. It can still be run alone with
``+test=ring_reset``.

The runs ``workload``, ``core_reset``, ``power_up``, ``ring_config``,
``idle`` and ``peak_offsets`` clock the ring at its 10 ns, so the crossing
and the resets see the clock ratio of the specification. The others only
load the configuration over the ring and clock it at 2.3 ns, which is never a
multiple of ``clk``. ``+seed=N`` sets the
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

Release 1.3 bench
-----------------

The bench of release 1.3 is the locked bench with ``eco/tb.patch``, and the
model gains the hold rule with ``eco/model.patch``. The patches apply to
copies in ``build/eco/src``, and the bench runs there on the patched RTL
(``make eco-bench``, in CI). The twelve runs stay, so the ``DETECT`` cases
went into existing runs:

=============================================  ===================================================
Case                                           Run
=============================================  ===================================================
``DETECT`` never written, every check as       ``workload``, ``idle``, ``partial``, ``peak_offsets``,
in release 1.2                                 ``backpressure``, ``power_up``, ``abort``,
                                               ``commands``, untouched; the first three give the
                                               same figures and windows as before
a threshold between two beams of one run       ``alternate``: at 900, beams at 1151 and 962 units
                                               of 2^19 update, beams at 846 and 779 hold, and the
                                               next run starts from the held contexts
M exactly at the threshold, and one unit       ``edges``: constant sample blocks against replicas
below                                          with every bit set give M = 2^18 (I^2 + Q^2), so
                                               1089 and 1088 units; at 1089 the first updates and
                                               the second holds, and at 1088 both update
acquire mode with a threshold set              ``alternate`` (792 units under 900), ``core_reset``
                                               (under 0xFFFF)
a write during a run                           ``ring_config``: takes effect at the next run
a run between the two byte writes              ``ring_config``: 0x02FF between 0x0200 and 0x05FF
core reset in mid-run, then a run at the       ``core_reset``: CELL at e_r + 4, RUN at e_r + 5,
first cycle allowed                            every track beam updates; the run uses every lane
                                               and all four frequencies
a seeded track beam under the threshold        ``alternate`` (beam 12), ``edges`` (beam 17)
a value above 0x4000, and a ring reset alone   ``power_up``, at the end of
between the write and the run                  the ring reset cases: 0x4001 written, a ring reset
                                               alone, then a run of cell 6 in which all four
                                               track beams hold, and which would differ with
                                               ``DETECT`` at zero
an abort with ``DETECT`` set                   ``abort``: 0xFFFF written before the run that
                                               ``dfe_first`` aborts; the aborted run's reports are
                                               checked as before, and the run after it holds its
                                               four track beams and updates its two acquire beams
a ``DETECT`` write racing a RUN word           ``ring_config``: the RUN sweep of the order-free
                                               cases, run a second time against a write of
                                               ``DETECT``'s high byte (0x40, which holds the
                                               sweep's track beam, and 0x00, which updates it)
=============================================  ===================================================

Every hold and update is checked in its report against the model, and a run
fails where the held and the updated report of a beam would be equal, so no
case passes by the report's truncated timing. Held contexts are checked
through the next run that reads them. On release 1.2's RTL the patched bench
fails ``alternate``, ``edges`` and ``ring_config``. ``core_reset`` passes
there, since release 1.2 never holds, and fails on a copy of the release 1.3
RTL without the clear of ``DETECT`` in reset. The locked bench still passes
on the frozen RTL (``make bench``). The runs took 32.6 s together against
30.7 s for the locked bench, on a loaded machine (simulated time 551 against
517 us).

The last three rows were added after release 1.3's first release commit
(1f37f0f), which listed them as not covered by a run. The abort case holds
no beam at the moment of the abort: the beam in progress then is an acquire
beam, and the two track beams of the aborted run are reported as aborted
before they start. It therefore checks that an abort with a threshold set
leaves the aborted reports and the contexts as before, and that the next run
applies the threshold, not what an abort does to a beam under the hold.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's draw covers the whole patched RTL, and few of its
mutants fall in the changed lines. ``make eco-mutants`` therefore runs the
release 1.3 bench on eleven mutants written against the change itself
(``tests/cases/eco_mutants``). Each is a patch of the patched copy; it is
caught when the bench fails while the design check passes, and the
unmutated copy must pass first. The first eight were caught on commit
74835c6 and again on commit 1f37f0f by the runs that the table gives for
1f37f0f. The last three stand for the cases that 1f37f0f listed as not
covered by a run; each survived 1f37f0f's bench. With the bench of
commit 199f1ac all eleven were caught (four jobs, 73 to 81 s each, 6 to 8 s of it
simulation):

==============================  ===============================================  ==========================  ===================================
Mutant                          Change                                           Caught by (1f37f0f)         Caught by (199f1ac)
==============================  ===============================================  ==========================  ===================================
``active_every_cycle``          the active ``DETECT`` follows the staged one     ``core_reset``,             ``core_reset``, ``ring_config``
                                in every cycle, not only when RUN is taken       ``ring_config``
``byte_addresses_swapped``      the low and high bytes at 0x06 and 0x05          ``alternate``,              ``alternate``, ``power_up``,
                                                                                 ``ring_config``, ``edges``  ``ring_config``, ``edges``
``compare_at_threshold``        hold also at M = ``DETECT`` x 2^19               ``ring_config``, ``edges``  ``ring_config``, ``edges``
``compare_shifted_bits``        M[33:18] compared in place of M[34:19]           ``alternate``,              ``alternate``, ``ring_config``,
                                                                                 ``ring_config``, ``edges``  ``edges``
``hold_frequency_only``         timing updates under the hold                    ``alternate``,              ``alternate``, ``power_up``,
                                                                                 ``ring_config``, ``edges``  ``ring_config``, ``edges``,
                                                                                                             ``abort``
``hold_timing_only``            frequency updates under the hold                 ``alternate``,              ``alternate``, ``power_up``,
                                                                                 ``ring_config``             ``ring_config``, ``abort``
``hold_in_acquire``             the hold also in acquire mode                    ``alternate``,              ``alternate``, ``core_reset``,
                                                                                 ``core_reset``              ``abort``
``reset_clear_dropped``         the core reset no longer clears the staged       ``core_reset``,             ``core_reset``, ``power_up``
                                bytes                                            ``power_up``
``compare_low_14_bits``         the compare takes only ``DETECT``'s low 14       survived                    ``power_up``, ``ring_config``
                                bits, so a value above 0x3FFF wraps
``ring_reset_clears_detect``    the staged ``DETECT`` is also cleared while      survived                    ``power_up``
                                the ring is in its reset
``detect_copied_late``          ``DETECT`` is copied 16 cycles after the RUN     survived                    ``ring_config``
                                word is taken
==============================  ===============================================  ==========================  ===================================

``detect_copied_late`` fails the first step of the RUN sweep against the
``DETECT`` write, a RUN taken 7.9 ns before the write's last byte, which must
use the old value. A plain form of ``hold_in_acquire``, with the acquire term
dropped from the hold register alone, changes no port, because the update
tests acquire mode before the hold; the patch therefore also tests the hold
first, which is the fault that the case stands for. On 74835c6 each mutant
took about five minutes of bench build and 33 to 37 s of simulation; on
1f37f0f, at three jobs beside the layout and sign-off of run r31, 96 to
121 s, of which 10 to 12 s were simulation.

Release 1.4 bench
-----------------

Release 1.4 mends the core reset in two ways ("Biwa-NCM specification",
Configuration ring and Power-up): every core reset and every dropped replica
byte sets ``overrun`` through the core's lost flag, and a context update
writes both of its words or neither. ``eco/reset_tb.patch`` and
``eco/reset_model.patch`` bring the bench and the model along, on top of
release 1.3's patches.

The bench models ``overrun`` in time rather than in ring cycles, so that one
set of bounds serves the runs at 10 ns and at 2.3 ns. Each core reset and each
dropped ``RDATA`` write is a rise of the lost flag. A ``STATUS`` read must show
``overrun`` set once the ring has surely seen a rise. A ``STATUS`` write leaves
it set while the ring's copy of the flag is surely up, and clears it once
every rise is surely over. A ring reset clears it unless the flag was up
when the reset began or rose in it. A read or write between those bounds
fails the run as one that the bench cannot judge, and no run sends one. A
command taken at e_a + 1 is lost with the reset, so a SEED whose second word
comes there writes nothing. A beam of a run lost to a core reset, whose report
was not taken, may report from its old context or from the whole update,
through an order kind of its own.

Power-up now leaves ``overrun`` set, so ``bring_up``, ``power_up``,
``ring_config`` and ``edges`` clear it with a ``STATUS`` write once the flag
is down, and ``ring_config`` reads it set first. The bytes of slot 0 that
``core_reset`` and ``power_up`` send without ``RSEL`` after a reset must now be
dropped and set ``overrun``, and the slot is then loaded with ``RSEL``. In
``power_up`` they still show a stray write from an unreset ring, which would
select a word and let them land.

The new cases are in the ``core_reset`` run:

=============================================  ===================================================
Case                                           What the run checks
=============================================  ===================================================
a ``GAINS`` write whose first ``clk`` edge     the write is dropped, ``STATUS`` shows ``overrun``
after its last byte is c = e_a + 1             after the reset, and the next run uses the old
                                               gains (and would differ with the new ones)
a 0.5 ns reset between two ``clk`` edges,      ``overrun`` set afterwards
ring idle
a ``STATUS`` write 6.5 ring cycles into a      the first leaves ``overrun`` set, the second clears
long reset, and one 8.6 ring cycles after      it
e_r + 3
a replica stream of slot 3 cut by a short      the 32 bytes after the reset are dropped and set
reset between bytes 32 and 33                  ``overrun``; a run over cells 0 and 3 shows no cut
                                               byte in slot 0 and slot 3's first word from before
                                               the reset
a SEED of beam 9 (tracked, ``rsrp_valid`` =    taken at e_a - 1 and e_a the whole SEED is written,
1) whose second word is taken at e_a - 1,      at e_a + 1 the old context is kept; each run after
e_a and e_a + 1                                it tells the three contexts apart
a one-beam track run of beam 9 cut by a        the report is offered 1,205 edges after RUN; for
reset whose first reset edge is k = 1 to 5     k = 1 to 3 the next run shows the whole update, for
edges before its report                        4 and 5 the old context, never the new t and f with
                                               the old F
=============================================  ===================================================

On release 1.3's RTL (``eco/reset_rtl.patch`` left out), the new bench fails
``core_reset`` in every case above, among them::

    STATUS core_reset, after a 0.5 ns core reset: 00, expected 08 (mask ff)
    report 0 of run 7: expected beam 9 ... mantissa 8c1b9, seen beam 9 ... mantissa 8b50c
    report 0 of run 21 fits neither the old context (... mantissa 8930f) nor the whole update
    (... mantissa 88553)
    report 0 of run 30: expected beam 0 ... mantissa 86d0f, seen beam 0 ... mantissa bbf19

and ``power_up`` and ``ring_config`` on ``overrun`` after power-up. Run 7 is
the SEED taken at e_a, run 21 the update cut at k = 3, run 30 the run over
the cut stream's slot 0. On release 1.4's RTL all twelve runs pass. They take
about 21 s of simulation together (``rtl_simulation_s`` 21.0 in
``make eco-bench``), against about 6.5 s for release 1.3's bench, within the
budget of 40 s.

Mutants of the mend
~~~~~~~~~~~~~~~~~~~

``make eco-mutants`` runs the release 1.4 bench on eighteen mutants: the
eleven of the ``DETECT`` change above, each caught again by the runs that the
table of release 1.3 gives or more, and seven of the mend, each a patch of
the release 1.4 sources. All eighteen were caught on commit 3f2887a (one job
at a time, 165 to 240 s each, 20 to 25 s of it simulation):

===================================  ===============================================  ==========================
Mutant                               Change                                           Caught by
===================================  ===============================================  ==========================
``overrun_on_flag_edge``             ``overrun`` set on the rise of the ring's copy   ``core_reset``,
                                     of the lost flag, not while it is up             ``ring_config``
``flag_not_held_by_reset``           the reset raises the flag at its first edge      ``core_reset``,
                                     only, and it falls once seen                     ``ring_config``
``flag_cleared_without_guard``       the flag falls without waiting for the ring      ``ring_config``
                                     guard
``selection_kept_by_reset``          the core reset leaves the replica word           ``core_reset``
                                     selected
``drop_without_flag``                an ``RDATA`` write with no word selected is      ``core_reset``,
                                     dropped without raising the flag                 ``power_up``
``second_seed_write_cut``            a reset at the first edge stops a SEED's         ``core_reset``
                                     second context write
``engine_idle_from_write_timing``    the engine resets from WRITE_TIMING to IDLE,     ``core_reset``
                                     leaving the timing word alone
===================================  ===============================================  ==========================

``flag_cleared_without_guard`` shows only where a ring reset overlaps the
flag, as at power-up: after a core reset alone the guard opens again at
e_r + 5, long before the ring has seen the flag, so the guard never decides
when the flag falls. The sign-off command's own
draw of the release 1.4 RTL put one control mutant into the mended lines
(``reset`` inverted in ``reset && !reset_previous`` of the SEED's half flag),
which ``core_reset`` caught (run r33).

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
reports, and the sweep must reach both sides of the window. Release 1.3's
bench runs the same sweep a second time against a write of ``DETECT``'s high
byte, alternating 0x40, which holds the sweep's track beam, and 0x00, which
lets it update; the patched RTL then takes 32 RUNs here instead of 16.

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

``power_up`` asserts both resets at power-up, as the specification's
power-up rule requires, and holds the ring in reset for 20 ring cycles after
the core has left its reset. Only ``+ring_junk`` still asserts the ring reset
late, which the rule does not allow. The figures below were taken with the
earlier form of the run, in which the ring reset was asserted only after the
core had left its reset.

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

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic and runs the bench on each. In r12 it caught 26 of 30 and 17
of 20 (bars 26 and 14), an earlier draw 27 and 16, and the draw on the frozen
RTL with ``make mutants`` again 26 and 17. Over the three draws eight mutants
survive. The check's own proof, from a start of zeros and within about a
minute, decided none of them.

Each survivor is kept as a patch in ``tests/cases/mutants/`` and answered
below. None of them changes a port in any run we could find, so none can get
a bench check, and the answer has to be a proof. ``make mutant-proofs``
copies the RTL, applies each patch, synthesizes the copy with the registers
kept by name and compares it with the original RTL at every top port from
reset, with ``scan_en`` and ``scan_mode`` at 0 and both clocks running.
The claim is one way: every run of the mutated design after both resets is a
run that the original can make, where registers without a reset may hold any
value. Only an equal verdict passes. A budget of 600 s per mutant was used
(``MUTANT_TIMEOUT_S``), and an undecided or timed-out proof counts as a
failure. The unpatched copy runs first and must be proved equal, else no
mutant is tried. ``make mutant-proofs-selftest`` runs a patch whose report
valid comes out of reset high, which the checker must show to differ.

===============================  ==========================================================  ======================
Patch                            Mutant                                                      Result
===============================  ==========================================================  ======================
(unpatched copy)                 none                                                        proved equal, 166 s
``selftest_rpt_valid``           ``rpt_valid_register`` high in reset (self-test)            difference found, 463 s
``energy_used_2``                ``u_energy.used_2[1]`` loads 1 in every cycle               undecided after 600 s
``energy_best_energy_5``         ``u_energy.best_energy_5`` loads in every cycle             undecided after 600 s
``snapshot_out_valid``           ``u_snapshot.out_valid`` high in reset                      undecided after 600 s
``scheduler_read_timing_valid``  ``u_scheduler.read_timing_valid`` high in reset             undecided after 600 s
``tracking_rsrp_clamp``          the RSRP filter's upper clamp never taken                   undecided after 600 s
``group_replica_q_4``            ``replica_q_4`` takes 0 instead of holding, in every group  undecided after 600 s
``group_segment_busy``           ``segment_busy`` stuck at 1, in every group                 undecided after 600 s
``lane_last_reset``              the lane's ``last`` marker without reset, in every lane     undecided after 600 s
===============================  ==========================================================  ======================

So no survivor is proved yet, and each stays an open item. The reasons we read
in the RTL for their being invisible are these:

* ``used_2[1]`` at 1 counts group 1 in every lane. A group that the pass does
  not use has no lane enabled, and its output register has been cleared by
  the drain of its last pass or by reset, so its energy and stored PSS
  energy are 0 and it never beats group 0 (a tie goes to the lower group).
  The draw reads as "stuck at 1 after reset or abort", but the mutant sits at
  the flop's input and so sets the bit in every cycle.
* ``best_energy_5`` is read only with ``start_5`` or ``valid_5``, and both
  imply that ``valid_4`` loaded it in the cycle before.
* ``out_valid`` high in reset lets the group heads see a valid sample with
  no pass marker, which starts no pass. It falls in the first cycle after
  reset.
* ``read_timing_valid`` high in reset loads the bank's timing and frequency
  from the context memory, and every beam loads its own before use.
* The clamp needs an energy above 2^34, and the sum of a PSS and an SSS
  energy is at most 2^33 (specification, Energies). Even a seeded RSRP cannot
  reach it, because a coefficient below 2^16 moves the filter less than
  twice the distance to the measurement.
* ``replica_q_4`` matters only to an enabled lane, whose window lies inside
  the stage's live cycles.
* ``segment_busy`` at 1 loads the head register copies in every cycle. The
  segment-load check catches it (``make loads``, see below).
* The lane's ``last`` marker is cleared from the lane before it at the second
  reset edge, which every reset gives, and the segment clocks are open in
  reset.

The results below the self-test come from ``make mutant-proofs
MUTANT_TIMEOUT_S=600`` on the RTL with segment clock gates, and the first
two rows from ``make mutant-proofs-selftest`` on the same RTL. The draw
itself was made on the RTL before the segment gates. Three patches change
every instance of their module, not only the group or lane of the draw, so
they are stronger than the drawn mutant, and a proof of one of them would
still leave the drawn instance to an argument. The group and lane patches
apply to the RTL with segment clock gates.

What the equivalence tool could and could not do:

* From reset with free registers (registers merged by synthesis), it found no
  relation even for the unpatched copy in 29 minutes.
* With the registers kept by name and the synthesis hints, it proved the
  unpatched copy equal in 166 s, with a certificate that its own checker
  accepted, and it showed the self-test patch to differ at ``rpt_valid`` in
  463 s.
* Every survivor needs a relation in which a mutated register may differ
  from its partner while some other register says that it is not read, for
  example ``best_energy_5`` equal whenever ``valid_5`` is high. The tool
  did not find such a relation in 600 s on any survivor. On ``ncm_energy``
  alone with the ``best_energy_5`` patch it proved 6,715 of 7,934 goals and
  asked for relation lines in a hints file. The hint language is described
  in the tool's own manual, which is not installed on this machine, so no
  such hints were written.

The segment-load check (``make loads``, in CI) binds a checker into every
group: a head register copy must keep its value in each cycle in which no
lane of its segment is enabled, and take the derotator's output when one is.
The same checker asserts that a segment whose clock does not pass an edge
holds no window marker, lane enable or done (specification, Clock gating). It
runs the ``partial``, ``workload`` and ``alternate`` runs on the RTL (about
30 s) and passes. Its self-test puts the ``segment_busy`` mutant into a copy
of the group, where the bench still passes and the check fails in group 1. A
second copy, whose segment clocks stop without waiting for the markers in
flight, leaves the first marker of a narrow pass inside segment 2 after a
wide pass, and the marker assertion fails in the ``workload`` and
``alternate`` runs. The ``partial`` run has no wide pass, so it cannot show
that fault.

A second checker holds the four unit gates (specification, Unit gates) to
their load conditions. Bound into the configuration, capture, energy and
tracking units, it lists the condition of every register behind each gate,
as the RTL writes it, and asserts that each one comes with the gate's enable
in the same cycle, and that every gate is open from the second cycle of a
reset on. In the same three runs it sees each gate closed in 28,000 to
47,000 cycles and loading in 260 to 16,400, with no failure. Two self-test
copies must fail it in one unit alone: the energy pipeline gate without
``valid_5`` fails in ``peak_offsets`` and ``edges`` (the bench fails there
too, since the beam's peak is then lost when a pass's last lane holds it),
and the capture's sample gate without its reset term fails in ``partial``,
where the bench passes.

The first checker also holds the band clock gate to the specification's idle rule:
once a group has had no live cycle (``live_1`` to ``live_4``) for N + 12
cycles, eight more than the band's drain, its band enable must be low. On the
RTL the three runs check 19,000 to 59,000 such cycles per group with no
failure. A third self-test copy holds the band enable at 1 after reset, which
is the ``live_3`` survivor of the current draw applied to every group, and in
the ``partial`` run the bench passes while the band check fails in all four
groups.

Survivors of the current draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL with segment clock gates the mutant check catches 25 of 30, one
short of its bar, and 17 of 20 in control logic (r20, and again in r22, r23
and r24). The unit gates of release 1.2 left the draw as it was: the same 30
and 20 mutants, with the same survivors at shifted line numbers. The check's
own proof gives each mutant 20 s of CPU time for an induction proof and 24 s
for a property-directed one, at any patience (run r22), and its help now says
that a mutant still undecided after about a minute is a survivor. The five
survivors are therefore survivors by the check's own rule, and the pending
row names them without ``tool:`` (run r24). The bench is locked, so the
answers in this table stand in for a better bench test. Each survivor, with
what answers it:

======================================  =======  ===========================================================
Survivor                                Draw     Answer
======================================  =======  ===========================================================
``used_2[1]`` at 1 (energy, line 216)   all      argument below; the unit proof shows that the unit's own
                                                 port differs
``live_3`` at 1 in the band enable      all      caught by the band check of ``make loads``; unit proof
(group, line 218)                                undecided
``replica_q_4`` cleared outside the     all      proved equal at ``ncm_group``'s ports by the unit proof
live cycles (group, line 198)                    (with a cut, below)
``segment_busy`` at 1 (group, line      all      caught by the hold check of ``make loads``; unit proof
305)                                             undecided
RSRP clamp never taken (tracking,       all      argument under Mutants; no unit proof, because the unit's
line 388)                                        input would need the energy bound
``read_timing_valid`` high in reset     control  argument under Mutants; the unit's own port differs
(scheduler, line 456)
lane ``last`` without reset (lane,      control  argument under Mutants; unit proof undecided
line 49)
``best_energy_5`` loaded in every       control  argument under Mutants; unit proof undecided
cycle (energy, line 353)
======================================  =======  ===========================================================

No bench test was found for any of them, since none reaches a port in any
run we could build. The ``used_2``, ``replica_q_4`` and ``live_3`` mutants
were each applied to a copy of the RTL, and ``make bench`` passed on each,
all twelve runs. The two ``make loads`` checks read registers inside the
group, so the sign-off command's draw still counts those two mutants as
survivors. The unit proofs are described below.

``u_energy.used_2[1]`` loaded with 1 in every cycle. The mutant adds group
1's PSS and SSS energies to the peak search of a pass with F = 1. The case
tried first was a reacquisition pass with F = 4 and a strong peak at group 1's
frequency, followed by a pass with F = 1, in the hope that the energy store
still held group 1's old PSS energies. It does not, for two reasons. The store
word of every lane is written from all four groups in the PSS part of each
pass, and the SSS part reads only lanes of the same pass, which the PSS part
wrote some 255 cycles earlier. A masked group is idle (specification, Windows
and passes), and its output register follows the result bus on the band
clock, which drains to zero after the last ``done`` of the previous pass. So
both terms that the mutant adds are zero. The bench already holds this order
in ``edges`` (a 256-wide reacquisition with F = 4 and then a 16-wide beam with
F = 1, back to back in one run). A probe in a copy of the
bench counted the SSS cycles with group 1 masked and checked the group 1 energy
and stored energy in each of them, over all twelve runs:

============================  ===============================  ==========================
Run                           SSS cycles with group 1 masked   Nonzero group 1 term
============================  ===============================  ==========================
``edges``                     32                               0
``ring_config``               16                               0
``commands``                  6                                0
``power_up`` (random start)   1                                1, at 470 ns
the other eight runs          0                                0
============================  ===============================  ==========================

The one nonzero term comes from the random start of ``power_up``, at 470 ns,
and that run still passes with the mutant. A second probe on the release RTL,
with the start that the sign-off command gives each run (all ones, and
random in ``power_up``), printed every cycle in which ``sss_2`` is high,
``used_2[1]`` low and either group 1 term nonzero. It found one, at time 0
in ``power_up``, before the reset has reached the energy unit, and none in
the other eleven runs. Both probes read names inside the design, so they
ran in a copy of the bench and are not part of it.

``replica_q_4`` cleared outside ``live_3`` and ``live_4`` (all four groups in
the patch). The chain carries the bit into lane k only k cycles later, and a
lane uses its replica bit only while it is enabled, between the first and
last markers, which enter the chain with the live cycles of the same part.
Bits that enter after the part's last live cycle sit ahead of the next part's
first marker and are never used.

``live_3`` stuck at 1 in the band enable of ``ncm_group``. The band clock
then runs in every cycle. The segment counters load only when their value
changes, the lanes run on the segment clocks, and the output registers take
the result bus, which is zero while no ``done`` is set. Only clock power
changes.

``segment_busy`` held at 1 (all four groups in the patch) loads the head
register copies in every cycle. The lanes isolate the sample while they are
not enabled, so only power changes. The segment-load check above catches it.

None of the four changes a port in any run, so the draw stays one short of
its bar until a mutant that the bench can see is drawn, or the sign-off
command's own proof decides one of them (signoff/pending gives the item).

The draw of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The ECO's configuration names the patched copy as its design, so the mutant
check draws from the patched RTL. The draw is made from each expression's
own text, and the patch changed the text of the configuration and tracking
units, so the draw is not release 1.2's. On commit 74835c6, in the record
run of release 1.3, it caught 24 of 30 (3 others proved equivalent, 1 set
aside) and 18 of 20 in control logic. No mutant fell in the changed lines.
The survivors were release 1.2's five (``used_2``, ``live_3``,
``replica_q_4``, ``segment_busy`` and the RSRP clamp, each answered above),
the control draw's ``last`` reset in a lane and ``best_energy_5``, and one
new one:

    survivor 20 (all): bit 2 of a constant inverted in 'memwr_v2', in the
    logic of g_group[1].u_group.segment_drain (Yosys's $memwr_v2, pin ADDR,
    bit 2 of 3)

In the check's mutated netlist the inverted bit belongs to the reset write
of segment 2's drain counter in group 1: with the mutant on, the reset
clears entry 6 of the five-entry counter array instead of entry 2, so the
core reset leaves segment 2's counter as it was, while its enable still
clears. That can be seen at a port. During a pass that reaches lane 16 the
counter sits at its reload value (SPAN = 25), and a counter loads only when
its next value differs from its present one. If the reset comes while a
pass holds it there, the next pass that reaches segment 2 asks for the same
value, so the counter never loads and the enable stays low: segment 2 stays
stopped for the whole pass, its first lane drops the window markers, and
lanes 16 to 39 of group 1 return no sums. The ``core_reset`` run resets the
core in mid-run during an acquire run with W = 80 and F = 4, but the run
that follows its reset used W = 16 and F = 2, so no segment beyond the
second ran before the counter had counted down. The patched bench now makes
that run use every lane and all four frequencies (W = 40, F = 4), which is
still the case that the change asks for (a run in the first cycle that the
reset rules allow, every beam updating). Rebuilt against the check's
mutated netlist, the ``core_reset`` run then fails with mutant 20 on, in
the frequency of beam 5, whose peak lies in group 1, and passes with no
mutant on::

    BENCH FAIL: core_reset, run right after the reset, beam 5 must update:
    expected beam 5 aborted 0 timing 5131 frequency 0f39 exponent 10 mantissa 8a190,
    seen beam 5 aborted 0 timing 5131 frequency 0f4b exponent 10 mantissa 86ec8

The figure of the draw on the bench with this case is that of the runs of
the release commit (README, Targets and results).

Unit proofs
~~~~~~~~~~~

``make mutant-unit-proofs`` takes each survivor's patch and proves the
patched module equal to the original at that module's ports, for every
input sequence from a start of zeros. The equivalence tool left each
survivor undecided, so this step runs on Yosys and ABC
(``scripts/mutants/unit_proofs.py``). Yosys builds a miter of the two copies
of the module with its subtree, and the kit's clock gates become enables of
the registers behind them. This equals the latch cells because every enable
in the design comes from rising-edge registers of the same clock. Two inputs
are held as the rest of the design holds them: ``scan_en`` at 0, and every
pulse of ``reset`` lasts at least two cycles. The synchronizer gives that,
because its two flops with a clear refill over two edges after any clear
(specification, Reset of each domain). ABC's ``bmc3`` then searches 30 cycles for a
difference at an output, and its property-directed reachability (``pdr``)
either proves that none exists or finds one, within 1,800 s.

A case may compare the group at a cut instead of at ``out_i`` and ``out_q``.
Each lane's enable, first and last markers, done, signed replica bits and
isolated samples, and the band and segment enables, become outputs of both
copies, and ``out_i`` and ``out_q`` are taken off the comparison. Those two
are computed from the cut alone, by the lanes' accumulators, the result bus
and the output register, which the patch does not touch and which start
from the same zeros in both copies. Equal cut signals in every cycle
therefore give equal ``out_i`` and ``out_q``, and the search no longer has to
carry the 40 lanes' accumulators. ``tests/cases/mutants/unit_proofs.toml``
names each case's cut.

A proof at a unit's ports is stronger than the mutant check needs, since the
unit's inputs are free. So a difference at the unit's port does not show the
mutant at a top port, and only an equal verdict counts.
``make mutant-unit-proofs-selftest`` (in CI) runs two patches that change an
output, one of them also at the cut, which must be shown to differ, and a
control that must be proved equal. The control is ``used_2`` loaded with 0010 in reset or abort instead
of 0000, which changes no output only because ``sss_2`` is cleared with it
and ``used_2`` is reloaded whenever ``sss_2`` can rise again, so the proof
has to find that relation between registers.

The results come from ``make mutant-unit-proofs UNIT_PROOF_JOBS=7``, from
runs of single cases after the cuts were added (``energy_used_2``,
``group_replica_q_4``, ``group_segment_busy`` and ``lane_last_reset``) and
from ``make mutant-unit-proofs-selftest``, all on this RTL with one thread
for each case. The number after each survivor's draw is its number in
the sign-off command's ``mutants.csv``.

=============================================  =================  =========  ======================================
Case (draw, number)                            Unit               Result     Time, and what was seen
=============================================  =================  =========  ======================================
``energy_used_2`` (all, 0)                     ``ncm_energy``     differs    26 s. A free input gives group 1 a
                                                                             result in a pass that leaves group 1
                                                                             out, which no masked group does at top
``group_band_live_3`` (all, 6)                 ``ncm_group``      undecided  1,800 s of search, depth 7, and
                                                                             3,600 s, depth 7
``group_replica_q_4`` (all, 25)                ``ncm_group``      equal      210 s, at the cut
``group_segment_busy`` (all, 30)               ``ncm_group``      undecided  1,800 s, depth 6, and at the cut
                                                                             1,800 s, depth 5, and 3,600 s, depth 6
``tracking_rsrp_clamp`` (all, 31)              not run            none       The clamp is reachable at the unit's
                                                                             ports, whose energy input is free
``scheduler_read_timing_valid`` (control, 93)  ``ncm_scheduler``  differs    13 s. ``beam_timing`` is a port of the
                                                                             unit and takes the context read data
                                                                             in the cycle after reset
``lane_last_reset`` (control, 101)             ``ncm_group``      undecided  1,800 s, depth 5, and at the cut
                                                                             5,400 s, depth 57
``energy_best_energy_5`` (control, 103)        ``ncm_energy``     undecided  1,800 s and 3,600 s, depth 4
``control_energy_used_2_reset``                ``ncm_energy``     equal      145 s (control of the self-test)
``selftest_energy_tie``                        ``ncm_energy``     differs    23 s, cycle 8 (self-test)
``selftest_group_replica``                     ``ncm_group``      differs    39 s, cycle 7 (self-test)
``selftest_group_replica_cut``                 ``ncm_group``      differs    11 s, cycle 5, at the cut (self-test)
=============================================  =================  =========  ======================================

Of the five survivors of the current draw, ``replica_q_4`` is proved equal
at its unit, two more are caught by ``make loads``, and ``used_2`` and the
clamp rest on their arguments. The undecided proofs reached depth 4 to 7 of
the property-directed search after 30 minutes, apart from ``lane_last_reset``
at the cut. The relation that each needs (a register may differ while
no lane or output reads it) runs through wide data registers, the 40 lanes'
accumulators in a group and the 35-bit energies in ``ncm_energy``, which the
search could not bound. With a one-cycle reset, which the synchronizer never
gives, the ``live_3`` patch does change ``out_i`` at the group's port: the
band of the original stops with the output register still holding the result
bus taken at the reset edge, while the patched band runs on and takes zero.

Review cases
------------

The review of the changed sections (doc/design_review.rst, rows C1 to C10)
worked its failing cases without the RTL. ``make review-cases`` runs each case
that concerns behaviour as a directed test on the RTL, in the four-state
simulator, in about 10 s: the segment gates over full, idle, 16-wide and
12-wide passes back to back and over two reacquisition beams
(``review_segments`` in the bench, with a lane checker bound into every lane
that no lane accumulates or raises done without its window's first marker),
core resets in cycles 5, 300 and 560 of a full pass (``review_core_reset``),
the release flag and the core's guard around ring reset pulses of 2, 15 and
30 ns, ring frames at the edges around each reset's release, the power-up
orders, the segment counters' load against the band drain for every N from 24
to 40, and write frames at spacings around the crossing's busy time. None of
the findings was a fault of the RTL. ``make review-cases-selftest`` runs six
faulty copies, one for each kind of check, and requires each to fail. Both
run in CI. ``review_segments`` and ``review_core_reset`` are runs of the bench
outside the twelve that the sign-off command runs.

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
* The runs at 2.3 ns start write frames ten ring cycles (23 ns) apart, which
  the interface does not promise at that clock. By the crossing's
  synchronizers the handshake is free from the eighth cycle on (the
  acknowledge rises up to three ``clk`` edges after the request, and each side
  takes two of its own edges to see the other), and the bench was not run at
  eight or nine.
* Of the survivors of the mutant check only ``replica_q_4`` is proved, so
  ``make mutant-proofs`` and ``make mutant-unit-proofs`` fail and are not
  part of ``make test``. The others rest on the argument given under
  Mutants, and two of them on the segment-load check as well.
* The ``segment_busy`` and ``live_3`` survivors are caught only by the
  segment-load check, which reads names inside the group and so runs on the
  RTL alone, with the ``partial``, ``workload`` and ``alternate`` runs. The
  sign-off command's draw still counts them as survivors, since its bench
  also runs on the flat netlist. The marker assertion, too, runs on the RTL
  alone.
* The scan shift check runs without delays, so it shows the chains' wiring,
  order, polarity and clocks but not their hold timing, which only the
  sign-off timing covers. Capture through D with ``scan_en`` low, a reset
  during shift and the five flops of the two reset synchronizers, which are
  outside the chains, are not simulated.
* From an all-X start the four-state check cannot show the ``ring_late``
  order safe. ``make xcheck`` runs that order from random start states of
  the netlist alone (see Gate level).
* The mutant check catches 25 of 30 on the release RTL, one under its bar,
  and stands in ``signoff/pending``. Its five survivors change only power
  (``used_2``, ``live_3`` in the band enable, ``replica_q_4``,
  ``segment_busy``) or are unreachable (the RSRP clamp). The unit proof of
  ``replica_q_4`` does not move the check's count, which takes only its own
  proof.
* No bench run resets the core in mid-capture while no sample arrives, so
  the bench would pass with the capture's sample gate closed in reset. The
  unit-gate check catches that, and a bench case waits for a later bench,
  since this one is locked (design review, U2).
* The unit-gate check, like the segment-load check, reads names inside the
  units and runs on the RTL alone, with three of the twelve runs. The loss
  of ``valid_5`` from the energy gate shows only in runs whose last lane of
  a pass holds the beam's peak, which ``partial``, ``workload`` and
  ``alternate`` never have.
* The ``ring_late`` order is outside the power-up rule, since the rule asks
  for both resets at power-up.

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
``xcheck``           releases the two resets in several orders (below), then runs 300 cycles of
                     each clock and traffic up to one report: the ring writes the configuration
                     and the replicas of one cell while the core seeds a beam, captures a
                     snapshot and runs one pass of 16 offsets. ``cmd_ready``, ``rpt_valid`` and
                     ``ring_out_valid`` must be known from edge e_a + 2 and low to e_r + 3, data
                     must be known while its valid is high, the core's ring write register must
                     stay low from its reset until the traffic, and the commands, ring bytes,
                     ring writes and reports must all be counted through. A data check with no
                     sample fails.
``power-ratios``     the ``workload``, ``idle`` and ``partial`` runs on the final netlist from a
                     seeded random start, with the extracted typical parasitics; idle at most 15%
                     and partial load at most 40% of full load, at TT and at SS
===================  ===========================================================================

The four-state check runs these orders of the two resets:

==============  ======================================================================  ======================
Order           Resets                                                                  Start states
==============  ======================================================================  ======================
``core_first``  both asserted; the core released after four ``ring_clk`` cycles,        all X (RTL, netlist),
                the ring two cycles later                                               three random (netlist)
``ring_first``  both asserted; the ring released first, the core two cycles later       the same
``core_early``  both asserted; the core released after four ``clk`` cycles, before      the same
                the ring registers have taken their reset
``ring_late``   the core alone through its reset, then 20 ``ring_clk`` cycles beside    three random (netlist)
                an unreset ring, then the ring reset
==============  ======================================================================  ======================

A random start draws a value for every flop of the netlist from a seed, as at
power-up, while the logic stays four-state. The RTL's registers always start
unknown, so the random starts run on the netlist alone.

Each check was seen to fail on a bad input. The scan check's self-test swaps
two links of chain 3, ties an SI of chain 7 low and damages the chain report,
and requires each case to fail for its own reason. The four-state check has
two self-tests. One makes the flop behind ``cmd_ready`` hold its own value,
so that it never takes its reset, and requires the check to report
``cmd_ready`` unknown after reset. The other runs the check on the RTL with
the RUN left out, so that no report arrives, and requires it to fail because
``rpt_data`` was never sampled. The power script fails when a ratio is
missed; it was seen to fail on the placed netlist of an earlier RTL
(runs/r05). CI runs the first two checks and their self-tests on the placed
netlist.

The four-state check found that the bench released the core before the ring
registers had taken their reset. From an unknown start the ring's crossing
request was then undefined while the core was already running, the core took
a stray replica write, and the full-load run on the netlist gave unknown
energies, which the report printer showed as zero. The ring guard now keeps
the core from taking a ring write until the ring has left its reset
(specification, Configuration ring), and the specification no longer asks
for a power-up order. The check reads the core's ring write register before
the traffic:

==============================  ================================  ==============================
Order, start                    Unknown samples before the guard  Unknown samples with the guard
==============================  ================================  ==============================
``core_early``, all X, RTL      20 of 3,253                       0 of 3,253
``ring_late``, all X, RTL       238 of 3,466                      209 of 3,466
``ring_late``, all X, netlist   not run                           209 of 3,466
``ring_late``, random, netlist  not run                           0 of 3,466 (three seeds)
==============================  ================================  ==============================

The ``ring_late`` order from an all-X start fails and is a listed miss
(``make xcheck-rtl XCHECK_ORDERS=ring_late`` shows it). The unreset ring's
request and the core's acknowledge are both unknown, and neither can reset
the other, so the core's write register stays unknown until the ring reset.
On the netlist that unknown write also reaches the core's state behind the
crossing, and the report of the later run is partly unknown
(``0013xX0010xxxxxx``). In silicon an unreset request can only fall, since it
rises only on ring bytes, and the core writes only on a rising edge, so
nothing crosses. The random starts show this for three seeds and do not prove
it. Seeds 1 and 3 start with the ring's request high, but the core
acknowledges it within two ``ring_clk`` cycles, before its own reset begins,
so no run leaves reset with a stale request still high. The control outputs
stay known in this order from every start.

Hand-off views
--------------

``make views`` writes what chip integration receives into ``build/flow/views/``.
It reads the final layout and the sign-off run of that layout, so it runs
after ``make signoff``. The netlist, GDS and parasitics are the signed-off
files themselves, and the LEF, the timing models and the SDC are written
from the routed database.

=============================  ================================================================
File                           Content
=============================  ================================================================
``biwa_ncm.gds``               the GDS that the sign-off configuration names
``biwa_ncm.v``                 the final netlist that the sign-off run wrote from the DEF
``biwa_ncm_{ss,tt,ff}.spef``   the sign-off run's parasitics of each corner
``biwa_ncm.lef``               abstract: signal pins on their layer and edge, obstructions over
                               the die on M1 to M8, VDD and VSS as pins on their M9 straps
``biwa_ncm_{ss,tt,ff}.lib``    timing model of the functional mode at each corner
``biwa_ncm_{func,shift}.sdc``  each mode's constraints as plain SDC
=============================  ================================================================

The handed-off SDC is generated by ``flow/handoff_sdc.tcl``. It reads the
mode's own SDC on the routed database with the sign-off parasitics of all
three corners loaded and writes the constraints back as plain SDC, with no
Tcl and no call to the sign-off command's helper. Port budgets count from
the mean clock arrival at the registers, so each port delay names a
register's clock pin as ``-reference_pin``: the one nearest the mean at all
three corners, within 0.1 ps on r15. The header lists the pin and its
arrival against the mean at each corner. The sign-off run chooses a pin at
each corner on its own, so its figures can differ from those of the
handed-off SDC by the pins' distance from the mean. In shift mode the case
analysis on ``scan_en`` is moved from the port to the 18,701 scan flop SE
pins that it reaches, and the 1,257 clock gates' test enables get a false
path from ``scan_en`` instead. OpenSTA passes no clock through a gate whose
test enable is held at 1, which left about 38,000 endpoints unclocked in a
plain session, with the mode's own SDC too.

Each timing model is written in a session of its own with only its corner's
libraries loaded, from the functional SDC without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every
arc. The writer's late clock-to-output values lie above flat timing of the
same session at the tables' own points, by 0.18 to 1.02 ps at SS and 0.05 to
0.60 ps at TT and FF on release 1.2, by nearly the same amount at every load
and clock slew of a table; its early values agree to 0.1 ps. So
``flow/handoff.tcl`` times every point of the clock-to-output tables flat in
the writer's session (the clock port's ramp at the table's slew, the output's
load at the table's capacitance less the pin's own) and
``scripts/views/retime_arcs.py`` writes those times into the tables, to
0.0001 ps. The writer leaves the on-chip variation off the clock-to-output
arcs, and so do these times, so ``scripts/views/derate_arcs.py`` then scales
them by the SDC's late (1.05) and early (0.95) derates, rounding once to
0.01 ps. The reset inputs ``rst_n`` and ``ring_rst_n`` get a
recovery arc against the propagated clock. Their bound of one period that
ignores clock latency has no Liberty form, so the parent must keep its own
``set_max_delay`` on them. The bounds between ``clk`` and ``ring_clk`` stay
inside the block and are not in the model.

The views check
~~~~~~~~~~~~~~~

``make views-check`` runs after ``make views`` and
``make views-check-selftest`` after that. Every line that the check prints
names its input files, and a part that can't run fails.

=====================  ====================================================================
Part                   What it holds
=====================  ====================================================================
``timing_SS``,         every setup, hold and clock-to-output arc (late and early) of the SS, TT
``timing_TT``,         and FF models against flat timing of the routed database with the same
``timing_FF``          corner's sign-off parasitics, within the tolerance below
``lef_*``              size against the DEF's die, every signal pin by name, layer, edge and
                       shape, VDD and VSS pins equal to the DEF's M9 straps with no M9
                       obstruction over them, and an obstruction over every other layer that
                       the DEF uses
``netlist_*``          the netlist byte-equal to the sign-off run's, that run's DEF equal to
                       the configuration's ``files.def``, the GDS equal to ``files.gds``, and
                       the netlist, its scan outputs taken off, proved equal to the RTL by the
                       equivalence tool (``views-equivalence``)
``sdc_MODE_CORNER``    each mode's SDC read in a fresh OpenSTA session on the handed-off netlist
                       and parasitics at SS, TT and FF: no message while reading, and nothing from
                       ``check_setup`` (unconstrained endpoints, unclocked registers, inputs
                       without delay, loops)
=====================  ====================================================================

Flat timing counts each input from an ideal clock edge with a delay of 0 and
each output against a delay of 0, with the two clocks asynchronous, as the
model does, and reads each arc off the worst path: for an input, the data
delay from the port less the clock delay from the clock port plus the
library's setup or hold time, and for an output, the delay from the clock
port. The model assumes a ramp at every input and a lumped load at every
output, so flat timing runs twice at each corner. The first run puts the
SDC's driving cell (``BUFx4_ASAP7_75t_L``) on every input and records the
slews that it gives at the ports. The second replaces the driver by ramps of
those slews, and this run is compared with the model, looked up at the same
slews and at the output pin's own capacitance plus the SDC's 10 fF.

The tolerance of each arc is derived from how the model is written and read,
and is the sum of three terms:

* 0.005 ps, because the model's values are printed to 0.01 ps;
* 0.0002 ps, because each flat figure combines four numbers read at
  0.0001 ps;
* the bound of the table's interpolation at the lookup point. The model
  interpolates linearly along each axis between its points. Delay and
  constraint tables change their slope in one direction over slew and load,
  so the slope inside an interval lies between those of the intervals on
  either side, and the error at x in [a, b] is at most
  ``|s - s_left| (x - a)`` and at most ``|s_right - s| (b - x)``, with s the
  interval's own slope. The check takes the larger of the two, for each axis
  on both neighbouring rows, and adds the axes. At a table point the term is
  0.

The driving cell against a ramp of the same slew is reported for the record
and is not part of the tolerance, since the parent's timer computes its own
driver into the model's pin capacitance.

Setup is compared in a third flat run. Paths from several inputs merge at
the same gates, so the setup of one input depends on the slews of the
others, which one Liberty arc cannot express. The model writer takes the
other inputs at their slew limit (``max_transition``, about 320 ps) when it
writes an input's setup arc, so the third run raises the late ramps of all
other data inputs to the model's limits and keeps the input's own ramp. The
check prints by how much setup falls with the other inputs at their ramps
instead. That is the model's pessimism toward a parent whose inputs are
faster, up to 0.89 ps at SS, 0.53 ps at TT and 0.54 ps at FF on the release
layout. Hold is not affected, since only the late ramps are raised.

The check was run on the layout that ``make signoff`` built from a clean
checkout of commit 668bd8d, the r15 design, and on that run's sign-off
results (``make views-write`` and ``make views-check`` with ``FLOW_BUILD``
and ``VIEWS_SIGNOFF`` set to that build). Each model has 610 arcs, and flat
timing finds the same 610.

==========  =======  ============  ==============  ==========================  ==============
Corner      Kind     Arcs          Outside         Largest difference (ps)     Tolerance (ps)
==========  =======  ============  ==============  ==========================  ==============
SS          setup    140           2               3.35 (``scan_in[7]``)       up to 3.46
SS          hold     138           0               0.23                        up to 3.48
SS          late     166           0               0.40                        up to 7.39
SS          early    166           0               0.54                        up to 6.79
FF          setup    140           8               2.35 (``scan_in[7]``)       up to 1.05
FF          hold     138           0               0.08                        up to 1.04
FF          late     166           0               0.37                        up to 3.26
FF          early    166           0               0.21                        up to 2.68
==========  =======  ============  ==============  ==========================  ==============

Before the clock-to-output arcs were derated, the same check found all 332
of them about 9 to 24 ps off at SS, and a slow model offered as the fast one fails 604
of 610 arcs. Behind the SDC's driving cells instead of ramps the arcs move by
up to 3.8 ps at SS, on ``scan_in[7]``. The LEF, netlist and equivalence parts
pass: 158 signal pins on their layer, edge and shape, 13 M9 straps in each
supply pin, and the handed-off netlist equal to the sign-off run's and to the
RTL. In the fresh OpenSTA session the handed-off SDC gives the sign-off
run's worst slack to within 1 ps:

=======  ======  ===================  ==================  ==================  ==================
Mode     Corner  Setup, handed off    Setup, sign-off     Hold, handed off    Hold, sign-off
=======  ======  ===================  ==================  ==================  ==================
func     SS      +39.3 ps             +39.3 ps            +24.2 ps            +24.7 ps
func     FF      +337.9 ps            +337.0 ps           +9.9 ps             +9.8 ps
shift    SS      +641.2 ps            +641.2 ps           +24.2 ps            +24.7 ps
shift    FF      +779.2 ps            +779.2 ps           +9.9 ps             +9.8 ps
=======  ======  ===================  ==================  ==================  ==================

The self-test fails all five damaged inputs, each for its own reason.

On r15 the check failed the setup arcs of ``scan_in[2]``, ``[3]``, ``[6]``
and ``[7]``, whose first cell lay 60 to 108 um inside the block: the model
was smaller than flat timing by up to 3.3 ps at SS and 2.3 ps at FF, and its
setup grew more slowly with the input slew. The flow now puts every input
port's buffer at its pin (``flow/port_buffers.tcl``). On the release layout
(run r20, commit 763c478) the check passes all 19 items: 610 arcs at SS and
610 at FF within their tolerance, the largest against its tolerance being
``ring_in[1]``'s setup at SS (+0.90 ps against 2.74 ps); 158 signal pins
and 13 M9 straps in each supply pin; the netlist, DEF and GDS equal to the
sign-off run's; the netlist equal to the RTL; and the handed-off SDC of both
modes read with no message and no unconstrained endpoint, giving the
sign-off run's worst slacks (setup +80.89 ps at SS, hold +10.96 ps at FF in
``func``). Its self-test failed its five damaged inputs again.

The TT model was added to the check afterwards, on the same release layout.
Its first run failed 13 TT setup arcs (``ring_in[0]`` to ``[5]``,
``cmd_data[30]`` and ``[31]``), the model being up to 0.86 ps larger than
flat timing against tolerances of 0.57 to 0.61 ps. Two effects add up there.
The model writes setup with the other inputs at their slew limits, which
accounts for about 0.5 ps on each of those arcs and is the reason for the
third flat run above. The rest is interpolation along the clock's slew axis.
At TT the clock ports' ramps (27.6 to 32.6 ps) fall between the model's table
points of 20 and 40 ps, where the root clock buffer's delay bends, so the
model's clock latency there is up to 0.34 ps low. At SS and FF the ramps lie
near table points. With the third run every TT arc passes, the largest
against its tolerance being ``ring_in[3]``'s setup (+0.36 ps against
0.58 ps), and the whole check passes 23 items on the release layout. TT hold
arcs come out up to 0.32 ps under flat timing, inside their tolerance.

On the release 1.2 layout (run r28) the check first passed 20 of its 23
items. Its equivalence run read only the synthesis libraries and stopped on
an RVT cell of the netlist; with the slow-corner libraries of all three
flavours (commit 0094e9a) it passes. The SS and FF models still miss their
tolerance on one clock-to-output arc, the late rise of ``scan_out[2]``: the
model is 0.556 ps slower than flat timing at SS against a tolerance of
0.517 ps, and 0.440 ps against 0.349 ps at FF (a second FF arc of the same
port is over as well). That port's buffer is a ``BUFx2`` that the leakage
stage moved to RVT. The other 609 arcs at SS and 608 at FF pass, every TT
arc passes, and so do the LEF, netlist, layout, GDS and SDC items. The cause
was the writer's late bias above. At the table points, with no interpolation,
the late rise table of ``scan_out[2]`` lay 0.73 ps (SS) and 0.48 ps (FF) above
flat timing before derating, at every load from 3.9 to 92 fF and every clock
slew. The interpolation along the load axis moved the figure by about
-0.1 ps only, toward flat timing; the lumped load on the port's resistive net
(820 ohm) is not the cause, since the bias is the same at 3.9 and at 92 fF;
and the derate and the check's lookup point (the clock's ramp, the pin's
3.89 fF plus 10 fF) agree with flat timing. With the tables timed flat, the models of release 1.2 pass all 610
arcs at SS, TT and FF: ``scan_out[2]``'s late rise is 554.960 ps against
555.173 ps flat at SS (tolerance 0.517 ps) and 293.607 ps against 293.676 ps
at FF (0.349 ps). The late arcs now come out 0.02 to 0.75 ps under flat
timing, as the early ones did before, from the interpolation along the clock
slew axis, inside their tolerance; the worst against its tolerance is
``scan_out[4]``'s late fall at SS (-0.304 ps against 0.377 ps) and at FF
(-0.237 ps against 0.291 ps). The self-test fails its five damaged inputs.

Open and not checked:

* The tolerance is wide where the model's load axis is sparse: up to 7.4 ps on
  the late arc of ``scan_out[1]`` at SS, whose difference is 0.29 ps. An
  error in the model smaller than that would pass there.
* The clock pins' tree and pulse-width arcs and the model of
  shift mode (none is written) are not compared, and ``scan_en`` and
  ``scan_mode``, which the functional mode holds, have no arcs. The reset
  inputs are compared as recovery arcs, not against their one-period bound.
* The worst hold slack at SS is 0.5 ps lower in a fresh OpenSTA session than
  in the sign-off run, on the same path inside the block, where the data
  arrives 0.6 ps earlier. The cause was not looked for.
* The LEF's pin access from the parent was not routed, and the views were not
  read into a parent design.
* ``make views-check`` needs a final layout and its sign-off run, so it is not
  in CI.
