r33: release 1.4, the core reset mend and the DETECT change as one ECO, from its first run to a clean one
=========================================================================================================

Release 1.4 mends two faults of the core reset ("Biwa-NCM specification",
Configuration ring and Power-up): a core reset or a dropped replica byte
could lose ring writes with no sign in ``STATUS``, and a reset between the
two context writes of a SEED or of a tracking update left a beam's context
half written. The mend is ``eco/reset_rtl.patch`` on top of release 1.3's
patches, and the layout is one ECO of both changes on release 1.2's routed
database, so that it is redone once. Each step below ran in the project's
folder on this session's build, with release 1.2's final DEF rebuilt byte
for byte (sha256 ``305b2329097ac5a8...``). The ECO itself takes about one
minute, and a sign-off subset three to eight.

Causes and fixes
----------------

**The plan took unchanged registers.** The pattern ``u_scheduler.seed_write*``
also matched ``seed_write_beam`` and ``seed_write_word`` (49 registers),
whose cones the plan then copied for nothing. The pattern now ends at the
name (``seed_write[$]*``).

**A port's own net.** The ring's new ``overrun`` cone reads
``ring_in_valid``, and the first ECO stopped with
``ODB-0373 Attempt to connect iterm to dont_touch net ring_in_valid``. An
input port's net is kept for its port buffer, so new logic now joins the
buffer's output.

**Placement ran again.** The placement stage's inputs named every flow
script, the ECO's too, so each change of the ECO script rebuilt release
1.2's placement (byte for byte, but seven minutes). The ECO's scripts are no
longer inputs of placement.

**Changed clock gate enables.** Sign-off's equivalence check failed nine
registers, ``u_config.byte_position[4:0]`` and
``u_tracking.multiply_step[3:0]``::

    fail registers: 9 of 18887 registers' next states differ from the synthesised netlist

Both sit behind inferred clock gates whose enable the mend changes too (an
``RDATA`` byte counts only with a word selected, and the engine's reset no
longer clears the step in every state). The plan copies data cones, not
enables, so these two register groups are now named in
``ECO_FOLDED_REGISTERS``: they keep their gates of the database and take the
patched enable through a hold multiplexer at their data inputs, as new flops
under new gates already did.

**Clock slew at TT.** A subset run failed the clock slew limit::

    fail slew/func/TT: 66.286 ps (at most 60), u_config.detect[7]$_DFFE_PP_/CLK; 19 of 18887 pins over

The gain registers' gated clock, an ``ICGx2`` that drove 7 flops, had taken
12 of the 16 active ``DETECT`` flops as their nearest siblings. A clock leaf
now takes at most as many new flops as it had sinks, and the next nearest
sibling's leaf takes the rest (7 and 5 over two gates).

**A step that was dropped.** Setting the new cells on release 1.2's nets to
their weakest drive before repair, so that the release's paths see less new
load, gained 0.3 ps of setup (+18.4 to +18.7 ps) and broke the slew limit
on eight pins at SS (``eco_detect_cell_0/Y``, 0.360 ns against 0.32). It is
gone.

**Unknown start states.** The four-state check of the ECO's netlist failed
three of its five start orders::

    XCHECK FAIL: core_first: 6 failures, 101208 unknown and 0 high-in-reset samples of 126634; first: rpt_valid is x at clk edge e_r+6

With every register unknown, a reset that lets a context write run on
through any reset edge can never decide the tracking engine's state or the
SEED's half flag. Only the first reset edge can find a write half done, so
the RTL now keeps a copy of the reset one cycle late in the scheduler and in
the tracking engine, the second write follows only at the first edge, and
the RSRP word waits in reset only while a SEED writes. All fifteen
four-state runs then pass.

**A renamed register.** Synthesis names a register after its cell type too,
and the mended ``seed_half`` came out as ``$_SDFF_PP0_`` in one synthesis
where the database has ``$_DFF_P_``, so the plan took it for a new flop
beside the old one. A patched register that the database lacks, while
exactly one register there shares its name up to the suffix, is now that
register.

**The bench found a lost branch.** Limiting the second write to the first
reset edge dropped the branch that writes a SEED's second word outside
reset. The release 1.4 bench failed four runs on it (``alternate``,
``core_reset``, ``power_up``, ``ring_config``, each on an RSRP mantissa from
an old F); with the branch back all twelve pass.

**A reused net that the layout had rebuilt.** With that RTL the equivalence
check failed the 42 ``timing_new`` and ``frequency_new`` registers. A
compare of ``timing_new[0]``'s cone alone, in the patched netlist and in the
ECO's, found a reachable state (MULTIPLY, step 1, acquire set) in which the
data input differed under the same enable. The plan had reused a net that
the layout flow's repair had rebuilt under its old name and driver. A net of
the database is now reused only where its cone there, seen through buffers,
is still the synthesized one (409 cells copied instead of 387, 210 nets
reused), and the check passes. Folding these registers' enables as well,
tried first, did not help and took setup at SS to -41.3 ps in the flow.

Figures
-------

The last ECO of this run, on commit 75a5bbd, with sign-off's whole run on
its layout (``signoff run`` on the build, without ``--record``), against
release 1.3's record (run r32):

=======================================  ==================  ==================
Figure                                   Release 1.3         This run
=======================================  ==================  ==================
cells of the plan (cones, muxes, flops)  336 (269, 34, 33)   450 (355, 54, 41)
cells added, at most                     422, 448            562, 600
cells removed, at most                   187, 205            210, 233
cells resized, moved                     0, 0                0, 0
nets rerouted, at most                   889, 1,121          1,181, 1,493
flops                                    18,881              18,889
placed cells                             88,071              88,188
utilization, routed                      58.57%              58.59%
setup slack at SS, flow / sign-off       28.8 / +31.6 ps     25.1 / +31.6 ps
hold slack at FF, sign-off               +14.8 ps            +14.8 ps
bench, simulation of the twelve runs     6.4 s               22.9 s
lines, branches covered                  98.9%, 99.0%        98.8%, 98.9%
mutants caught, control                  25 of 30, 18 of 20  25 of 30, 18 of 20
=======================================  ==================  ==================

The whole run ended::

    PASS  frozen       7 of 7 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  bench        16 of 16 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    OPEN  mutants      1 of 2 items passed, 1687 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 108, recorded as 100 (within 0.02)
    SIGNOFF FAIL biwa_ncm (not signed off): 28 passed; failed: record; open: mutants

The record item compares with release 1.3's figures, and the lost flag's two
new crossings add eight endpoints under the crossings' ``set_max_delay``;
the record run of release 1.4 (r34) records the new figure. The worst setup
path at SS is again an old lane path of release 1.2, and the worst path
through the new logic in the flow's report is ``u_tracking.acquire`` to
``u_tracking.frequency_new``. The mutant check drew 30 mutants and 25
control mutants of the release 1.4 RTL, and the five survivors are release
1.3's; one control mutant in the mended lines (``reset`` inverted in
``reset && !reset_previous`` of ``seed_half``) is caught by ``core_reset``.

``make eco-mutants`` runs the patched bench on 18 mutants, the eleven of the
DETECT change and seven of the mend (doc/verification.rst, Release 1.4
bench). The two of the context writes were first written against the mend's
first form and were rewritten once it changed.

.. image:: pictures/r33_eco_region.png
   :width: 240

The changed region, with the 450 cells of the plan highlighted.

What failed or went unchecked
-----------------------------

* The mutant check stays open at 25 of 30 (signoff/pending).
* The four-state check found the unknown start states only on the ECO's
  netlist: the bench runs in two states and cannot see them.
* The step that weakened new cells is not in the flow, so the 0.3 ps it
  gained is not either; setup at SS is +31.6 ps without it.
* The views and the pin table of this layout were not written here; run
  r34 writes them.
