# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r20_routed_release.png" width="420" alt="routed layout of releases 1.0 and 1.1 (run r20)">

## Release 1.1

Release 1.1 is commit ba0a15c. It has the layout of release 1.0 (commit
763c478), with a byte-identical final DEF, and changes no RTL, constraint or
flow input. It adds a shorter bench, a views check that covers the TT model,
and the mutant item stated at its cause. The commits after it add only its
run record, the record of figures that its run wrote (`runs/signoff.csv`) and
its figures in the documents and this file. It holds the RTL and its
testbench, the constraints of both modes, the flow that builds the
layout to GDS with its ECO stage, the sign-off configuration, the project's
own checks, and `make views`, which writes the hand-off views (GDS, abstract
LEF, Liberty at SS, TT and FF, the final netlist, SPEF and the SDC of both
modes) and holds them to the layout of the sign-off run. The chip team's integration
notes are in [doc/integration.rst](doc/integration.rst) and the power report
in [doc/power.rst](doc/power.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports, registers,
commands and reports in [doc/interface.rst](doc/interface.rst), the reviews
in [doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst).

**Release 1.1 is not signed off.** In a clean checkout of ba0a15c (run r23),
`make signoff SIGNOFF_FLAGS=--record` ended SIGNOFF OPEN with 27 checks
passed, and the release run that followed,
`make signoff SIGNOFF_FLAGS=--release`, ended

    FAIL  mutants      1 of 2 items passed, 2405 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check is the only line that failed. It catches 25 of 30 drawn
mutants against its bar of 26 and stands in `signoff/pending` with a reason
that starts with `tool:`: the check replaces a mutant that changes no port
only when its own proof decides it, and those proofs stop at CPU limits of
20 and 24 s that stay the same at patience 10, although the command's help
says that patience multiplies every time-out (run r22). The five survivors
change only power or an unreachable clamp. The segment-load check catches two
of them inside the group, a unit proof shows a third, `replica_q_4`, equal at
its group's ports, and the other two rest on arguments (doc/verification.rst,
Mutants). Every own check passed in both runs, and `make views-check`
passed all 23 items on the views of the release run, the TT model among
them.
The release bars were last passed on the r15 layout (run r16).

Figures below come from run r23 (commit ba0a15c) unless a row names
another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off setup slack +80.9 ps at SS (+39.3 ps on r15) | r23 |
| hold, 8 ps uncertainty, SS and FF | met | sign-off hold slack +11.0 ps at FF, +35.9 ps at SS, in both modes (r15: +9.8, +24.7) | r23 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | r23, bench `workload` |
| size | about 50,000 cells, N from 24 to 40 | 78,669 synthesized at N = 40; 87,340 routed | r23 |
| utilization, cells and macros over the core | 56% at the start | 56.22% at the floorplan, 58.47% routed | r23 |
| outline | rectangle 1.4:1, fixed at freeze | die 272.70 x 196.02 um = 53,454.7 um2 (goal at most 53,455), core 268.38 x 191.70 um | r23 |
| idle power | at most 15% of full load | 8.8% at TT (15.0% at SS), standard cells, from the final netlist | r23, doc/power.rst |
| partial-load power | at most 40% of full load | 37.1% at TT (41.5% at SS) | r23, doc/power.rst |
| flops behind clock gates | at least 90% | 99.02% of 18,848 | r23 |
| SLVT share | at most 28% of cells | 12.42% of 87,340 cells | r23 |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers, 0 global-route overflow | r23 |
| static IR drop | 3% per rail | 0.81% on VDD, 0.72% on VSS (an estimate, from the specification's macro figures) | r23 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,684 to 2,685 flops, chain 7 of 49; scan shift through all eight passes | r23 |
| modes and corners | `func` and `shift` at SS, TT, FF | every timing, electrical and clock check passes in both modes at all three corners | r23 |
| DRC, LVS | kit deck clean | sign-off drc and lvs pass; the kit has no LVS deck, and drc judges only the rules that stock blocks keep | r23 |
| bench run time | the twelve runs within 40 s together | 30.6 s on an idle machine (40.2 s before); 31.8 s and 32.9 s inside the record and release runs, which ran beside the other checks | r23, doc/verification.rst |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open, `tool:` row), 17 of 20 in control | r22, r23 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | r23 |
| hand-off views | GDS, LEF, Liberty SS, TT and FF, netlist, SDC | written by `make views`; `make views-check`: 23 of 23 items pass, SS, TT and FF models among them; self-test 5 of 5 | r23 |

## Status

Closed in release 1.1: the bench takes 30.6 s for its twelve runs on an
idle machine instead of 40.2 s, with no case, check or run dropped
(doc/verification.rst, the run table); the views check compares the TT model
too, with setup timed as the model writer takes it, and passes all 23 items
on the release layout; the mutant check's proof limit was measured at
patience 3 and 10 (run r22), and the pending row names it as the cause.

Closed in release 1.0: the ring guard, so the core takes no ring write
until the ring domain has left its reset, and both resets may be released in
either order; segment clock gates and a derotator gate, which took
partial-load power from 39.5% to 37.1% of full load at TT (runs/r19); the
lane loop's setup slack, which now keeps its margin (runs/r17); input port
buffers at their pins; an ECO stage that holds fast-corner hold above r15's;
the two order-free cases and a power-up run with the core released first;
the four-state check; directed cases for every finding of the review of the
changed sections; the power report and the integration notes; the hand-off
views with a stand-alone SDC and a check against the signed-off layout.

Open and known weaknesses (doc/verification.rst has the full list):

- the mutant check catches 25 of 30, one under its bar, and stands in
  `signoff/pending` as a `tool:` row, so no `--release` run can pass;
  `make loads` catches the `live_3` and `segment_busy` survivors inside the
  group, `make mutant-unit-proofs` proves `replica_q_4` equal at its group's
  ports, and `used_2` and the RSRP clamp rest on arguments, since the
  equivalence tool's proofs (600 s each) and the unit proofs (1,800 to
  5,400 s) ended undecided or showed the unit's own port change;
- `peak_offsets` is 29% of the bench's time, and all of its 160 passes are
  needed; inside the whole sign-off runs, beside the other checks, the twelve runs took 31.8 and 32.9 s;
- the runs at 2.3 ns send write frames ten ring cycles apart, which the
  interface does not promise at that clock (the crossing needs eight by its
  synchronizers);
- the timing models' setup arcs take the other inputs at their slew limits,
  so they are up to 0.9 ps pessimistic for a parent with faster inputs;
- partial-load power at SS is 41.5% and idle 15.0%; the limits are judged
  at TT;
- the group bands of the plan were tried and dropped (runs/r18); the
  placer chooses where each group lies, and the specification follows it;
- the release layout's clock tree has 1,452 buffers against r15's 1,489
  (runs/r21); the 2,113 of the r19 layout came from the tree builder
  cutting the lanes into smaller clusters, and what made it do so there was
  not found;
- the SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates; the kit has no LVS deck and sign-off's DRC judges only the
  rules that stock blocks keep.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make test

It runs the bench, coverage and mutants on the RTL, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL,
early sign-off on the placed DEF, the floorplan and scan check, the scan
shift and four-state checks on the placed netlist, the segment-load check and
the review's directed cases on the RTL, and the self-tests of the project's
checks, that of the unit proofs of mutant survivors among them. `make signoff` builds
the level from the RTL to GDS (`synth floorplan place cts global-route route
eco final`), runs the whole sign-off run and then the project's own checks
(`check-figures`, `scan-shift`, `xcheck`, `power-ratios`); it took about an
hour on 15 cores (runs/r23). `make signoff views views-check` then writes the
hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
and both modes' SDC) to `build/flow/views/` from the final layout and its
sign-off run, and holds them to that layout (doc/verification.rst, Hand-off
views). `make pin-table` regenerates the pin table of the integration notes
from the same layout.
`make sincos` regenerates the derotator's tables. Outputs go to `build/`,
which may be a link to a cache folder and is never committed.

The project needs these installed tools:

- `signoff`, the machine's sign-off command, configured in
  [signoff/biwa_ncm.toml](signoff/biwa_ncm.toml) with the locked limits in
  `signoff/biwa_ncm.limits.toml`. Only its verdict SIGNOFF PASS signs the
  design off. Its mutant check's proofs keep CPU limits of 20 and 24 s at
  any patience (run r22), so that item stands in `signoff/pending` as a
  `tool:` row, and `make loads` and `make mutant-unit-proofs` stand in for
  it where they can.
- The team's synthesis, place-and-route, simulation and equivalence tools,
  with OpenROAD-flow-scripts for the layout stages; [tools/](tools/README.rst)
  lists them, their versions and which one runs each step.
- Verilator (the sign-off command runs the bench in it), OpenROAD for layout
  pictures, Yosys and ABC for the unit proofs of mutant survivors, Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `ncm_pkg.sv` holds N |
| `models/` | the project's own models of the three SRAM macros |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and hand-off views |
| `scripts/` | table generator, floorplan and figures checks, power, scan, four-state, review, mutant-proof, views and pin-table scripts |
| `signoff/` | sign-off configuration and locked limits; `signoff/pending` lists open items when there are any |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, verification, integration notes and power report |
| `tools/` | everything that names the team's tools |
