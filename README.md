# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r34_routed_release.png" width="420" alt="routed layout of release 1.4 (run r34)">

## Release 1.4

Release 1.4 is commit 3f2887a. It mends two faults of the core reset in
release 1.3 ("Biwa-NCM specification", Configuration ring and Power-up):

- every core reset, however short, now sets `overrun` in `STATUS`, so the
  controller learns of each one and writes `DETECT` and any cut write
  again; a write frame that the reset drops is covered by it, and a
  `STATUS` write clears the bit only once the reset is over;
- after a core reset the replica staging has no word selected, so the rest
  of a replica stream that the reset cut is dropped, and sets `overrun`,
  until an `RSEL` write, instead of landing in cell 0;
- a SEED and a tracking update write a beam's two context words both or not
  at all, whichever edge the reset falls on.

Release 1.3 added the detection threshold `DETECT` (ring addresses 0x05 and
0x06), which holds a track beam's timing and frequency when its peak energy
lies below `DETECT` x 2^19 ("Biwa-NCM specification", Detection threshold).
Both changes came after release 1.2 and are made as one ECO on release
1.2's routed database ([doc/eco.rst](doc/eco.rst)):

- release 1.2's RTL, SRAM models, bench and model are frozen, and `make`
  still builds its database from them, byte for byte as in run r28;
- the RTL, model and bench changes are patches in `eco/` (`rtl`, `model`
  and `tb` for release 1.3, `reset_rtl`, `reset_model` and `reset_tb` for
  release 1.4), which make applies to copies in the build folder;
- `flow/eco_detect.tcl` brings the patched registers' cones into release
  1.2's final database, sweeps the dead gates, places, clocks, chains,
  routes, repairs and sets the threshold voltage of the new cells, and
  fills;
- `signoff/biwa_ncm_eco.toml` signs the ECO's layout off with the same
  limits, a `[frozen]` table against release 1.2's final layout and its own
  targets.

The ECO of release 1.4 met ten faults on its way to a clean run, among them
a register whose clock gate enable the mend changes too, a clock leaf
overloaded with new flops, start states that a four-state run could never
decide, and a net that the layout's repair had rebuilt under its old name;
run r33 gives each with its fix ([runs/r33_eco_reset.rst](runs/r33_eco_reset.rst)).
The bench of release 1.4 adds the mend's cases to the `core_reset` run, and
each of them fails on release 1.3's RTL (doc/verification.rst, Release 1.4
bench). The commits after 3f2887a change documents only: run records, the
record of figures that r34 wrote (`runs/signoff.csv`), the mutant table of
the mend, and r34's figures in the documents and this file. The chip team's
integration notes are in [doc/integration.rst](doc/integration.rst) and the
power report in [doc/power.rst](doc/power.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports, registers,
commands and reports in [doc/interface.rst](doc/interface.rst), the reviews
in [doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst).

**Verdict: release 1.4 is not signed off.** From a clean checkout of
3f2887a in the project's folder, with an empty HOME and an empty build
folder (run r34, [runs/r34_release_1_4.rst](runs/r34_release_1_4.rst)):

- `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.2's final DEF
  byte for byte (as in r28), ran the ECO, whose DEF equals that of run
  r33's last ECO, and ended `SIGNOFF OPEN biwa_ncm (not signed off): 28
  passed; open: mutants`, with `frozen` 7 of 7, the ECO's goals 7 of 7 and
  all five own checks passing;
- `make signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF FAIL biwa_ncm (not
  signed off): 29 passed; failed: mutants`, with `PASS record 22 of 22`:
  the mutant check catches 25 of 30 against its bar of 26, and an open item
  fails a release run;
- `make views views-check` passed 23 of 23 items and the check's self-test
  5 of 5; `make pin-table-check` failed on the table's header line alone,
  which named run r31's layout, and passes on the table written again from
  this layout (the rows are unchanged).

CI passed on commit 66fda5e (21 of 21 stages in 18 minutes, clean clone, empty environment); the commits after it change documents only.

Figures below come from run r34 (commit 3f2887a) unless a row names another
run. Release 1.3's figures (run r32, commit 19ed58f) and release 1.2's (run
r28, commit 18fc474) stand beside them where they changed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off setup slack +31.6 ps at SS, as in 1.2 and 1.3 (release aim at least +19 ps), on an old lane path; worst path through the new logic +30.5 ps in the flow's extraction | r34 |
| hold, 8 ps uncertainty, SS and FF | met | sign-off hold slack +14.8 ps at FF, +38.1 ps at SS, in both modes, as in 1.3 (1.2: +13.8, +38.1) | r34 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | r34 |
| size | about 50,000 cells, N from 24 to 40 | 78,906 synthesized from the patched RTL at N = 40; 88,188 routed (1.3: 79,178, 88,071; 1.2: 78,992, 87,836) | r34 |
| utilization, cells and macros over the core | 56% at the start | 56.27% at the floorplan, 58.59% routed (1.2: 58.52%) | r34 |
| outline | rectangle 1.4:1, fixed at freeze | die 272.70 x 196.02 um = 53,454.7 um2 (goal at most 53,455), core 268.38 x 191.70 um, unchanged | r34 |
| frozen layout (releases 1.3 and 1.4) | release 1.2's ports, pins, pin order, outline, placement and clock tree | `frozen` 7 of 7 items; 562 cells added (at most 600), 210 removed (at most 233), 0 resized, 0 moved, 1,181 nets rerouted (at most 1,493) | r34 |
| idle power | at most 15% of full load | 6.1% at TT, 9.2% at SS, as in 1.2 | r34, doc/power.rst |
| partial-load power | at most 40% of full load | 34.2% at TT, 36.5% at SS, as in 1.2 | r34, doc/power.rst |
| full-load standard-cell power | within 1% of release 1.2 | 35.69 mW at TT, 28.99 mW at SS, +0.05% (1.2: 35.68, 28.97) | r34, doc/power.rst |
| standard-cell leakage at SS, full load, idle, partial | . | 0.58, 0.99, 0.89 mW (1.2: 0.57, 0.99, 0.89) | r34, doc/power.rst |
| flops behind clock gates | at least 90% (release aim 99%) | 98.99% of 18,889 (1.3: 99.04% of 18,881; 1.2: 99.03% of 18,848) | r34 |
| SLVT share | at most 28% of cells | 5.32% of 88,188 cells (1.2: 5.33% of 87,836); 78.9% RVT | r34 |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers | r34 |
| static IR drop | 3% per rail | 0.69% on VDD, 0.85% on VSS (an estimate, from the specification's macro figures) | r34 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,684 to 2,709 flops, chain 7 of 51, the 41 new flops in chains 3, 4 and 7; scan shift through all eight passes (1.2: 2,684 to 2,685, and 49) | r34 |
| modes and corners | `func` and `shift` at SS, TT, FF | every timing, electrical and clock check passes in both modes at all three corners | r34 |
| DRC, LVS | kit deck clean | sign-off drc and lvs pass; the kit has no LVS deck, and drc judges only the rules that stock blocks keep | r34 |
| bench run time | the twelve runs within 40 s together | 25.3 s in the record run, with the mend's cases (1.3: 6.4 s) | r34 |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30** (bar 26), 18 of 20 in control: open, signoff/pending; the same survivors as in 1.3 (1.2: 25 of 30, 17 of 20, on its own draw); the eighteen mutants of the two changes in `make eco-mutants` all caught | r34 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.9% of branches | r34 |
| hand-off views | GDS, LEF, Liberty SS, TT and FF, netlist, SDC | written by `make views` from the ECO's layout; `make views-check`: 23 of 23 items, self-test 5 of 5 (1.2: 21 of 23) | r34 |

## Status

Closed in release 1.4: every core reset and every replica byte dropped for
want of a selected word sets `overrun`, a replica stream cut by a core
reset lands in no word, and a SEED or a tracking update writes a beam's
context whole or not at all across a core reset; the interface's reset
table, Ring frames and the rows of When requests meet, the specification's
Configuration ring, Replica writes and Power-up, the integration notes'
Resets and the review's D1 row state the new rules. Each part of the mend
has bench cases that fail on release 1.3's RTL, and seven mutants of the
mend are caught. The documents also state eight rules that a reader had to
guess before (an empty cell list, the edges at which a run leaves its wait,
the ring crossing's busy time and its handling of `STATUS` writes and of
writes to no register, `RSEL` bit 6 and the wrap after word 63, the report
latency, and the integration notes on `DETECT` in a core reset).

Closed in release 1.3: the detection threshold, as an ECO whose layout
keeps release 1.2's ports, pins, outline, placement and clock tree (the
frozen check); the views check now passes all 23 items, because the timing
models' clock-to-output tables are timed flat at their own points (the model
writer's late values lay up to 1 ps above flat timing, doc/verification.rst,
Hand-off views); the leakage stage opens with one line and its derivation
stands in doc/power.rst; the mutant row states its best figure and cause.
The review of the change found six faults in its text, D1 to D6, all fixed
in the documents or answered, each with its bench case. The eleven mutants
of the change in `make eco-mutants` are all caught. The four cases that
1f37f0f's bench did not cover (a ring reset alone after a `DETECT` write,
a value above 0x4000, an abort with `DETECT` set and a `DETECT` write
racing a RUN word) are in existing runs since 199f1ac.

Closed in release 1.2: both power ratios meet the specification's limits at
SS as well as TT, and the power check judges them at both corners; the
standard-cell leakage at SS fell to 34% to 40% of release 1.1's (runs r25
and r28); the clock trunk lost 392 of its 887 gates (run r27).
Closed in release 1.1: the bench takes about 31 s for its twelve runs
instead of 40 s. Closed in release 1.0: the ring guard, segment clock gates
and a derotator gate, the lane loop's setup margin, input port buffers at
their pins, the route ECO stage, the four-state check and the hand-off views
with their check.

Open and known weaknesses (doc/verification.rst has the full list):

- the mutant check of sign-off catches 25 of 30 against its bar of 26
  (18 of 20 in control), so no `--release` run can pass: its five
  survivors (`used_2`, `live_3` in the band enable, `replica_q_4`,
  `segment_busy`, the RSRP clamp) change no port in any bench run, and the
  check's own proofs leave them undecided; `make loads` and `make
  mutant-unit-proofs` cover three of them inside their units, and
  doc/verification.rst (Mutants) gives the reasons for the other two
  (signoff/pending)
- a hold cannot be told from an update at the report port when the update
  moves t by less than four steps (design review, D3), so the bench picks
  beams whose two reports differ; the abort case aborts no beam that is
  under the hold at that moment, since the beam in progress is an acquire
  beam (doc/verification.rst, Release 1.3 bench);
- the ECO names its changed registers (nine groups, from `timing_new` to
  the ring's `overrun`) and the two whose clock gate enable changes too,
  instead of finding them, because synthesis of the patched copy rebuilds
  logic all over the design; sign-off's equivalence check against the
  patched netlist shows that no other register changed;
- the bench judges `overrun` only outside the windows where the interface
  leaves it free, and runs a ring reset overlapping the lost flag only at
  power-up; the `STATUS` bounds at a 2.3 ns ring clock are exercised only by
  the clears after power-up; the `ring_reset` test and the `+ring_junk`
  start were not run on the release 1.4 bench, since neither is one of the
  sign-off command's twelve runs;
- the bench of release 1.4 takes 25 s of its 40 s budget, four times release
  1.3's, most of it in the `core_reset` run's new cases;
- no bench run resets the core in mid-capture while no sample arrives, so
  the bench alone would not see the capture's sample gate closed in reset;
  the unit-gate check in `make loads` does (design review, U2);
- the power estimate weights leakage states as if each cell's output were
  independent of its inputs, so full-load leakage reads low; the report
  keeps the method so that its figures stay comparable;
- `peak_offsets` is about 29% of the bench time; the runs at 2.3 ns send
  write frames ten ring cycles apart, which the interface does not promise
  at that clock; the timing models' late clock-to-output arcs now read up to
  0.75 ps under flat timing, inside their tolerance;
- the SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates, and the SRAM clocks are not gated; the kit has no LVS deck and
  sign-off's DRC judges only the rules that stock blocks keep.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make test

It runs the bench, coverage and mutants on the RTL, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL,
early sign-off on the placed DEF, the floorplan and scan check, the scan
shift and four-state checks on the placed netlist, the segment-load and
unit-gate checks and
the review's directed cases on the RTL, and the self-tests of the project's
checks, that of the unit proofs of mutant survivors among them, and the
patched bench of release 1.4 on the patched RTL (`make eco-bench`) with the
self-test of the ECO's except list. `make signoff` builds release 1.2's
level from the RTL to GDS (`synth floorplan place cts global-route route
eco leakage final`), then the ECO (`make eco`: the patched copy, its
synthesis, the plan and `flow/eco_detect.tcl`), runs the whole sign-off run
on the ECO's layout and then the project's own checks (`check-figures`,
`scan-shift`, `xcheck`, `power-ratios`, `eco-frozen-except`) on it.
`make views views-check` then writes the hand-off views (GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC) to
`build/eco/flow/views/` from the ECO's layout and its sign-off run, and
holds them to that layout (doc/verification.rst, Hand-off views).
`make eco-mutants` runs the patched bench on eighteen mutants of the two changes.
`make sincos` regenerates the derotator's tables. Outputs go to `build/`,
which may be a link to a cache folder and is never committed.

The project needs these installed tools:

- `signoff`, the machine's sign-off command, configured in
  [signoff/biwa_ncm_eco.toml](signoff/biwa_ncm_eco.toml) for release 1.4 and
  [signoff/biwa_ncm.toml](signoff/biwa_ncm.toml) for release 1.2's RTL, with
  the locked limits in `signoff/biwa_ncm.limits.toml`. Only its verdict SIGNOFF PASS signs the
  design off. Its mutant check's item stands in `signoff/pending`, and
  `make loads` and `make mutant-unit-proofs` stand in for a better bench
  where they can.
- The team's synthesis, place-and-route, simulation and equivalence tools,
  with OpenROAD-flow-scripts for the layout stages; [tools/](tools/README.rst)
  lists them, their versions and which one runs each step.
- Verilator (the sign-off command runs the bench in it), OpenROAD for layout
  pictures, Yosys and ABC for the unit proofs of mutant survivors, Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | release 1.2's RTL, one module per file; `ncm_pkg.sv` holds N |
| `eco/` | the changes of releases 1.3 and 1.4 as patches of the RTL, the model and the bench |
| `models/` | the project's own models of the three SRAM macros |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, route ECO, leakage recovery, the DETECT ECO and hand-off views |
| `scripts/` | table generator, floorplan and figures checks, power, scan, four-state, review, mutant-proof, views and pin-table scripts |
| `signoff/` | sign-off configuration and locked limits; `signoff/pending` lists open items when there are any |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, verification, integration notes and power report |
| `tools/` | everything that names the team's tools |

