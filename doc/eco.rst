Biwa-NCM release 1.3 and 1.4 ECO
================================

Release 1.3 adds the detection threshold ``DETECT`` ("Biwa-NCM
specification", Detection threshold) to release 1.2 as a functional ECO, and
release 1.4 mends two faults of the core reset on top of it: every core reset
and every dropped replica byte now sets ``overrun``, and a context update
writes both of its words or neither ("Biwa-NCM specification", Configuration
ring and Power-up). The changes came after release 1.2, so release 1.2 stays
as it is: its RTL, SRAM models, testbench and reference model are frozen,
``make`` still builds its database from them, and the ECO is a script that
runs on that database. Both changes go into one ECO on release 1.2's
database, so that the layout is redone once. The changes themselves are six
patches in ``eco/``, which ``make eco-sources`` applies in this order to
copies in ``build/eco/src``:

======================  ======================================================================
Patch                   Change
======================  ======================================================================
``rtl.patch``           the staged ``DETECT`` bytes at 0x05 and 0x06, cleared by the core reset,
                        its active copy taken at RUN, and the tracking engine's ``hold``
                        register
``model.patch``         the reference model's ``DETECT`` and hold rule
``tb.patch``            the ``DETECT`` cases, inside the existing bench runs
``reset_rtl.patch``     release 1.4: the core's lost flag and its two synchronizers, the ring's
                        ``overrun`` held by it, the replica staging's word selection, and the
                        second context write of a SEED and of the tracking engine kept in
                        reset
``reset_model.patch``   release 1.4: the reference model's replica word selection
``reset_tb.patch``      release 1.4: the ``overrun`` rules and the reset cases of the mend
======================  ======================================================================

In the RTL the hold decision is a register of its own, set in the tracking
engine's PREPARE state from M[34:19] < ``DETECT``, so the timing and
frequency updates of the MULTIPLY state only gain a multiplexer that takes t
and f. Release 1.4 changes the logic of the tracking engine's
``engine_state`` and ``multiply_step``, the scheduler's ``seed_write`` and
``seed_half``, the configuration unit's ``byte_position`` and
``replica_request`` and the ring's ``overrun``. With ``timing_new`` and
``frequency_new`` of release 1.3, these are release 1.2's changed registers.
41 flops are new: 16 staged and 16 active ``DETECT`` bits and ``hold``
(release 1.3), and the lost flag, the replica word selection, the two flops
of each of the flag's two synchronizers and a copy of the reset one cycle
late in the scheduler and in the tracking engine (release 1.4). Synthesis
names a register after its cell type too, and the mended ``seed_half``
changes its suffix, so the plan takes a patched register that the database
lacks for the one register of the database that shares its name up to the
suffix.

How the ECO works
-----------------

``make eco`` builds release 1.2's database, synthesizes the patched copy
with the release's own synthesis script and settings, and then runs two
steps.

The plan (``scripts/eco/plan.py``) reads release 1.2's synthesized netlist,
the patched one and the netlist of the routed database. The new registers
are those that the database lacks, and the changed ones are named in
``flow/stages_eco.mk`` (``ECO_CHANGED_REGISTERS``), because synthesis of the
patched copy restructures logic all over the design, so a structural compare
of the two netlists cannot tell a changed register from a rebuilt one. The
equivalence check of sign-off, which proves every register of the result
equal to the patched netlist, shows that no other register changed. From
each changed register's data input and each new flop, the plan copies the
patched netlist's cone back to registers, macros and ports, or to a net that
release 1.2 already has. A net counts as already there when its structure
down to named registers is the same in both synthesized netlists and the
routed database still has it with the same driver and, seen through
buffers, the same structure, which keeps 210 nets. A
new flop takes the gated clock of the registers that share its clock net in
the patched netlist, so it sits behind the same clock gates as its unit. Where
synthesis gave new flops a clock gate of their own, which the staged
``DETECT`` bytes have, the gate's enable becomes a hold multiplexer at each
flop's data input (an ``AOI22`` with two inverters) and the flop hangs on the
clock above that gate, the configuration unit's write gate. Two changed
registers, ``byte_position`` and ``multiply_step``, sit behind clock gates
whose enable the patch changes too. They are named in ``flow/stages_eco.mk``
(``ECO_FOLDED_REGISTERS``), keep their gates of the database, and take the
patched gate's enable through the same hold multiplexer at their data
inputs. This is sound because the old gate is open whenever the new one is,
and sign-off's equivalence check proves it. The plan writes these edits as
a Tcl file of ``eco_cell``, ``eco_flop`` and ``eco_reconnect`` lines.

The ECO script (``flow/eco_detect.tcl``) then runs on release 1.2's final
database and saves a database after each stage:

==================  ==========================================================================
Database            Stage
==================  ==========================================================================
``eco_1_netlist``   the plan's cells and connections; then every gate whose outputs drive
                    nothing any more is removed, until none is left
``eco_2_place``     each new cell starts at the mean place of the cells it connects to and is
                    legalized with every start cell locked; inputs on buffered nets move to
                    the nearest buffer of that net; each new flop takes the clock leaf of its
                    nearest register on the same gate and joins the scan chain of its nearest
                    flop of its own domain (chain 7 for ring flops), right after it, with that
                    flop's scan enable
``eco_3_route``     new routes for the changed nets, incremental global and detailed routing
``eco_4_repair``    repair of slew, capacitance, setup and hold on the extracted wires, with
                    every start cell kept from resizing, then new routes for the nets it changed
``eco_5_vt``        the leakage stage's rules on the new cells: RVT from 435 ps of setup slack,
                    else RVT (SLVT also LVT) where a cell keeps 30 ps of setup slack and its hold
``6_1_fill``        fill, then the stock flow's final report, DEF, netlist and GDS
==================  ==========================================================================

The repair keeps 25 ps of setup at SS on the flow's extraction, since the
release aims at +19 ps at sign-off and sign-off read 1.6 ps more than the
flow on release 1.2, and the route ECO's 13 ps of hold at FF. Start cells
are kept from resizing so that none of them moves, and the repair instead
buffers and sizes the new cells.

Sign-off
--------

``signoff/biwa_ncm_eco.toml`` includes the locked limits, keeps release
1.2's names and settings, and names the patched copy as its design, so the
bench, the mutant check and ``rtl`` run on the patched RTL and ``equiv``
compares with the patched netlist. Its ``[frozen]`` table compares the ECO's
layout with release 1.2's final DEF and keeps the ports, pins, pin order,
outline, placement and clock tree. The placement item counts the swept
gates as removed start cells and the clock-tree item counts the new flops
as added sinks, so both are listed under ``except`` by name, with their
reason. ``scripts/eco/frozen_except.py`` writes that list from the ECO's own
reports, and the own check ``eco-frozen-except`` fails when the committed list
and the reports differ.

The ECO's own targets bound the frozen check's figures:

==================  =====  ========================================================================
Figure              Bound  Derivation
==================  =====  ========================================================================
``cells_added``     600    the plan's 450 cells (355 of the cones, 54 of the hold multiplexers, 41
                           flops) and at most one repair buffer for every three of them
``cells_removed``   233    release 1.2's cells that only the changed registers' old data inputs
                           read, directly or through each other (the plan counts them); cells
                           whose nets the new cones reuse stay
``cells_resized``   0      start cells are kept from resizing
``cells_moved``     0      start cells are locked during legalization
``nets_rerouted``   1,493  the 1,070 nets that the plan names (451 new, 210 reused, and one for
                           each of the 409 copied cells, counted as for release 1.3), the scan,
                           scan-enable and clock nets of the 41 new flops (at most 123), and two
                           nets for each of the 150 repair buffers that the bound of added cells
                           allows
==================  =====  ========================================================================

Release 1.3 alone had bounds of 448, 205, 0, 0 and 1,121 from a plan of 336
cells and 798 nets.
