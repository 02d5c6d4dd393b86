Biwa-NCM verification
=====================

The testbench ``tb/tb_biwa_ncm.sv`` was written from the specification and
the interface description alone, with the bit-exact reference model in
``model/ncm_model_pkg.sv``. It compares every report, all 64 bits, with the
model, checks that no report is missing, repeated or out of order, and checks
the handshake and reset rules at the ports. Its twelve runs are named in
``design.json``; together they simulate in about 36 s at N = 40.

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
``ring_reset``      ``ring_rst_n`` alone in mid-frame and mid-run
``ring_config``     replica writes to an unused slot and gain and coefficient writes during a
                    run, ``STATUS``, overrun
``edges``           windows past sample 0 and past sample 16,383
``abort``           ``dfe_first`` in mid-run, and a RUN during a capture
``commands``        SEED, CELL replacing an entry, CLEAR, NOP and unknown opcodes, empty RUN,
                    single-cell runs
==================  ==============================================================================

All twelve runs pass on the RTL in the sign-off command's simulator and in the
four-state simulator, and from three random starts and from all ones with
Verilator's unknown-value settings. The sign-off command's gate-level check
runs them on the synthesized and the final netlist; the power script runs
``workload``, ``idle`` and ``partial`` on the final netlist.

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

Known weaknesses
----------------

* The ring clock runs at 2.3 ns in eleven runs to save time; only the
  ``workload`` run uses 10 ns.
* The two cases whose order the interface leaves free (a ring write against
  a RUN, a replica write into a slot in use) are not checked.
* No survivor of the mutant check is proved, so ``make mutant-proofs``
  fails and is not part of ``make test``. Each survivor rests on the
  argument given under Mutants.
* The ``segment_busy`` survivor is caught only by the segment-load check,
  which reads names inside the group and so runs on the RTL alone, with the
  ``partial``, ``workload`` and ``alternate`` runs. The sign-off command's
  draw still counts it as a survivor, since its bench also runs on the flat
  netlist. The marker assertion, too, runs on the RTL alone.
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
