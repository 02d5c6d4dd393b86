r24: the mutant check again, and its pending row restated
=========================================================

The mutant item's pending row started with ``tool:`` because the check's
own proofs keep CPU limits of 20 and 24 s that ``patience`` does not raise,
while the command's overview says that patience multiplies every tool's
time-out (run r22). The check was run again on the release RTL, which this
run did not change, with the same command version (1.6d)::

    signoff run signoff/biwa_ncm.toml --only mutants -j 4 --out MUT_R24

It ended after 898 s with the verdict and the survivors of r20, r22 and
r23::

    OPEN  mutants      1 of 2 items passed, 898 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The control draw again caught 17 of 20. The 82 proof commands still carry
``prlimit --cpu=20`` (58 of them) and ``prlimit --cpu=24`` (24).

The check's own help now states the bound: "One still undecided after about
a minute is a survivor." The proofs therefore end where the check says they
do, and the five survivors are survivors by the check's own rule, not by a
fault of the command. The pending row no longer starts with ``tool:``. It
names the five survivors and the tests that stand in for the bench, which
is now locked and cannot take a better test: ``make loads`` catches
``live_3`` and ``segment_busy`` inside the group, ``make
mutant-unit-proofs`` proves ``replica_q_4`` equal at ``ncm_group``'s ports,
and ``used_2`` and the RSRP clamp rest on the arguments in "Biwa-NCM
verification" (Mutants) until a later bench catches them.

No release run can pass while this item is open.
