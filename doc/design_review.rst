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

Notes for the flow
------------------

These are not faults of the plan. The platform puts ICG and SDF cells on its
don't-use list, so the flow lifts them. The flow's SDC leaves ``scan_en``
free, because the timer passes no edge through an ICG whose enable or test
pin is held at 1, and shift hold would then not be repaired. The ASAP7 scan
flop has only QN, so chains invert at every stage, which the stitching and
the shift simulation allow for.
