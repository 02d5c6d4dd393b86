r22: the mutant check alone at patience 10
==========================================

The sign-off command's help says that ``patience`` multiplies every tool's
time-out. The mutant check replaces a surviving mutant only when its own
proof decides it, and every proof command of that check carries a CPU
limit. This run asks whether a larger patience raises that limit and decides
any of the five survivors.

A clean clone of commit abb3c19 in the project's folder, with ``patience =
10`` in its copy of ``signoff/biwa_ncm.toml`` and nothing else changed, ran::

    signoff run signoff/biwa_ncm.toml --only mutants -j 8 --out MUT_P10

It ended after 599 s with the same verdict and the same survivors as the
whole runs at patience 3::

    OPEN  mutants      1 of 2 items passed, 599 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
            note: survivor 0 (all): rtl/ncm_energy.sv:201: bit 1 of the value after 'if (reset || abort) begin' stuck at 1, ...
            note: survivor 6 (all): rtl/ncm_group.sv:218: g_group[0].u_group.live_3 stuck at 1 in 'live_2 || live_3', ...
            note: survivor 25 (all): rtl/ncm_group.sv:198: g_group[3].u_group.replica_q_4 stuck at 0 in 'if (live_3 || live_4) begin', ...
            note: survivor 30 (all): rtl/ncm_group.sv:305: 'segment_busy[k / SEGMENT] || enable_next[k]' stuck at 1, ...
            note: survivor 31 (all): rtl/ncm_tracking.sv:374: 'filter_sum > 39'sh7_FFFF_FFFF' stuck at 0, ...

The control draw also stayed at 17 of 20 with the same three survivors.

The proof commands, in ``mutants/proofs/*.log.cmd`` of each run, were
counted at both patience values:

==============================================  ===============  ================
Proof command                                   patience 3       patience 10
==============================================  ===============  ================
``prlimit --cpu=20`` (induction proof)          58               58
``prlimit --cpu=24`` (property-directed proof)  24               24
any other limit                                 0                0
==============================================  ===============  ================

The patience 3 column is the last whole sign-off run on the release layout,
with the same command version (1.6d). For each of the five
survivors, the induction proof's log is empty at both values, since the
prover prints nothing before it ends and the limit stopped it first. The
property-directed proof of four survivors was still adding frames when it
stopped, after 12.6 to 18.2 s of its own time (``used_2`` 15.3 s,
``replica_q_4`` 15.1 s, ``segment_busy`` 12.9 s and the clamp 15.4 s at
patience 10), and the one of ``live_3`` printed no frame.

So the CPU limit of the check's own proofs does not follow patience, which
its help says it does. The pending row's reason now starts with ``tool:``
and names what stands in its place (doc/verification.rst, Mutants). The
configuration keeps patience 3, which the whole runs need, with that reason
beside it.

Not run: a whole sign-off run at patience 10, and patience 1. Our own longer
proofs (``make mutant-unit-proofs``, 1,800 to 5,400 s) left ``live_3`` and
``segment_busy`` undecided as well, so a longer limit alone might not decide
them.
