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
a write it forwards byte 3 unchanged and sends the write to the core. Write
frames for this node must start at least eight ``ring_clk`` cycles apart;
closer ones can overrun the crossing, and the lost write sets ``overrun``.

Registers
---------

Register writes reach the staged configuration in the core. The run copies
gains, ``FSTEP``, ``SSS_OFFSET`` and the coefficient table when its RUN word
is taken. The configuration registers have no reset and must be written after
power-up. Reads return zero except for ``STATUS``.

=============  ======  =====  ================================================================
Address        Name    Dir    Bits
=============  ======  =====  ================================================================
0x00           GAINS   W      [3:0] Kt (timing shift), [7:4] Kf (frequency shift)
0x01, 0x02     FSTEP   W      half spacing of trial frequencies, low byte then high byte
0x03, 0x04     SSS     W      ``SSS_OFFSET``, 10 bits: low byte, then [1:0] of the high byte
0x10 + 2i,     COEF i  W      RSRP filter coefficient i (0 to 15), low byte at 0x10 + 2i,
0x11 + 2i                     high byte at 0x11 + 2i
0x40           RSEL    W      [7] memory (0 PSS, 1 SSS), [5:0] word address; clears the byte
                              position
0x41           RDATA   W      next byte of the replica staging word
0x7F           STATUS  R/W    [0] run in progress, [1] snapshot complete, [2] capture in
                              progress, [3] overrun, [4] core in reset; a write clears overrun
=============  ======  =====  ================================================================

``STATUS`` bits 0, 1, 2 and 4 are each synchronized from the core on their
own and may be up to four ``ring_clk`` cycles old.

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
Report back-pressure while passes must stream              No report is lost. Two report slots hold finished beams; a beam's
                                                           passes start only once it has a slot, so passes stall between
                                                           beams, never inside a pass.
Commands during a run                                      They wait: ``cmd_ready`` is low until the run ends.
Ring write to a replica during a run                       Written to the SRAM at once. A pass of the cell whose slot is
                                                           being written may see old or new words (order free); other
                                                           cells are not affected.
Ring write to the coefficient table, gains, ``FSTEP`` or   Staged at once; used from the next RUN on. The run in progress
``SSS_OFFSET`` during a run                                keeps the copy it took at its start.
Ring write and RUN at about the same time                  The order is free: the run takes the write only if it reached the
                                                           core before the RUN word was taken (40 ns after the frame's last
                                                           byte at the latest).
Window reaching past sample 0 or sample 16,383             Samples outside the snapshot read as zero.
CELL for a cell already in the list                        The new entry replaces the old one.
Core reset during a ring transfer                          The core keeps acknowledging; a write that reaches it in reset, or
                                                           at the fourth or fifth edge after the reset input rises, is
                                                           dropped, and none is repeated after the reset.
Ring reset during a ring transfer                          The frame is lost; a write already requested may or may not reach
                                                           the core (order free), and none is repeated.
Core out of reset before the ring has taken its reset      No write crosses while ``ring_rst_n`` is low. The core takes ring
                                                           writes from two to three ``clk`` cycles after the fourth
                                                           ``ring_clk`` edge after ``ring_rst_n`` rises, so a write frame
                                                           sent from that edge on is taken.
Core reset during a capture                                The capture ends and the snapshot-complete flag is cleared; later
                                                           samples are ignored until the next ``dfe_first``.
Core reset during a run                                    The run and its unsent reports are lost; updates already written
                                                           stay.
A transfer at a reset edge                                 Not taken at any edge at which its domain is in reset (ready and
                                                           valid outputs low); taken as usual from the fourth edge after the
                                                           reset input rises.
=========================================================  ===================================================================

Integration
-----------

The macro is one flat level, ``biwa_ncm``, with its pins on the edges that
face its neighbours: DFE on the west, the measurement controller on the east,
the ring on the north, clock, resets and scan on the south.

At power-up ``rst_n`` is held low for at least six ``clk`` rising edges and
``ring_rst_n`` for at least three ``ring_clk`` rising edges, with both clocks
running. The two resets may be asserted and released in either order. Ring
bytes are sent only once both domains are out of reset.

The scan ports are for the test controller; in mission mode ``scan_en`` and
``scan_mode`` must be tied low. The RTL ties ``scan_out`` low, while in the
layout each bit is the last flop of its chain, so in mission mode ``scan_out``
follows that flop and carries no meaning.
