Biwa-NCM design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed. Each
finding below is a case that breaks the plan, with its severity, the fix that
is now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusarg (``test=NAME``); the runs are listed in
``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pipeline register in the middle of the sample bus, with the replica
       chain left alone, makes lanes 15 and 16 test the same offset and
       reports an east-half peak one sample late.
     - rework
     - The sample is registered once at the group head and reaches every lane
       through a buffer tree; a later register on the bus takes a matching
       register in the replica chain.
     - ``test=peak_offsets``: a single peak at every lane offset 0 to N-1 of
       one pass, with the reported timing checked.
   * - R2
     - A mask loaded into every lane at the pass start opens lanes 16 to 31
       early after a 16-wide pass, and the SSS energies pair with the wrong
       lanes.
     - rework
     - The mask is held at the group head for the whole pass and each lane
       takes its bit with the window that reaches it (see also S1).
     - ``test=alternate``: tracking and reacquisition passes back to back,
       every report against the model.
   * - R3
     - No port shows a pass start, so the 600-cycle pass bound can't be
       measured.
     - blocks a target
     - The workload has a stretch of one-pass beams (window N by 4) with
       ``rpt_ready`` high; ``pass_cycles`` is the largest report spacing there.
     - ``test=workload`` prints ``FIGURE pass_cycles``; the sign-off goal
       ``bench_pass_cycles`` holds it to 600.
   * - R4
     - The reacquisition time at N = 24 was misstated as 0.73 ms.
     - minor
     - 128 x 11 x 558 cycles at 1.0625 GHz is 0.74 ms.
     - The pass schedule table of the specification.
   * - R5
     - Netlist simulations start the context SRAM at random, so tracking 32
       beams would first need about 147,000 cycles of reacquisition.
     - rework
     - The SEED command writes a beam's timing and frequency estimate.
     - ``test=partial``: 32 beams seeded and tracked with 16-by-2 windows.
   * - R6
     - A band's gate comes up closed in a gate-level start with a stale
       window bit, which the synchronous reset never clears.
     - rework
     - Every hand-placed gate is open while its domain is in reset; the group
       gate's enable is a register outside the band.
     - Gate-level runs from random and all-ones starts (sign-off's gatesim,
       24 of 24 in r12), and the four-state reset check on the RTL and the
       final netlist from an all-X start (``make xcheck``, r12).
   * - R7
     - A command offered at the edge where reset takes effect is handshaken
       and lost; samples and ring bytes near reset vanish without a rule.
     - rework
     - The specification names the entry and exit edges of each domain's
       reset, ready and valid outputs are low at every edge in reset, and
       what is dropped is stated.
     - ``test=core_reset`` and ``test=ring_reset``: each reset alone in
       mid-traffic, with a transfer at the entry edge and in the first cycle
       after the reset.
   * - R8
     - A capture during a run leaves the snapshot port no slack, so either a
       capture word or a stream sample is lost.
     - rework
     - Capture and passes never share the snapshot: a run waits for a capture
       in progress, and ``dfe_first`` during a run aborts it with every
       unreported beam flagged.
     - ``test=abort``: ``dfe_first`` in mid-run, and a RUN during a capture.
   * - R9
     - The cell and area estimate was too low (about 57,000, 68,000 and
       79,000 cells at N = 24, 32 and 40).
     - rework
     - The plan carries the itemized estimate; the outline comes from the
       measured area.
     - The first synthesis record in ``runs/`` and the utilization check of
       the flow.
   * - R10
     - Sizing N for 50,000 cells may pick N = 24, where partial load is 43 to
       46% of full load.
     - blocks a target
     - N is set nearest 50,000 cells, the partial-load ratio is estimated on
       the placed netlist at that N, and N is raised if it is over 40%.
     - The trial power estimate in ``runs/``, and the power script on the
       final netlist (``make power-ratios``: 39.8% on r10, runs/r12).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A mask bit that travels with the window gives every lane of a pass the
       same bit, since lane k samples at cycle k the bit that lane 0 sampled
       at cycle 0. In a 16-by-2 pass lanes 16 to 31 open, accumulate across
       the jump to the SSS samples, and double the clocked lanes.
     - rework
     - The group head holds the pass's N mask bits in a register loaded at
       the pass start and held for the pass. Lane k samples bit k when its
       window's first marker reaches it and keeps it to the window's end,
       and every lane has sampled before the register changes.
     - ``test=partial`` and ``test=alternate`` (16-wide passes next to full
       ones, every report against the model).
   * - S2
     - Reset asserted asynchronously into logic that uses it synchronously:
       a command taken just before the edge is lost, far registers miss the
       reset, and an SRAM write can be corrupted.
     - rework
     - Each domain's synchronizer is followed by two plain flops, so that
       assertion is synchronous too, and the ready and valid outputs are
       gated by that same reset.
     - ``test=core_reset`` and ``test=ring_reset``, with the resets changed
       between clock edges.
   * - S3
     - A core reset alone during a ring write makes the crossing repeat one
       write and lose later ones.
     - rework
     - The core's acknowledge is an unreset register that follows the
       synchronized request; a write happens only on the request's rising
       edge and only outside reset.
     - ``test=core_reset``: a ring write in flight across a core reset.
   * - S4
     - After a core reset in mid-capture, a run starts at once on a half-old
       snapshot and reports it as valid.
     - rework
     - A snapshot-complete flag, cleared by core reset and by ``dfe_first``
       and set when the last word is written; a run waits for it.
     - ``test=core_reset``: a RUN after a reset in mid-capture waits for a
       new complete snapshot.
   * - S5
     - With ``rpt_ready`` low for 2,000 cycles, passes keep streaming and a
       waiting report is overwritten.
     - rework
     - Tracking has two report slots; the scheduler reserves one before a
       beam's first pass and waits while none is free.
     - ``test=backpressure``.

Review of the changed sections
------------------------------

The sections on the configuration ring, replica writes, clocks and resets,
power-up, the interface's reset rules, lane timing, lane enables and the
segment clock gates were reviewed again after the ring guard and the segment
gates were added, from the requirements, the plan and those sections alone.
Each case was simulated on the RTL. None is a fault of the RTL, so every fix
is in the text. The directed cases run in ``make review-cases``, and
``make review-cases-selftest`` runs each on a faulty copy of the RTL, or on a
late ring reset, which must fail. Both are in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A segment that reopens takes the tail of the previous pass's SSS
       window (full, idle, 16 lanes, full), and lanes 16 to 39 would add a
       sample to old sums and raise done, since the text did not say the mask
       bit is cleared at a window's end.
     - rework if in the RTL; text only
     - The RTL already disarms a lane one edge after its last marker, and an
       unarmed lane neither accumulates nor raises done. The specification
       now says so, with the example.
     - ``review_segments``: full alone, 16 then full, full, 12 and 36, and two
       reacquisition beams back to back, every report against the model. A
       checker in every lane fails on accumulation or done without a first
       marker. It counted 56 to 96 last markers per group at unarmed lanes,
       masked lanes included, so the count does not single out the reopened
       segments. It fails on a lane that keeps its mask bit.
   * - C2
     - When a segment loads was not defined, ``live_3`` was not defined,
       "stream cycle" had two meanings and the band's closing rule was not
       given.
     - minor, text
     - Cycles are counted from cycle 0 in the lanes' frame. The segment loads
       in cycle -2 and runs from ``E_-1``, and the band enable is low from
       m' + N + 3 after a pass followed by idle.
     - ``review_segments``: the checker fails if a pass's first marker reaches
       a stopped segment that it uses. It measured the band closing in cycle
       633 after a full pass.
   * - C3
     - A ring reset pulse between two edges would let the release flag rise
       at e_r and reopen the guard early if the flag followed the synchronous
       reset alone.
     - rework if in the RTL; text only
     - The flag's D input is already the second synchronizer flop ANDed with
       the inverted reset. The specification now says so.
     - ``flag``: pulses of 2, 15 and 30 ns. The flag rises at e_r + 4 in
       each, the guard opens 1.1 to 1.6 ns later, and frames ending at e_a
       and e_a + 1 are dropped. It fails on a flag that follows the reset
       alone.
   * - C4
     - A ring reset first asserted after the core has left its reset leaves
       the ring unknown while the guard is open, and the core's write enable
       is unknown in four states.
     - rework, text
     - Both resets must be asserted at power-up, each for its number of edges
       of its own clock, and may be released in either order.
     - ``power_core_first`` and ``power_ring_first`` from an unknown start
       with both resets low at time 0: no unknown write strobe, no stray
       write. ``power_ring_late`` breaks the rule and fails, with 201 unknown
       write strobes.
   * - C5
     - The guard rule was stated six times and two ways of counting edges
       disagreed: the interface's "fourth edge" was e_r + 3, where ring bytes
       are dropped.
     - minor, text
     - Each rule is stated once in the interface, in port terms and with the
       bands where the order is free. The specification refers to it.
     - ``flag``: frames starting at e_r + 3 and e_r + 4. ``core``: a request
       first sampled at each edge from e_r + 2 to e_r + 6 and from e_a - 3 to
       e_a + 1. ``ring_fall``: ``ring_rst_n`` falling from 3 ns before to 4.5
       ns after the last byte's edge.
   * - C6
     - The core-reset list left out the groups' control state, so a marker
       could freeze in a stopped segment after a reset in mid-pass.
     - minor, text
     - The group control state is added to what a core reset clears.
     - ``review_core_reset``: resets in cycles 5, 300 and 560 of a full pass,
       then a 16-lane pass and a full pass against the model, with the
       segment-load check bound in. It fails on lanes whose markers have no
       reset.
   * - C7
     - The last segment's load 8 (s + 1) + 1 exceeds the band drain of N + 4
       when N mod 8 is 1 to 4.
     - minor, text
     - The RTL already loads min(8 (s + 1), N) + 1, and the text now gives
       that.
     - ``span``: every segment's load against the drain for N = 24 to 40. It
       fails on the uncut load at N = 25 to 28 and 33 to 36.
   * - C8
     - A pipeline register inside a band would need a matching register in
       the marker chain too, and then a longer drain.
     - minor, text
     - The rule now covers the marker chain and a load of 8 (s + 1) + 2
       beyond the register.
     - None, since no band has such a register.
   * - C9
     - The crossing's busy time was not given.
     - minor, text
     - A write frame six or more ring cycles after the previous one's last
       byte is taken, and one at five or fewer overruns. There is no free band
       at 941 ps.
     - ``spacing``: spacings of 4 to 8 cycles, five times each, with the
       writes and ``overrun`` checked. It fails on a node that does not wait
       for the acknowledge to fall.
   * - C10
     - Two departures from the plan were not recorded: the release flag
       crosses as a level, and the core's acknowledge has no reset.
     - minor
     - Recorded below. The flag's synchronizer is already an ``ncm_sync``.
     - The crossings are covered by ``core``, ``ring_fall`` and ``flag``.
       The sign-off crossings check was not run for this review.

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The plan asks for every crossing to be a four-phase handshake through
``ncm_sync`` with both sides reset to idle. Two crossings differ:

* The ring's release flag crosses to the core as a level through an
  ``ncm_sync`` that core reset clears. A level is enough because the flag
  only opens or closes the guard, and every write still needs its own
  handshake.
* The core's acknowledge of the ring request has no reset, so that a ring
  write in flight completes its handshake during a core reset instead of
  being repeated (S3).

The status bits from the core to the ring also cross as levels, each through
its own ``ncm_sync``.

A ring write during a core reset is acknowledged and dropped, and the reset
shows in ``STATUS`` through the sticky ``overrun`` bit: the core's lost flag,
which the reset sets and holds, crosses to the ring through an ``ncm_sync``
and comes back through another, a four-phase exchange of its own. No new
``STATUS`` bit was needed.

Review of the unit clock gates
------------------------------

The four unit gates of release 1.2 ("Biwa-NCM specification", Unit gates)
change the clock structure, so the RTL diff had an independent review
against the rules for hand-placed gates before it landed. Besides
reading it, the review proved each gated unit equal at its ports to the
unit without the gate (each gate taken as an enable of its registers, every
input free in every cycle, from a start of zeros), and ran every bench test
with an ungated copy of each unit beside the gated one, comparing every
output in every cycle after reset. Both found no difference. Two faulty
copies showed that the proof set-up finds a fault: the capture gate without
its reset term differs in cycle 3, and the energy gate without ``valid_4``
in cycle 8. The review read no netlist, so the clock tree, timing at the
gates, scan shift and the mutant check were left to the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A register behind a unit gate whose load condition is true while the
       enable is low would miss its edge. None was found: every load behind
       the write, sample and engine gates implies ``write_valid``,
       ``sample_valid`` or a state out of IDLE, and in the energy unit
       ``sss_2`` implies ``valid_2``, ``start_5`` implies ``valid_5`` and a
       store select bit is set only beside ``valid_2``. ``abort`` clears only
       registers that stay on the core clock.
     - none
     - None needed.
     - The unit-gate check in ``make loads``, which binds every load
       condition against its gate's enable into the runs ``partial``,
       ``workload`` and ``alternate``. Its self-test drops ``valid_5`` from
       the energy gate and must fail in ``peak_offsets`` and ``edges``.
   * - U2
     - With the reset term taken out of the capture's sample gate, all twelve
       bench runs still pass: ``core_reset`` streams samples in every cycle,
       so the gate is open at the first reset edge anyway. A reset that comes
       with ``capturing`` high and no sample in that cycle would leave the
       capture running, and the next sample without ``dfe_first`` would be
       stored at the old position.
     - low
     - The term is in the RTL. The gate check now also requires every unit
       gate to be open from the second cycle of a reset. A bench case that
       stops the samples before a reset in mid-capture would catch it too,
       but the bench is locked, so it waits for a later bench.
     - The gate check's reset property. Its self-test drops the term and must
       fail in ``partial`` with the bench passing.
   * - U3
     - An enable that depends on a port input or on another unit's
       combinational output would not settle a cycle ahead. All four are
       flops on ``clk`` or a compare of one (``engine_state``), and
       ``reset`` is the same synchronized signal that the other gates use.
     - none
     - None needed.
     - Read from the RTL. Sign-off times every gate's enable as a clock
       gating check (runs r27 and r28).
   * - U4
     - The 40 store gates now sit below the pipeline gate. While the parent
       is closed its output stays low, so the store gates' latches stay
       transparent with low outputs and pass no glitch, and the parent is
       open whenever a store select bit is set.
     - none
     - None needed.
     - The energy proof, the lockstep runs, and sign-off's clock checks on
       the layout (runs r27 and r28).
   * - U5
     - The reset terms of the write, pipeline and engine gates pass edges in
       reset to registers that have no reset, so losing them changes nothing
       at the ports.
     - none
     - Kept, so that every hand-placed gate is open in reset as the
       specification says.
     - The gate check's reset property.
   * - U6
     - A flop that loses its gate would lower the share behind gates. Every
       flop behind a unit gate already had an inferred gate, and keeps it.
     - none
     - None needed.
     - The figures check on the final layout (run r28).

Notes for the flow
------------------

These are not faults of the plan. The platform puts ICG and SDF cells on its
don't-use list, so the flow lifts them. The flow's SDC leaves ``scan_en``
free, because the timer passes no edge through an ICG whose enable or test
pin is held at 1, and shift hold would then not be repaired. The ASAP7 scan
flop has only QN, so chains invert at every stage, which the stitching and
the shift simulation allow for.

Review of the detection threshold
---------------------------------

The detection threshold of release 1.3 ("Biwa-NCM specification", Detection
threshold) changes the interface, so before any ECO work the change as
specified had a review of its own, from the specification, the interface
and the change alone, without the RTL. Cases were worked through it step by
step across resets, ring writes, runs and aborts, acquire and track modes,
and the report and context words, with the arithmetic recomputed. These came
out as specified: ``DETECT`` = 0 gives release 1.2's behaviour, a write
during a run takes effect at the next run, a ring reset alone leaves
``DETECT`` as it was, and the compare is exact at the threshold and one unit
of 2^19 below it, since M < ``DETECT`` x 2^19 is M[34:19] < ``DETECT`` and
both fit in 35 bits. The faults found are below. The bench cases are those
of the patched bench (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The core reset clears ``DETECT``, while the reset rules said that the
       configuration registers have no reset. After a mid-run reset, a
       controller that sends CELL and RUN as soon as ``cmd_ready`` rises has
       its RUN taken before any rewrite can reach the core, so the first run
       after every core reset tracks weak beams away, and a read of
       ``DETECT`` returns zero.
     - high
     - The change asks for the clear, so it stays. The interface now gives
       the outcome in its reset table (``DETECT`` takes zero with the
       domain's registers, a write is kept only from c = e_r + 4) and says
       that the controller writes ``DETECT`` again after every core reset,
       before its next RUN. Reads stay at zero, as the change specifies for
       every register but ``STATUS``. The controller learns of every core
       reset from ``overrun``, which every core reset sets (release 1.4),
       since ``STATUS`` bit 4 can miss a reset shorter than a ring cycle.
     - ``test=core_reset``: ``DETECT`` = 0xFFFF before a mid-run reset, CELL
       at e_r + 4 and RUN at e_r + 5, every track beam updates; a rewrite
       after that RUN is used by the next run. The check fails on the RTL
       without the clear. The same run shows ``overrun`` set after a 0.5 ns
       reset and after a long one with a ``STATUS`` write inside it, which
       fails on release 1.3's RTL.
   * - D2
     - A RUN taken between the two byte writes takes a mixed value: from
       0x0100 to 0x00FF with the low byte first, the run uses 0x01FF and
       holds a beam that both the old and the new value update.
     - medium
     - The bytes stay independent, as for ``FSTEP``, because the change
       asks for ``DETECT`` to be written like the other registers. The
       interface states the outcome (the bytes staged when the RUN word is
       taken) and that the controller writes both bytes before RUN.
     - ``test=ring_config``: low byte 0xFF over 0x0200 before RUN, so the run
       uses 0x02FF, with one beam held and one updated, against both whole
       values; the next run uses 0x05FF.
   * - D3
     - A hold cannot always be told from an update at the report port: with
       a seeded t = 1601 and an update to 1600, both report t[17:2] = 400,
       while the contexts differ.
     - medium
     - No held flag, because the change fixes the report format and every
       bit of the report is in use. The interface says that a hold shows
       only as timing and frequency fields that did not move.
     - The bench picks beams whose held and updated reports differ, and a
       run fails where they would be equal (``test=alternate``,
       ``test=edges``). Held contexts are checked through the next run.
   * - D4
     - M is at most 2^33, so every value above 0x4000 holds every track
       beam, and the steps at the low end are coarse.
     - low
     - The scaling of 2^19 stays, as the change specifies. The interface
       and the specification state that values above 0x4000 hold every
       track beam.
     - ``test=power_up``: ``DETECT`` = 0x4001,
       then a ring reset alone, then a run whose four track beams all hold
       and would update with ``DETECT`` at zero. A copy of the tracking unit
       that compares only ``DETECT``'s low 14 bits fails it
       (``make eco-mutants``, ``compare_low_14_bits``).
   * - D5
     - The filter restarts on acquire or on ``rsrp_valid`` = 0, and an
       implementation that took the same term for the hold rule would update
       a track beam that was just seeded.
     - low
     - The specification and the interface tie the rule to ``CELL[18]`` = 0
       alone. The RTL sets ``hold`` from the acquire bit only.
     - ``test=alternate`` (beam 12) and ``test=edges`` (beam 17): a seeded
       track beam under the threshold keeps its seeded timing and frequency
       and restarts its filter at M.
   * - D6
     - The change did not list the sentences that it contradicts.
     - low
     - The interface's register paragraph and table, its "When requests
       meet" table and its reset table, and the specification's run
       configuration, core-reset list and power-up paragraph now name
       ``DETECT``.
     - Text only.
