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
Verilator's unknown-value settings. They have not been run on a netlist yet,
except by the power estimate, which runs ``workload``, ``idle`` and
``partial`` on the placed netlist.

Mutants
-------

The sign-off command's mutant check catches 27 of 30 mutants over all
modules and 16 of 20 in control logic (bars 26 and 14). Seven survive. Six of
them were read in the RTL and appear unable to change any port; this was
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
unreachable (see the specification's number formats).

Known weaknesses
----------------

* The ring clock runs at 2.3 ns in eleven runs to save time; only the
  ``workload`` run uses 10 ns.
* The two cases whose order the interface leaves free (a ring write against
  a RUN, a replica write into a slot in use) are not checked.
* On the netlist from an unknown (X) start, the full-load run fails with
  zero-energy reports in the four-state simulator, while it passes from
  random and all-zero starts; the cause is not found yet.
* Scan shift mode is not simulated yet.
