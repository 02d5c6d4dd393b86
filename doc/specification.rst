Biwa-NCM specification
======================

Biwa-NCM keeps up to 32 neighbor cells of a 5G handset modem in sync during
connected mode, with up to four SSB beams each, 128 beams in all. In every
measurement gap the DFE writes a 16,384-sample snapshot into four SRAMs. The
measurement controller then sends a cell list and a RUN command. A scheduler
walks every listed beam through a window of timing and frequency hypotheses
around the beam's stored estimate. Four derotator groups correlate the
snapshot against sign-quantized PSS and SSS replicas, an energy unit finds the
beam's peak, and a tracking unit updates the beam's timing, frequency and RSRP
and emits one 64-bit report per beam.

The block is one flat hard macro in ASAP7, timed at 941 ps (1.0625 GHz) at the
SS corner (0.63 V, 100 C). The ports, registers, command set and report
format are in "Biwa-NCM interface"; this document gives the behaviour, the
number formats and the structure.

The only ideas taken from the reference documents are that idle datapaths are
not activated and that clocks are gated at a fine grain ("A 195mW,
9.1MVertices/s Fully Programmable 3D Graphics Processor for Low Power Mobile
Devices", sections I and II.A).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - capture
     - ``ncm_capture``
     - assembles 16 samples into a 256-bit word and writes it to its bank
   * - snapshot
     - ``ncm_snapshot``
     - four snapshot SRAMs, the capture write port, the sample read stream
   * - scheduler
     - ``ncm_scheduler``
     - commands, cell list, seeding, run control, beam walk, pass descriptors
   * - replica feed
     - ``ncm_replica``
     - two replica SRAMs, replica writes, the replica bit stream
   * - derotator
     - ``ncm_derotator``
     - 24-bit NCO, 10-bit cosine and sine, complex multiply, rounding
   * - lane
     - ``ncm_lane``
     - one timing hypothesis: PSS and SSS accumulation
   * - group
     - ``ncm_group``
     - one derotator, N lanes, the lane chains, the group result bus
   * - energy
     - ``ncm_energy``
     - PSS and SSS energies, the PSS energy store, peak search per beam
   * - tracking
     - ``ncm_tracking``
     - timing and frequency loops, RSRP filter, context SRAM, report slots
   * - ring node
     - ``ncm_ring``
     - the 8-bit configuration ring node on ``ring_clk``
   * - configuration
     - ``ncm_config``
     - core-side configuration registers and the ring crossing's core side
   * - wrappers
     - ``ncm_sram_*``, ``ncm_clock_gate``, ``ncm_sync``, ``ncm_reset_sync``
     - every SRAM, clock gate and synchronizer instance

The top module is ``biwa_ncm`` with one parameter, ``LANES`` (N, the lanes per
group). N may be 24 to 40. The hard macro uses N = 40: no value in that range
met the partial-load power limit in the trial estimates, and 40 came nearest.

Snapshot
--------

A snapshot holds 16,384 samples, indices 0 to 16,383, of 8-bit two's
complement I and Q at 7.68 Msps. Sample j is stored in word j / 16 at lane
position m = j mod 16, with I in bits [16m+7:16m] and Q in bits
[16m+15:16m+8]. Word w (0 to 1,023) lives in bank w[9:8] at address w[7:0],
so each bank holds one contiguous quarter of the snapshot.

A capture starts with a sample that has both ``dfe_valid`` and ``dfe_first``
high, which is sample 0. Every later sample with ``dfe_valid`` high is the
next sample, back to back or with gaps, up to sample 16,383. Samples after
that, and samples with no capture in progress, are ignored. ``dfe_first`` with
``dfe_valid`` high during a capture starts a new capture at sample 0.
``dfe_first`` without ``dfe_valid`` has no effect.

The capture assembles 16 samples into a word register and writes the word in
the cycle after its sixteenth sample. The write port is always free then,
because passes never read during a capture.

The core keeps a snapshot-complete flag. Core reset and every capture start
clear it, and it is set when word 1,023 has been written. A run starts its
passes only while the flag is set and no capture is in progress. This stops a
run from using a half-old snapshot after a reset in mid-capture.

Pass schedule
-------------

Windows and passes
~~~~~~~~~~~~~~~~~~

A beam's window has W timing offsets (1 to 256) and F trial frequencies (1 to
4), both from the beam's cell list entry. The window starts at

    t_start = floor(t / 16) - floor(W / 2)

where t is the beam's timing estimate (unsigned Q14.4 samples, see Number
formats). t_start is a signed sample index and may be negative.

The window is covered by P = ceil(W / N) passes. Pass p (0 to P-1) tests the
offsets base_p = t_start + p * N up to base_p + W_p - 1, with W_p = min(N, W -
p * N), at all F frequencies. Offset base_p + k is lane k of each group, and
frequency f_g is group g. Lanes k >= W_p and groups g >= F are masked in that
pass: they are clock gated, their inputs are held at zero, and their results
are ignored.

Stream
~~~~~~

A pass streams 2 (255 + W_p) samples. The first 255 + W_p are the PSS part,
stream cycles c = 0 to 254 + W_p, with samples base_p + c. The SSS part
follows directly, with samples base_p + S + c for c = 0 to 254 + W_p, where S
is the SSS offset (configuration register ``SSS_OFFSET``, normally 548: two
symbols of 274 samples at 30 kHz and 7.68 Msps). A sample index below 0 or
above 16,383 reads as zero, so windows may reach past either end of the
snapshot.

=================================  ======================  =================  =============================
Lanes per group N                  Cycles per pass         Passes per beam    Full reacquisition,
                                   2 (255 + N)             (W = 256, F = 4)   128 beams at 1.0625 GHz
=================================  ======================  =================  =============================
24                                 558                     11                 0.74 ms
32                                 574                     8                  0.55 ms
40                                 590                     7                  0.50 ms
=================================  ======================  =================  =============================

The last pass of a 256-offset window is narrower when N does not divide 256
(16 offsets at N = 24 and N = 40), and takes 2 (255 + 16) = 542 cycles. The
reacquisition times above count every pass as a full one, so they are upper
bounds. A tracking window of 16 by 2 is one pass of 542 cycles on lanes 0 to
15 of groups 0 and 1.

Passes of one run stream back to back, across beams too, with no idle cycle
between them, as long as a report slot is free (see Reports). The pipeline
fill (SRAM read, sample select, derotator) is paid once at the start of a run.
The throughput goal, one pass in at most 600 cycles, is measured at the report
port: in a stretch of beams whose window is exactly N by 4 (one pass each)
with ``rpt_ready`` high, consecutive reports are at most 600 cycles apart.
With back-to-back passes they are 2 (255 + N) cycles apart: 574 at N = 32.

Lane timing
~~~~~~~~~~~

Cycles of a pass are counted in the lanes' frame. Cycle 0 is the cycle in
which lane 0 holds the pass's first marker and replica bit 0, E_x is the edge
that ends cycle x, and the pass of width W_p lasts m' = 510 + 2 W_p cycles, so
the next pass's cycle 0 is this pass's cycle m'. In stream cycle c of a part,
every lane of group g receives the derotated sample y_g(c), registered once at
the group head and broadcast through a buffer tree. The replica bits travel
lane to lane through a register chain, so lane k receives replica bit n in
cycle c = k + n and accumulates

    A_k = sum over n = 0..255 of y_g(k + n) * conj(r(n))

starting k cycles after lane 0. If the sample bus ever takes a pipeline
register inside a band, the replica chain and the marker chain each take a
matching register at the same lane boundary, so every lane keeps its offset.
A marker then takes one cycle more to leave each segment beyond that
boundary, so those segments' counters load 8 (s + 1) + 2 instead of
8 (s + 1) + 1 (see Segment clock gates). No band has such a register today.

Lane k finishes its PSS sum in cycle 255 + k and starts its SSS sum in cycle
255 + W_p + k of the pass, so each lane has W_p - 1 idle cycles between the
two sums. Each lane hands its sum to the group result bus in the cycle after
it finishes, lanes in order, one per cycle. The SSS readout of a pass
overlaps the first cycles of the next pass, whose lanes start their PSS sums
at least W_p cycles later.

Lane enables and the mask
~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has a chain of one-bit registers beside the replica chain that
carries the accumulate window (1 for the 256 cycles of each part) and its
first-cycle and last-cycle markers, one lane per cycle. The pass's mask is
held as N bits in a register at the group head, loaded when the pass starts
at the head and held for the whole pass. A lane arms at the edge that takes a
window's first marker, with mask bit k as its enable, and disarms at the edge
after the one that takes the window's last marker, which is the edge that
raises done. So a lane takes the mask of the pass whose window it is in, and
the bit is cleared at every window's end. An unarmed lane ignores the last
markers that pass through it: it does not accumulate and raises no done.

The window chain runs through every lane of a running segment, masked or not
(see Clock gating for the segments that stop), so the SSS window of a short
pass reaches lanes W_p to N-1 after the next pass has begun where their
segments run. Those lanes sampled a zero mask bit when that window arrived,
and the last lane samples its SSS mask bit in cycle 254 + W_p + N, before the
next pass starts in cycle m'. A short pass followed by a wide one therefore
never opens a lane early, and lanes beyond a short window stay closed.

A segment that reopens can receive only the tail of a window whose first
marker it dropped while stopped. For example, after a full pass, idle, and a
16-lane pass followed by a full one, segments 2 to 4 reopen in cycle m' - 1,
when lane 15 holds the 16-lane pass's SSS last marker. Lanes 16 to 39 take it
in cycles 542 to 565, but they disarmed at the end of the full pass, so they
neither accumulate nor raise done. The last lane's SSS sum ends in the last
cycle of the pass.

A mask bit that travelled down the chain with the window would give every
lane of a pass the same bit, since lane k samples in cycle k the bit that
lane 0 sampled in cycle 0. A window bit simply ANDed with the head register
would take the next pass's mask for the tail of a short pass's window. The
head register with a per-lane sample at the first marker avoids both.

Hypothesis order and the peak
-----------------------------

The energy of hypothesis (pass p, lane k, group g) is

    E = A_I,PSS^2 + A_Q,PSS^2 + A_I,SSS^2 + A_Q,SSS^2

The beam's peak is the hypothesis with the largest E over all its passes.
Among equal energies the one with the lowest timing offset wins, and among
those the lowest group. The peak position is p_peak = base_p + k (a signed
sample index) and the peak group g_peak. The peak energy E_peak is the
measurement M of the RSRP filter.

Number formats
--------------

Samples, replicas and the derotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Snapshot samples are 8-bit two's complement I and Q. A replica sample r(n) is
a pair of sign bits: bit value 0 means +1 and 1 means -1, for I and Q.

The NCO of group g adds the trial frequency f_g (24 bits, two's complement,
in units of 2^-24 cycles per sample) to a 24-bit phase every stream cycle,
starting from phase 0 in cycle 0 of each part:

    phase(c) = (c * f_g) mod 2^24

The top ten bits i = phase[23:14] index the cosine and sine tables

    C(i) = round(511 * cos(2 pi i / 1024))
    S(i) = round(511 * sin(2 pi i / 1024))

rounded to the nearest integer (no entry is a tie), 10-bit two's complement,
-511 to 511. The derotated sample is x * exp(-j theta):

    v_I = x_I * C + x_Q * S
    v_Q = x_Q * C - x_I * S
    y   = saturate8((v + 256) >> 9)      (arithmetic shift, that is, rounded half up)

where saturate8 clamps to -128..127. The tables are generated by
``scripts/gen_sincos.py`` into ``rtl/ncm_sincos_table.sv``.

Lane accumulators
~~~~~~~~~~~~~~~~~

The lane product with the conjugate replica is

    I part: y_I * r_I + y_Q * r_Q
    Q part: y_Q * r_I - y_I * r_Q

Each part lies in -256..256 (for example -128 * -1 + -128 * -1 = 256), and a
sum of 256 of them lies in -65,536..65,536. The accumulators are therefore 18
bits, two's complement, and never overflow.

Energies
~~~~~~~~

A lane product y * conj(r) has a magnitude of at most 128 * sqrt(2) * sqrt(2)
= 256, so a part's squared magnitude A_I^2 + A_Q^2 is at most (256 * 256)^2
= 2^32 and the sum of PSS and SSS energies at most 2^33. The PSS energy store
holds 34 bits a hypothesis and the summed energy is carried in 35 bits, one
bit more than the bound needs, so the filter's clamp at 2^35 - 1 below never
acts.

Beam context
~~~~~~~~~~~~

=====================  =========================================  ================================  ================
Field                  Format                                     Range                             Context bits
=====================  =========================================  ================================  ================
timing t               unsigned Q14.4 samples, 18 bits            0 to 16,383.9375                  word 2b [17:0]
frequency f            two's complement, 24 bits, NCO units       wraps modulo 2^24                 word 2b [41:18]
filtered RSRP F        unsigned, 35 bits, energy units            0 to 2^35 - 1                     word 2b+1 [34:0]
rsrp_valid             1 bit                                      F holds a filtered value          word 2b+1 [35]
=====================  =========================================  ================================  ================

Beam b's context is words 2b and 2b + 1 of the context SRAM; the other bits
are written as zero.

Tracking
--------

Trial frequencies
~~~~~~~~~~~~~~~~~

With F frequencies and the half spacing ``FSTEP`` (16 bits unsigned), the
trial frequency of group g is

    e_g = (2g - F + 1) * FSTEP
    f_g = (f + e_g) mod 2^24

so F = 4 gives -3, -1, +1, +3 half steps around the estimate, F = 2 gives -1
and +1, F = 3 gives -2, 0, +2 and F = 1 the estimate itself.

Timing and frequency loops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loops are first order with power-of-two gains 2^-Kt and 2^-Kf (register
``GAINS``; shifts are arithmetic, rounding toward minus infinity). In track
mode:

    e_t   = 16 * p_peak - t                       (signed)
    t_new = clamp(t + (e_t >>> Kt), 0, 2^18 - 1)
    f_new = (f + (e_g_peak >>> Kf)) mod 2^24

In acquire mode the gains are bypassed:

    t_new = clamp(16 * p_peak, 0, 2^18 - 1)
    f_new = (f + e_g_peak) mod 2^24

Detection threshold
~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the register ``DETECT`` (16 bits unsigned). In track mode a
beam whose peak energy M lies below ``DETECT`` x 2^19 keeps its loops:

    t_new = t,  f_new = f         if M < DETECT * 2^19

M is the summed PSS and SSS energy that the RSRP filter takes. A beam that
has faded into noise would otherwise follow the strongest noise hypothesis of
its passes and walk its estimate away within a few measurement gaps. The RSRP
filter updates as usual, restarting at F_new = M when ``rsrp_valid`` is 0, and
the update sets ``rsrp_valid``. Track mode is ``CELL[18]`` = 0 alone, so a
beam that was just seeded holds its seeded timing and frequency too. Acquire
mode ignores ``DETECT``, aborted beams are reported as before, and with
``DETECT`` = 0 every beam updates. Because the threshold's low 19 bits are
zero, the test is M[34:19] < ``DETECT``. The tracking engine makes it in its
PREPARE state into a register of its own, and the timing and frequency
updates take t and f where it is set. M is at most 2^33 (see Energies), so
values above 0x4000 hold every track beam.

Layer-3 RSRP filter
~~~~~~~~~~~~~~~~~~~

The filter is F_new = (1 - a) F + a M, with a taken from the 16-entry
coefficient table ``COEF`` by the cell's filter index. Each entry is 16 bits
unsigned with a = COEF / 2^15, so 32,768 is a = 1 (3GPP's coefficient k = 0)
and 16,384 is a = 1/2 (k = 4). The controller loads the table with
a = 2^(-k/4) for the coefficients it uses:

    F_new = clamp(F + ((COEF * (M - F) + 2^14) >>> 15), 0, 2^35 - 1)

where M - F is a signed 36-bit difference and the product is 52 bits. In
acquire mode, or when rsrp_valid is 0, the filter restarts: F_new = M. Every
update sets rsrp_valid.

Reports
-------

Every beam of a run gets exactly one report, in run order (see Runs). The
report carries the updated estimates, with the RSRP in a short floating-point
form: exponent e = max(0, bitlen(F_new) - 20) and mantissa F_new >> e, where
bitlen is the position of the highest set bit plus one. The exponent is at
most 15 since F_new has 35 bits. The format is in the interface description.

Tracking holds two report slots. The scheduler reserves a slot before it
starts a beam's first pass and waits while none is free; the slot is freed
when its report is taken. So a stalled report port holds back passes instead
of losing results. With ``rpt_ready`` high the slots never stall the passes,
since a beam's report is ready at most 45 cycles after its last pass has
streamed, while the next beam's passes take at least 512 cycles.

Runs
----

A run is started by a RUN command and covers the cell list at that moment.
Cells are taken in ascending cell number, and within a cell the beams in its
beam mask in ascending order; beam b of cell c is context beam 4c + b. For
each beam the scheduler reads its two context words, runs its passes, and
tracking writes the two updated words and fills the report.

While a run is in progress, from the cycle after the RUN word is taken until
the run's last report is taken, ``cmd_ready`` is low, so commands wait. The
configuration that the run uses (gains, ``FSTEP``, ``SSS_OFFSET``, ``DETECT`` and the
coefficient table) is copied from the staged registers when the RUN word is
taken, so ring writes during a run take effect at the next run. A run whose
list is empty ends at once with no report. A list in which no entry has a
beam mask bit set is empty. At the end of every run the cell list is cleared.

A RUN that is taken while a capture is in progress, or before a snapshot is
complete, waits until the snapshot-complete flag is set.

Abort
~~~~~

``dfe_first`` with ``dfe_valid`` high while a run still has passes to stream
aborts the run, because the DFE has no back-pressure. The pass in flight is
discarded: it runs to its end on zero samples, since snapshot reads stop as
the capture starts, and its results are ignored. A beam whose peak has
reached the tracking unit before the abort is completed as usual, with its
context update and its normal report. Every other beam of the run gets a
report flagged as aborted, in run order, and its context is left as it was.
Which beam is the first aborted one depends on the cycle of ``dfe_first``.
The new capture then proceeds as usual.

Once the run's last pass has streamed, ``dfe_first`` only starts the capture
and the run completes normally. While a run is still waiting for a snapshot,
``dfe_first`` only restarts the capture, and the run keeps waiting. A run
whose list is empty ends at once, even before any snapshot is complete.

With the RUN word taken at edge T and the snapshot complete, a ``dfe_first``
taken at T + 1 restarts the capture, and the run waits and then runs on the
new snapshot. From T + 2 on, ``dfe_first`` aborts the run. For a run waiting
on a capture whose sample 16,383 is taken at edge X, ``dfe_first`` at X + 1
or X + 2 restarts the capture and the run keeps waiting. From X + 3 on,
``dfe_first`` aborts the run.

Configuration ring
------------------

The configuration arrives on an 8-bit register ring clocked by ``ring_clk``
(100 MHz, asynchronous to ``clk``). The ring node forwards every frame with
one cycle of delay, takes the frames addressed to it, and passes each register
write to the core through a four-phase request and acknowledge handshake. The
request carries a 7-bit address and a data byte that the ring side holds
stable until the acknowledge is seen. The frame format and register map are in
the interface description.

The core side of the crossing synchronizes the request with two flops. Its
acknowledge is a plain register without reset that follows the synchronized
request, also during a core reset. The core performs a write only on a rising
edge of the synchronized request, only outside reset and only while the ring
guard is open. A write that reaches the core while it is in reset is therefore
acknowledged and dropped, and an old request that is still high after a core
reset is not taken as a new one. The reset itself tells the ring, through the
lost flag below, so the drop shows in ``overrun``.

The ring guard keeps the core from taking a request that the ring registers
have not yet reset. The ring's reset synchronizer has a third flop, the release
flag, which its reset input clears asynchronously. Its D input is the second
synchronizer flop ANDed with the inverted domain reset, so the flag stays low
for any pulse length until it rises at ring edge e_r + 4, one edge after the
ring's synchronous reset falls. The core synchronizes the flag with an
``ncm_sync`` that core reset clears, so a core in reset or just out of it
takes the ring to be in reset. The guard is open while the synchronized flag
is high. It closes two or three ``clk`` edges after ``ring_rst_n`` falls,
which is known at once even when the ring registers are not, and opens two or
three ``clk`` edges after ring edge e_r + 4. A write is taken when the core
first samples its request before it samples the flag low, and from core edge
e_r + 4 on after a core reset. The outcomes at the ports are given in the
interface ("Biwa-NCM interface", Resets and the ring crossing).

Note that the flag crosses as a level, not as a four-phase handshake, and the
core's acknowledge has no reset. Both depart from the plan and are recorded in
the design review.

The guard was added after the RTL freeze, because the four-state check found
a stray replica write when the core ran beside an unreset ring ("Biwa-NCM
verification", Gate level). Until then the integrator had to hold the core in
reset until the ring registers had taken theirs.

The ring side waits for the acknowledge to fall before it raises a new
request. A write frame that completes while the crossing is still busy is
dropped, and the sticky ``overrun`` bit of ``STATUS`` is set. The spacing
that is always taken is given in the interface (Ring frames). A write
reaches the core's registers within 40 ns of its frame's last byte.

The core tells the ring of the writes that it loses through a lost flag
(``u_config.ring_lost``), a register that every core reset sets and holds,
and that an ``REPLICA_DATA`` write with no word selected sets (see Replica
writes). The ring synchronizes the flag with an ``ncm_sync`` without reset
and holds ``overrun`` set at every edge at which it sees the flag, whatever
frame arrives, so a ``STATUS`` write then leaves it set. The ring's copy goes
back to the core through another ``ncm_sync``, and the flag falls once the
core is out of reset, sees the copy and has its ring guard open again. The
flag therefore covers the writes that the guard drops just after a core
reset, and a flag raised during a ring reset waits until the ring is out of
it. The ring sees the flag within three of its edges, and its copy falls
within three edges after the flag does, which gives the bounds of the
interface (Ring frames). ``STATUS`` bit 4, the core's reset level
synchronized on its own, can miss a reset shorter than a ring cycle, while
the flag cannot.

Replica writes
~~~~~~~~~~~~~~

``REPLICA_SEL`` chooses the memory (PSS or SSS) and the word address and
clears the byte position. A core reset leaves no word selected, and until a
``REPLICA_SEL`` write is taken, each ``REPLICA_DATA`` write is dropped and
sets the lost flag, so the rest of a stream that a core reset cut lands in
no word and shows in ``overrun``. Each ``REPLICA_DATA`` write puts a byte into the
staging word at the next position, byte 0 into bits [7:0]. The 32nd byte
completes the word, which is written to the SRAM in the next cycle that the
replica feed does not read that SRAM (within two cycles), and the word
address then advances by one, so 64 writes load one cell slot. From word 63
the address wraps to word 0 of the same memory. Cell slot c
holds samples 0 to 127 of its replica at word 2c and samples 128 to 255 at
word 2c + 1. Sample n = 128 (w mod 2) + m of a word has its I sign at bit 2m
and its Q sign at bit 2m + 1.

Replica words are written as they complete, during a run too. A pass of a
cell whose slot is being written may use old or new words: the order is free.
Passes of other cells are not affected.

Clocks, resets and modes
------------------------

==============  ==========================================  ========================================
Name            Kind                                        Value
==============  ==========================================  ========================================
``clk``         core clock                                  941 ps in ``func``, 10 ns in ``shift``
``ring_clk``    ring clock, asynchronous to ``clk``         10 ns in both modes
``rst_n``       core reset, active low                      asserted asynchronously into the synchronizer
``ring_rst_n``  ring reset, active low                      the same, on ``ring_clk``
``func``        main mode                                   ``scan_en`` = 0, ``scan_mode`` = 0
``shift``       scan shift                                  ``scan_en`` = 1, ``scan_mode`` = 1
==============  ==========================================  ========================================

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

Each domain has its reset synchronizer (``ncm_reset_sync``: two flops with an
asynchronous clear, followed by two plain flops). The ring domain's has a third
flop with an asynchronous clear, the release flag of the ring guard. These five
are the only registers with an asynchronous clear.
The output of the second plain flop is the domain's reset, used synchronously
everywhere, so both assertion and release are synchronous to the domain's
clock and timed. The ready and valid outputs are gated combinationally by the
same reset.

The edges at which each domain takes its reset, and what the ports do around
them, are given in the interface ("Biwa-NCM interface", Resets and the ring
crossing), with e_a and e_r counted there. In ``shift`` mode ``scan_mode``
holds both synchronized resets inactive and the synchronizers' clears off.

Power-up
~~~~~~~~

Both resets must be asserted at power-up, each for its stated number of
edges of its own clock with the clock running, and may then be released in
either order. The rule is given once in the interface (Resets and the ring
crossing). It is not an order rule: what it excludes is a ring reset first
asserted after the core has left its reset. Before the ring reset is asserted
at all, the ring registers hold whatever they powered up with, and the release
flag rises by itself within five ``ring_clk`` edges. The guard then opens on a
request that may be unknown, and in a four-state simulation the core's write
enable is unknown.

A core reset alone clears the scheduler (cell list, run, a half-received SEED),
the capture and the snapshot-complete flag, the report slots, the energy unit,
the replica staging (byte position, word address and memory select, with no
word selected), the
staged ``DETECT`` (release 1.3) and the groups' control state. In each group that is the pass and band state at the
head, the derotator's valid stages, the marker chain, every lane's enable and
done, the segment counters and enables, and the band enable. Every hand-placed
clock gate is open in reset, so these synchronous resets reach registers
behind a stopped gate. The head mask register has no reset, since it is read
only with a first marker, and a pass start loads it first. A
run in progress is lost with its unsent reports. Each context update writes
two words in consecutive cycles, and once the first is written the second
follows even in reset: the scheduler's SEED write and the tracking engine's
RSRP write go on through the reset's first edges, since their data registers
have no reset. So a SEED whose second word was taken at e_a or earlier is
written whole, and a beam whose report has not been offered keeps its old
context or has the whole update. The snapshot, replica and context SRAMs keep
their contents, and so do the configuration registers, which have no reset,
except ``DETECT`` (release 1.3), which the core reset clears so that a
controller that never writes it sees release 1.2's behaviour:
after power-up the controller writes the configuration and the replicas and
seeds each beam before the first run. The ring crossing's acknowledge keeps
following the ring's request, so a ring write in flight completes its
handshake and is dropped if it reaches the core during the reset. The reset
sets the lost flag, so ``overrun`` tells the controller of it, and the
controller then writes ``DETECT`` again, selects a replica word before it
sends replica bytes and repeats any write that the reset may have cut. The ring
guard is cleared with the core, so a request first sampled by the core at any
edge from e_a to e_r + 3 is dropped, and one sampled from e_r + 4 on is taken.

A ring reset alone clears the ring node: the frame byte count, the output
register, the crossing request and the overrun bit. A lost flag that is still
up sets the overrun bit again once the ring leaves its reset. A frame in progress is
lost. In the core only the ring guard reacts, closing and opening as
Configuration ring describes. A request that was high falls, and
the core's acknowledge follows it down, guard open or not, so the handshake
always ends idle on both sides.

Clock gating
~~~~~~~~~~~~

Gating is hierarchical, in three levels. A band clock gate at the head of
each group stops the band's whole subtree when the group has no pass in
flight. Its enable is a register at the group head, set from the pass's mask
two cycles before the pass's first marker reaches lane 0. Below it, a segment clock gate per eight lanes
(the same segments as the head register copies) stops the chain registers of
lanes that the pass does not use. Below that, a lane clock gate stops each
lane's accumulators outside its accumulate window or outside the mask. Each
lane enable is a register output one lane away, one cycle ahead of its lane,
so no long enable net fans out across the array.

Segment clock gates
^^^^^^^^^^^^^^^^^^^

The chain registers that carry the replica bits and the window markers used
to run on the band clock, so the lanes beyond a narrow pass shifted them in
every cycle. The r15 power report showed that as the largest share of the
lanes' power in partial load, where 24 of the 40 lanes of each busy group are
masked. The segment clock gate stops them.

Segment s holds lanes 8s to 8s + 7. Its gate has a drain counter and an
enable register at the group head, both reset to zero and both on the band
clock, so they draw no clock power while the group is idle. The head's pass
valid is delayed in four stages, ``live_1`` to ``live_4``, alongside the
derotator, and ``live_3`` is high from cycle -2 to cycle m' - 3 of a pass.
The counter is loaded with min(8 (s + 1), N) + 1 in every cycle in which

* ``live_3`` is high and the pass's mask has a bit set at lane 8s or beyond,
  or
* the segment runs and a first or last marker enters lane 0,

and otherwise counts down to zero. It loads only when its value changes. The
enable register is set while the next counter value is not zero, so it leads
the segment's lanes by one cycle. For the first pass after reset or idle the
counter loads in cycle -2 and the segment's clock passes from edge ``E_-1``, the
edge at which lane 0 takes the first marker. A marker that enters lane 0 in
cycle t sits in lane 8s + 7 in cycle t + 8 (s + 1), and a last marker raises
that lane's done in the following cycle, so the segment keeps running until
every marker that entered while it ran has left it. The last segment holds
only lanes 8s to N - 1, which is why its load is cut at N + 1.

The band enable is a register set while ``live_2`` or ``live_3`` is high and
while the band's drain counter is not zero. The counter is loaded with N + 4
in every cycle of ``live_3``, so the band opens in cycle -2, one cycle earlier
than the lanes need, and the counters on its clock can open segment 0 in
time. After a pass followed by idle the band enable is low from cycle
m' + N + 3 (633 after a full pass at N = 40).

The rule gives four properties, which the design relies on:

* A stopped segment holds no first or last marker, no set lane enable and no
  set done. A stale first marker would otherwise open a lane early in a later
  pass, and a stale done would drive the result bus.
* Markers that reach a stopped segment are dropped at its first lane. They
  belong to a pass that uses no lane there, so the lanes would have taken a
  zero mask bit from them anyway.
* A wide pass that follows a narrow one back to back finds every segment it
  uses loaded in its cycle -2 and running from edge ``E_-1``, so its first marker
  reaches each segment's first lane while the segment runs.
* The last marker of a wide pass that is still travelling east when a narrow
  pass starts keeps its segments running. So does the first marker of the
  narrow pass, which follows it into those segments during the drain. For
  example, after a pass of 40 lanes, the first marker of a pass of 16 lanes
  passes through segments 2 to 4 before they stop.

A counter loaded in the cycle after the band's last load must reach zero by
the band's last edge, so the load must not exceed N + 4. With
min(8 (s + 1), N) + 1 it is at most N + 1 for every N from 24 to 40. The
uncut load 8 (s + 1) + 1 would exceed it when N mod 8 is 1 to 4 (41 against
40 at N = 36), and a segment would then need its clock while the band is
stopped. The first layout with segment
gates kept the counters on the core clock, where their 140 flops ran in every
cycle and cost idle power, which is why they moved to the band clock. The segment-load check binds an
assertion into every group that a segment whose clock does not pass an edge
holds no marker, lane enable or done (see "Biwa-NCM verification").

Each derotator has a clock gate of its own, whose enable is the union of
the load conditions of all its registers: a sample taken or in flight in any
stage, a frequency load, or a head register copy that loads. An idle
derotator therefore stops entirely, together with the clock pins of the
gates that synthesis infers inside it. In the r15 power report those 214
inferred gates drew 0.50 mW of the clock tree in idle, as much as any unit's.

The derotated sample is held in one copy of the head register per eight
lanes, all at the same stage. Each copy loads only ahead of a cycle in which a
lane of its segment accumulates, so the broadcast wires of an idle segment
hold still.

Every hand-placed clock gate (band, segment, lane, derotator, the four unit
gates and the energy unit's store gates) is an ``ncm_clock_gate`` with ``scan_en`` as its test enable, and
is open while its domain is in reset, so that registers behind it see a
synchronous reset. Operand isolation holds the
sample inputs of a masked lane and of an idle derotator at zero, so the
broadcast buses do not toggle their adders. Synthesis infers gates for the
other enabled registers. At least 90% of flops sit behind a clock gate.

Unit gates
^^^^^^^^^^

Four units idle through most of every workload and have a gate of their own
above the gates that synthesis infers for their registers. Without them,
those inferred gates hang straight on the clock trunk, and their clock pins
toggle in every cycle. In the release 1.1 layout 839 inferred gates sat on
the trunk, and their clock pins made up about two thirds of the
capacitance that the trunk switches in every cycle, idle or not.

===============  ==================  ===========================  ===============================================
Unit             Gate                Enable                       Registers behind it
===============  ==================  ===========================  ===============================================
configuration    ``u_write_gate``    ``write_valid``              staged registers, replica staging word
capture          ``u_sample_gate``   ``sample_valid``             sample position, word assembly, word number
energy           ``u_pipe_gate``     ``valid_1`` to ``valid_5``   data of stages 2 to 5, running peak, store gates
tracking         ``u_engine_gate``   engine out of IDLE           engine's working registers, slots' result words
===============  ==================  ===========================  ===============================================

Each enable is computed from registers alone, so it settles at the edge
that opens the cycle in which the registers behind the gate load, one cycle
ahead of the edge that they need. Every load condition behind a gate implies
its enable. In the energy unit, for example, ``sss_2`` implies ``valid_2``,
a store select bit is set only beside ``valid_2``, and ``start_5`` implies
``valid_5``. Registers whose load depends on an input of the same cycle stay
on the core clock with their inferred gates: the configuration's active
copies (``load_active``), the capture's sample register (``dfe_valid``),
the energy unit's first stage (the groups' results) and the tracking unit's
operands (``peak_accept``). The unit-gate check binds the load conditions
of every gate into the bench's runs (see "Biwa-NCM verification").

Scan
~~~~

The RTL has the scan ports ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, with ``scan_out`` tied low, so that the pins are fixed
from the first floorplan. The flow replaces the flops by scan flops and
stitches eight chains by location after the first global placement. Once
the clock tree is built, the core chains are cut again along the tree, so
that consecutive flops share a leaf clock net and a bare QN-to-SI link needs
no hold buffer. Chain 7 holds the ring-domain registers alone, so no shift
path crosses clocks, and chains 0 to 6 split the core registers evenly. No
chain ends on the first stage of a synchronizer. The ASAP7 scan flops have no asynchronous reset, which is
why every register but the two reset synchronizers resets synchronously or
not at all. ``scan_en`` drives the test enable of every clock gate.

Datapath structure
------------------

Data flow in one pass:

1. The scheduler issues a pass descriptor: base_p, W_p, F, the four trial
   frequencies, the cell slot, and markers for a beam's first and last pass.
2. The snapshot read sequencer turns it into one word address per cycle. The
   selected bank reads, the 16-bit sample is selected beside the macro and
   registered, and out-of-range samples are forced to zero.
3. The replica feed reads the cell's PSS, then SSS words and shifts out one
   bit pair per cycle, delayed to match the sample.
4. Each group head derotates the sample at its own frequency (NCO, table,
   multiply, round and saturate, a few pipeline stages), registers it once
   and drives it down the band with the replica chain and the window chain.
5. The lanes accumulate; the result bus returns the PSS, then the SSS sums in
   lane order.
6. The energy unit squares the sums, holds the PSS energies of each group
   until the matching SSS energies arrive, adds them, and keeps the beam's
   running peak.
7. At the end of the beam's last pass, tracking computes the update, writes
   the context and fills the beam's report slot.

The descriptor travels beside the data, delayed to each stage, so that the
next pass's frequencies, mask and replica pointers are loaded at the pass
boundary without a bubble.

Floorplan
---------

The outline is a 1.4:1 rectangle, wider than tall, so that the data flow runs
along its length from the DFE on the west to the controller on the east.
Utilization is standard cells plus macros over the core area, 56% at the
start. The macros take 4 x 2,793 + 2 x 1,556.1 + 702.2 = 14,986 um2. The
outline was fixed at RTL freeze from the synthesized netlist of that commit
(run r10): 12,458 um2 of cells, 1,363 um2 more once the flops become scan
flops, and the macros give 28,808 um2. At 56% that is a core of 51,442 um2.
At 1.4:1 its height is 191.69 um, which is 710 rows of 0.27 um (191.70 um),
and its width 268.38 um, which is 4,970 sites of 0.054 um. The die adds
2.16 um on each side, 272.70 by 196.02 um. Clock tree, hold buffers and
repair then bring the routed utilization to about 60%.

::

              north: ring_*
    +---------+--+---------+-------------------------------+-------------+
    | SNAP A1 |  | SNAP B1 |          group 1 lanes        | replica     |
    | MY      |ch| R0      |  head 1                       | pair, config|
    | strip, group 2 head  |  head 3      group 3 lanes    | energy      |  east:
    | SNAP A0 |ch| SNAP B0 | group 2 lanes   head 0        | scheduler   |  cmd_*, rpt_*
    | MY      |  | R0      |          group 0 lanes        | tracking CTX|
    +---------+--+---------+-------------------------------+-------------+
    west: dfe_*      south: clk, rst_n, scan_*

The four snapshot SRAMs form a 2 x 2 block flush with the west, south and
north core edges. Their pins are on one side only, so column A is mirrored and
both columns face a channel of about 24 um that holds the capture word
register and the sample select. Each macro's 256-bit read word is reduced to
the 16-bit sample beside the macro. The strip between the rows carries the
DFE wires into the channel and is a hard placement blockage if it is under
14 um tall, since shorter rows get no taps. If the core is under 170 um tall,
the north pair moves east of the south pair instead.

The groups are placed freely between the snapshot block and the east units,
and where each lands follows the netlist, not a rule of the flow. On the RTL
of the freeze (layouts r10 to r17) group 0 lay along the south edge, group 1
along the north edge, and groups 2 and 3 shared the middle, with their lane
registers' centres 31.7 (group 0), 93.0, 108.1 and 164.9 um (group 1) above
the die's south edge. With the segment clock gates the placer chose another
order. In the release 1.1 layout (r20) the lane registers of groups 0 to 3 had
their centres at (122.6, 164.6), (64.2, 103.1), (204.9, 39.6) and
(188.3, 116.6) um. With the unit gates of release 1.2 the placer chose again:
in its layout (r27, r28) the centres are at about (124.8, 34.9),
(130.7, 168.2), (190.5, 123.7) and (71.4, 96.5) um, so group 0 lies along the
south edge, group 1 along the north edge, group 2 in the middle to the east
and group 3 in the middle to the west, beside the snapshot block. At global
route the lane loop's setup slack is within 6.4 ps across the four groups
(72.5 to 78.9 ps in the flow's report), and the leakage stage then spends it
down to its margin of 30 ps in every group.
The energy unit takes the east ends of the groups. The replica
pair sits on the north edge at the east, beside the configuration unit and
under the ring pins, and the context SRAM sits on the south edge near tracking
with its pins facing west.

Four horizontal bands with group 0 in the south were tried, as one region per
group holding its registers, its gates and the logic that feeds only them,
each 87.3 um wide east of the snapshot block and a quarter of the core tall.
The broadcast wires of the four groups fell from 17,360 to 16,269 um, but the
placer kept the tree and repair buffers out of the regions. The clock wire
below the band gates grew from 3,150 to 3,750 um per group to 11,000 to
17,700 um, the lane loop's setup slack fell from +56.5 to +2.1 ps, and global
routing overflowed by 83 tracks. The groups are therefore not held to bands.

Threshold voltage
~~~~~~~~~~~~~~~~~

The layout is built with LVT cells, and repair may choose SLVT where a path
needs the speed. Every flop and clock gate starts as LVT. After the route
ECO a leakage stage moves every cell that its paths do not need to RVT, and
an SLVT cell that RVT would make too slow to LVT. It swaps only between
cells of one outline and pin shape, so no wire moves. A cell keeps its
flavour when the swap would leave under 30 ps of setup slack at SS on any
path through it, or less hold slack than the route ECO's 13 ps margin. The
clock tree's buffers and every clock gate stay LVT. The specification bounds
only the SLVT share, at 28% of cells. "Biwa-NCM power" gives the derivation
of the stage's margins and its figures.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
and M8 and M9 straps with the block's supply pins on M9; macros connect
through M5 straps across their M4 pins. Static IR drop stays under 3% of the
supply with 3.0 mW for each snapshot SRAM and 1.5 mW for each smaller one
(an estimate, since the SRAM views are typical only). The clock enters at the
middle of the south edge. The SRAM clock pins are taken off the tree while it
is built, so that the tree builder gives them no tree of their own, and are
then fed from the register tree. Each is fed from the highest net of its
branch that leaves 20 ps of hold at every SRAM pin and at least 100 ps of
setup into and out of the SRAM, which clocks the SRAMs a little ahead of the
flops that write them.
