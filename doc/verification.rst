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
when one is. The same checker asserts that a segment whose clock does not
pass an edge holds no window marker, lane enable or done (specification,
Clock gating). It runs the ``partial``, ``workload`` and ``alternate`` runs
on the RTL (about 30 s) and passes. Its self-test puts this mutant into a
copy of the group, where the bench still passes and the check fails in group
1. A second copy, whose segment clocks stop without waiting for the markers
in flight, leaves the first marker of a narrow pass inside segment 2 after a
wide pass, and the marker assertion fails in the ``workload`` and
``alternate`` runs. The ``partial`` run has no wide pass, so it cannot show
that fault.

Known weaknesses
----------------

* The ring clock runs at 2.3 ns in eleven runs to save time; only the
  ``workload`` run uses 10 ns.
* The two cases whose order the interface leaves free (a ring write against
  a RUN, a replica write into a slot in use) are not checked.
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
