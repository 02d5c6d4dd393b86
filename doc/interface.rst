Biwa-NCM interface
==================

This is what the DFE, the measurement controller, the configuration ring and
the test controller see of Biwa-NCM. Behaviour behind the ports, number
formats and the tracking equations are in the specification,
"Biwa-NCM specification".

Ports
-----

All core-side ports are sampled or launched on the rising edge of ``clk``,
and the ring ports on the rising edge of ``ring_clk``.

==================  =====  =====  =========  ======================================================
Port                Dir    Bits   Clock      Description
==================  =====  =====  =========  ======================================================
``clk``             in     1      .          core clock, 941 ps
``rst_n``           in     1      async      core reset, active low
``dfe_valid``       in     1      clk        a sample is present
``dfe_first``       in     1      clk        with ``dfe_valid``: sample 0 of a snapshot
``dfe_i``           in     8      clk        sample I, two's complement
``dfe_q``           in     8      clk        sample Q, two's complement
``cmd_valid``       in     1      clk        command word present
``cmd_ready``       out    1      clk        command word taken when both are high
``cmd_data``        in     32     clk        command word
``rpt_valid``       out    1      clk        report present
``rpt_ready``       in     1      clk        report taken when both are high
``rpt_data``        out    64     clk        report
``ring_clk``        in     1      .          ring clock, 10 ns
``ring_rst_n``      in     1      async      ring reset, active low
``ring_in_valid``   in     1      ring_clk   a ring byte is present
``ring_in``         in     8      ring_clk   ring byte
``ring_out_valid``  out    1      ring_clk   a forwarded ring byte is present
``ring_out``        out    8      ring_clk   forwarded ring byte
``scan_en``         in     1      clk        scan shift enable, 0 in ``func``
``scan_mode``       in     1      static     test mode, 0 in ``func``
``scan_in``         in     8      clk        scan chain inputs, chain 7 on ``ring_clk``
``scan_out``        out    8      clk        scan chain outputs, chain 7 on ``ring_clk``
==================  =====  =====  =========  ======================================================

Input budgets in ``func`` are 380 ps for the DFE and 420 ps for commands and
``rpt_ready``; outputs on the east edge have 470 ps. The ring ports have 4 ns
each way on ``ring_clk``. Every port has 40% of the 10 ns period in
``shift``. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output
drives 10 fF.

Both streams follow the usual valid and ready rules: a word is taken at an
edge where valid and ready are both high, and a valid report holds its data
until it is taken. The DFE port has no ready signal. The ring has none either.

Commands
--------

``cmd_data[31:28]`` holds the opcode.

=======  ========  ============================================================================
Opcode   Name      Fields
=======  ========  ============================================================================
0x0      NOP       none; the word is taken and ignored
0x1      SEED      [26:20] beam b (0 to 127), [17:0] timing t (Q14.4); followed by a second word
                   with [23:0] frequency f. Writes beam b's context: t, f, rsrp_valid = 0, F = 0
0x2      CELL      [27:23] cell c, [22:19] beam mask, [18] acquire, [17:10] W - 1, [9:8] F - 1,
                   [7:4] filter index; writes cell list entry c, replacing an earlier one
0x3      RUN       none; starts a run over the cell list
0x4      CLEAR     none; clears the cell list
others   .         taken and ignored
=======  ========  ============================================================================

Unused bits are ignored. The second word of a SEED is taken as data whatever
its upper bits hold. The controller must seed every beam before the first run
that lists it after power-up; the context SRAM is not cleared by reset.

``cmd_ready`` is high whenever the core is out of reset and no run is in
progress. It is low from the cycle after a RUN word is taken until the cycle
after the run's last report is taken, and it rises no later than eight cycles
after that.

Reports
-------

=========  ===========================================================
Bits       Field
=========  ===========================================================
[63:57]    beam b = 4 x cell + beam
[56]       aborted
[55:40]    timing t_new[17:2] (Q14.2 samples)
[39:24]    frequency f_new[23:8]
[23:20]    RSRP exponent e
[19:0]     RSRP mantissa F_new >> e
=========  ===========================================================

An aborted report has the beam number, bit 56 set and all other bits zero.
Reports leave in run order, one per listed beam.

Ring frames
-----------

A frame is four bytes, each marked by ``ring_in_valid``; bytes of one frame
may have idle cycles between them. A ring reset starts counting frames anew.

=====  ================================================================
Byte   Content
=====  ================================================================
0      hop count
1      [7] read (1) or write (0), [6:0] register address
2      reserved, forwarded unchanged
3      data
=====  ================================================================

The node forwards every byte on ``ring_out`` one ``ring_clk`` cycle later,
with byte 0 decremented by one (modulo 256). It takes a frame whose byte 0
arrives as zero. For a read it replaces byte 3 with the register's value; for
a write it forwards byte 3 unchanged and sends the write to the core.

The crossing is busy for five ``ring_clk`` cycles after the edge that takes a
write frame's last byte. The busy time counts from the last write frame sent
to the core, and a dropped frame does not extend it. A write frame whose last
byte comes six or more cycles after the previous write frame's last byte is
always taken. At five cycles or fewer after the last one sent to the core it
is always dropped and sets ``overrun``. With ``clk`` at
941 ps the round trip through the core ends well inside each ring cycle, so
there is no spacing at which the outcome is free. For example, back-to-back
write frames of four bytes each overrun, and frames with two idle cycles
between them are taken. A ``STATUS`` write is handled in the ring node. It is
never dropped, clears ``overrun`` at once and does not use the crossing.

``overrun`` tells the controller that writes may have been lost. Besides a
write frame dropped for its spacing, two events in the core set it: every
core reset, and an ``RDATA`` write that arrives while no replica word is
selected (see Registers). The core holds a flag for each such event until
the ring has seen it, and while the ring sees the flag, ``overrun`` stays
set and a ``STATUS`` write does not clear it. At a 10 ns ring clock:

* a ``STATUS`` read whose frame begins six or more ring cycles after core
  edge e_r + 3 of a core reset, or after the last byte of a dropped
  ``RDATA`` frame, shows ``overrun`` set, unless a ``STATUS`` write was taken
  after that point;
* a ``STATUS`` write taken while the core is in reset leaves ``overrun`` set,
  and one taken eight or more ring cycles after core edge e_r + 3, or after
  the dropped frame's last byte, clears it; in between it may leave it set.

After power-up ``overrun`` is set, and the controller clears it with a
``STATUS`` write.

Registers
---------

Register writes reach the staged configuration in the core. The run copies
gains, ``FSTEP``, ``SSS_OFFSET``, ``DETECT`` and the coefficient table when
its RUN word is taken. The configuration registers have no reset and must be
written after power-up, except ``DETECT``, which the core reset clears. The
controller learns of every core reset from ``overrun``. Reads
return zero except for ``STATUS``. A write to an address with no register
uses the crossing like any other write and changes nothing.

=============  ======  =====  ================================================================
Address        Name    Dir    Bits
=============  ======  =====  ================================================================
0x00           GAINS   W      [3:0] Kt (timing shift), [7:4] Kf (frequency shift)
0x01, 0x02     FSTEP   W      half spacing of trial frequencies, low byte then high byte
0x03, 0x04     SSS     W      ``SSS_OFFSET``, 10 bits: low byte, then [1:0] of the high byte
0x05, 0x06     DETECT  W      detection threshold, 16 bits unsigned, low byte then high byte;
                              cleared by the core reset (release 1.3)
0x10 + 2i,     COEF i  W      RSRP filter coefficient i (0 to 15), low byte at 0x10 + 2i,
0x11 + 2i                     high byte at 0x11 + 2i
0x40           RSEL    W      [7] memory (0 PSS, 1 SSS), [6] ignored, [5:0] word address;
                              clears the byte position and selects the word
0x41           RDATA   W      next byte of the replica staging word; dropped, and sets
                              overrun, while no word is selected (after a core reset)
0x7F           STATUS  R/W    [0] run in progress, [1] snapshot complete, [2] capture in
                              progress, [3] overrun: a write frame dropped for its spacing, a
                              core reset or a dropped RDATA write, [4] core in reset; a write
                              clears overrun (see Ring frames)
=============  ======  =====  ================================================================

``STATUS`` bits 0, 1, 2 and 4 are each synchronized from the core on their
own and may be up to four ``ring_clk`` cycles old. Bit 4 can miss a core reset
shorter than a ring cycle, and ``overrun`` does not.

``DETECT`` was added in release 1.3. In track mode (``CELL[18]`` = 0,
whatever the beam's ``rsrp_valid``), a beam whose peak energy M lies below
``DETECT`` x 2^19 keeps its timing and frequency, in its context and in its
report, while its RSRP filter updates as usual and sets ``rsrp_valid``. M is
the summed PSS and SSS energy that the filter takes, so the beam holds while
M[34:19] < ``DETECT``, and at M = ``DETECT`` x 2^19 it updates. Acquire mode
and aborted beams are not affected, and with ``DETECT`` = 0 every beam
updates, as in release 1.2. Since M is at most 2^33, any value above 0x4000
holds every track beam. A controller sees a hold in the report only as
timing and frequency fields that did not move, which an update that moves
t by less than four steps of 1/16 sample can give too. The two bytes are
staged on their own, like ``FSTEP``, so the controller writes both before it
sends RUN. After every core reset ``DETECT`` is zero until it is written
again.

When requests meet
------------------

=========================================================  ===================================================================
Case                                                       Outcome
=========================================================  ===================================================================
``dfe_first`` while passes read the snapshot               The run is aborted as the specification describes; the capture
                                                           starts at once. Capture and passes never share the snapshot.
RUN while a capture is in progress, or before any          The run waits for the snapshot-complete flag, with ``cmd_ready``
complete snapshot since reset                              low; then it runs on the new snapshot.
``dfe_first`` while a run waits for the snapshot           The capture restarts; the run keeps waiting.
``dfe_first`` at edge T + 1 after a RUN word taken at T    The capture restarts, and the run waits and then runs on the new
with the snapshot complete                                 snapshot. From T + 2 on, ``dfe_first`` aborts the run.
Report back-pressure while passes must stream              No report is lost. Two report slots hold finished beams; a beam's
                                                           passes start only once it has a slot, so passes stall between
                                                           beams, never inside a pass.
Commands during a run                                      They wait: ``cmd_ready`` is low until the run ends.
Ring write to a replica during a run                       Written to the SRAM at once. A pass of the cell whose slot is
                                                           being written may see old or new words (order free); other
                                                           cells are not affected.
Ring write to the coefficient table, gains, ``FSTEP``,     Staged at once; used from the next RUN on. The run in progress
``SSS_OFFSET`` or ``DETECT`` during a run                  keeps the copy it took at its start.
RUN between the two byte writes of ``DETECT`` (1.3)        The run takes the bytes staged when its RUN word is taken: with
                                                           the low byte written first, the new low byte and the old high
                                                           byte. The next run takes both new bytes.
Core reset after ``DETECT`` was written (1.3)              ``DETECT`` is zero after the reset, so a run whose RUN word is
                                                           taken before a new write reaches the core updates every beam.
                                                           The reset sets ``overrun``, which tells the controller to write
                                                           ``DETECT`` again.
Ring write and RUN at about the same time                  The order is free: the run takes the write only if it reached the
                                                           core before the RUN word was taken (40 ns after the frame's last
                                                           byte at the latest).
Window reaching past sample 0 or sample 16,383             Samples outside the snapshot read as zero.
CELL for a cell already in the list                        The new entry replaces the old one.
Core reset during a ring transfer                          The core keeps acknowledging, and a write that reaches it in reset
                                                           is dropped (see Resets and the ring crossing). None is repeated.
                                                           The reset sets ``overrun``. A replica stream that the reset cuts
                                                           loses the rest of its bytes: each ``RDATA`` write is dropped and
                                                           sets ``overrun`` until an ``RSEL`` write is taken, and no byte of
                                                           it lands in any word. Words completed before the reset stay.
Ring reset during a ring transfer                          The frame is lost. A write already requested is taken or dropped
                                                           as Resets and the ring crossing gives, and none is repeated.
Core reset during a capture                                The capture ends and the snapshot-complete flag is cleared; later
                                                           samples are ignored until the next ``dfe_first``.
Core reset during a run                                    The run and its unsent reports are lost. A beam whose report has
                                                           not been offered keeps its old context or has the whole update.
A transfer at a reset edge                                 See Resets and the ring crossing.
=========================================================  ===================================================================

Resets and the ring crossing
----------------------------

Each reset input is asynchronous and is counted in edges of its own domain's
clock. We call e_a the first rising edge after the input falls and e_r the
first rising edge after it rises. A pulse that falls and rises between two
edges has e_a = e_r. Edges are numbered from there, so the fourth edge after
the input rises is e_r + 3.

==========================================  ==================================================================
Event                                       Outcome
==========================================  ==================================================================
Domain registers                            Take their reset values at every edge from e_a + 2 to e_r + 3.
                                            Any pulse, even one between two edges, gives at least two.
Ports of the domain                         ``cmd_ready`` and ``rpt_valid`` (core) and ``ring_out_valid``
                                            (ring) are low from just after e_a + 1 until just after e_r + 3.
                                            DFE samples and ring bytes offered in that time are dropped.
                                            A transfer offered at e_r + 4 is taken as usual.
Ring frames after a ring reset              A frame whose first byte comes at e_r + 4 or later is taken. Bytes
                                            up to e_r + 3 are dropped, so a frame begun by then is lost and
                                            the controller starts a new one.
Ring write against a ring reset             A write frame whose last byte is taken at e_a or later is dropped.
                                            One whose last byte was taken more than one ``clk`` cycle before
                                            ``ring_rst_n`` fell is taken. In between the order is free.
Ring write against a core reset             Counted in ``clk`` edges of the core reset. Let c be the first
                                            ``clk`` edge after the ``ring_clk`` edge that takes the frame's
                                            last byte. The write is taken if c is e_a - 2 or earlier, or
                                            e_r + 4 or later, and dropped if c lies from e_a to e_r + 2. At
                                            c = e_a - 1 and c = e_r + 3 the order is free. Whatever the
                                            outcome, the reset sets ``overrun`` as Ring frames gives.
``DETECT`` against a core reset (1.3)       ``DETECT`` takes zero with the domain's registers. A write to it
                                            is kept only if c is e_r + 4 or later, and at c = e_r + 3 the
                                            order is free.
``RDATA`` against a core reset (1.4)        The reset leaves no replica word selected. An ``RDATA`` write
                                            kept as the ring write row gives is dropped, and sets ``overrun``,
                                            until an ``RSEL`` write is kept. Words completed before the reset
                                            stay, and a word that was still being filled is lost.
``overrun`` against a ring reset            A ring reset clears ``overrun``. Where a core reset overlaps it,
                                            or ``ring_rst_n`` falls less than eight ring cycles after core
                                            edge e_r + 3 or after a dropped ``RDATA`` frame's last byte, the
                                            value after both is free (the design sets it, and so it is set
                                            after power-up).
SEED against a core reset (1.4)             Counted by the ``clk`` edge that takes the SEED's second word. A
                                            SEED whose second word is taken at e_a or earlier writes beam
                                            b's whole context. One whose second word is taken at e_a + 1,
                                            the last edge at which ``cmd_ready`` is high, writes nothing.
Tracking update against a core reset (1.4)  A beam whose report has not been offered keeps its old context
                                            or has the whole update (t, f, F and ``rsrp_valid``), never part
                                            of it.
==========================================  ==================================================================

The guard that gives these outcomes is described in the specification
("Biwa-NCM specification", Configuration ring).

At power-up both reset inputs must be asserted, ``rst_n`` for at least six
``clk`` rising edges and ``ring_rst_n`` for at least three ``ring_clk``
rising edges, each with its clock running. The simplest way is to hold both
low from power-on. Once both have been asserted, they may be released in
either order. A ring reset that is first asserted after ``rst_n`` has been
released is outside this rule: the ring's registers are then unknown while
the core already takes ring writes. Ring bytes are sent only once both
domains are out of reset.

Integration
-----------

The macro is one flat level, ``biwa_ncm``, with its pins on the edges that
face its neighbours: DFE on the west, the measurement controller on the east,
the ring on the north, clock, resets and scan on the south.

The power-up sequence of the two resets is given in Resets and the ring
crossing.

The scan ports are for the test controller; in mission mode ``scan_en`` and
``scan_mode`` must be tied low. The RTL ties ``scan_out`` low, while in the
layout each bit is the last flop of its chain, so in mission mode ``scan_out``
follows that flop and carries no meaning.
