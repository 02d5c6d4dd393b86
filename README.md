# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r28_routed_release.png" width="420" alt="routed layout of release 1.2 (run r28)">

## Release 1.2

Release 1.2 is commit 18fc474. It recovers power on release 1.1's design
without changing its frame: the bench and the reference model, which are
now locked, the limits, the outline, the SRAMs, N = 40, the pins and the
scan plan all stay. Two changes do the work:

- a leakage stage after the route ECO (`flow/leakage.tcl`) moves every cell
  that its paths do not need from LVT or SLVT to RVT, keeping 30 ps of setup
  slack at SS and the ECO's hold margin, and leaves the clock tree and the
  clock gates LVT;
- four clock gates in the RTL sit above the gates that synthesis infers for
  the configuration, capture, energy and tracking units, which idle through
  most of every workload, and take those gates off the clock trunk.

The commits after 18fc474 add only its run record, the record of figures
that its run wrote (`runs/signoff.csv`), its figures and layout in the
documents and this file, and a fix of the views check's library list
(commit 0094e9a). The release holds the RTL and its testbench, the constraints of both
modes, the flow that builds the layout to GDS with its ECO and leakage
stages, the sign-off configuration, the project's own checks, and `make
views`, which writes the hand-off views (GDS, abstract LEF, Liberty at SS,
TT and FF, the final netlist, SPEF and the SDC of both modes) and holds them
to the layout of the sign-off run. The chip team's integration notes are in
[doc/integration.rst](doc/integration.rst) and the power report in
[doc/power.rst](doc/power.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports, registers,
commands and reports in [doc/interface.rst](doc/interface.rst), the reviews
in [doc/design_review.rst](doc/design_review.rst) and the verification in
[doc/verification.rst](doc/verification.rst).

**Release 1.2 is not signed off.** In a clean checkout of 18fc474 (run r28),
`make signoff SIGNOFF_FLAGS=--record` ended SIGNOFF OPEN with 27 checks
passed, and the release run that followed,
`make signoff SIGNOFF_FLAGS=--release`, ended

    FAIL  mutants      1 of 2 items passed, 2925 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL biwa_ncm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check is the only line that failed, as in release 1.1. It
catches 25 of 30 drawn mutants against its bar of 26, with the same draw and
the same five survivors, and stands in `signoff/pending`. Its proofs end
after about a minute, as its help now states, so the row no longer starts
with `tool:` (run r24). The five survivors change only power or an
unreachable clamp (doc/verification.rst, Mutants). Every own check passed in
both runs, the power check at TT and at SS. `make views-check` passed 21 of
23 items on the views of the release run. Its equivalence item first failed
because its library list lacked the RVT cells, and passed once the list
took them (commit 0094e9a, after the release). The SS and FF timing models
miss their tolerance on one clock-to-output arc, the late rise of
`scan_out[2]`, by 0.04 and 0.09 ps; its port buffer is one of the cells that
the leakage stage moved to RVT, and the cause of the excess was not found.
The release bars were last passed on the r15 layout (run r16).

Figures below come from run r28 (commit 18fc474) unless a row names
another run. Release 1.1's figures (run r23, commit ba0a15c) stand beside
them where they changed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off setup slack +31.6 ps at SS (1.1: +80.9 ps; release aim at least +19 ps) | r28 |
| hold, 8 ps uncertainty, SS and FF | met | sign-off hold slack +13.8 ps at FF, +38.1 ps at SS, in both modes (1.1: +11.0, +35.9) | r28 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | r28, bench `workload` |
| size | about 50,000 cells, N from 24 to 40 | 78,992 synthesized at N = 40; 87,836 routed | r28 |
| utilization, cells and macros over the core | 56% at the start | 56.27% at the floorplan, 58.52% routed | r28 |
| outline | rectangle 1.4:1, fixed at freeze | die 272.70 x 196.02 um = 53,454.7 um2 (goal at most 53,455), core 268.38 x 191.70 um | r28 |
| idle power | at most 15% of full load | 6.1% at TT, 9.2% at SS (1.1: 8.8%, 15.0%; release aim at most 12.0% at SS) | r28, doc/power.rst |
| partial-load power | at most 40% of full load | 34.2% at TT, 36.5% at SS (1.1: 37.1%, 41.5%; release aim at most 38.0% at SS) | r28, doc/power.rst |
| full-load standard-cell power | . | 35.68 mW at TT, 28.97 mW at SS (1.1: 37.86, 32.69) | r28, doc/power.rst |
| standard-cell leakage at SS, full load, idle, partial | . | 0.57, 0.99, 0.89 mW (1.1: 1.71, 2.44, 2.24; aim at most half) | r28, doc/power.rst |
| flops behind clock gates | at least 90% | 99.03% of 18,848 | r28 |
| SLVT share | at most 28% of cells | 5.33% of 87,836 cells (1.1: 12.42%); 78.8% RVT | r28 |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers, 0 global-route overflow | r28 |
| static IR drop | 3% per rail | 0.69% on VDD, 0.85% on VSS (an estimate, from the specification's macro figures) | r28 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,684 to 2,685 flops, chain 7 of 49; scan shift through all eight passes | r28 |
| modes and corners | `func` and `shift` at SS, TT, FF | every timing, electrical and clock check passes in both modes at all three corners | r28 |
| DRC, LVS | kit deck clean | sign-off drc and lvs pass; the kit has no LVS deck, and drc judges only the rules that stock blocks keep | r28 |
| bench run time | the twelve runs within 40 s together | 32.9 s inside the record run and 35.9 s inside the release run, which ran beside the other checks (the bench is release 1.1's, 30.6 s on an idle machine) | r28 |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open), 17 of 20 in control | r28 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | r28 |
| hand-off views | GDS, LEF, Liberty SS, TT and FF, netlist, SDC | written by `make views`; `make views-check`: 21 of 23 items pass; the SS and FF models miss their tolerance on the late rise of `scan_out[2]` by 0.04 and 0.09 ps (open); self-test 5 of 5 | r28 |

## Status

Closed in release 1.2: both power ratios meet the specification's limits at
SS as well as TT, and the power check now judges them at both corners; the
standard-cell leakage at SS fell to 34% to 40% of release 1.1's in each
workload (runs r25 and r28); the clock trunk lost 392 of its 887 gates and
48 of its 214 buffers (run r27); the leakage that idle shows above full
load was traced to the power estimate's treatment of toggling pins, not to
a held state (doc/power.rst, Leakage); the mutant item's pending row no
longer starts with `tool:`, since the check's help now states the proof
bound that ends its survivors (run r24).

Closed in release 1.1: the bench takes 30.6 s for its twelve runs on an
idle machine instead of 40.2 s, with no case, check or run dropped; the
views check compares the TT model too and passes on the release layout.
Closed in release 1.0: the ring guard, segment clock gates and a derotator
gate, the lane loop's setup margin, input port buffers at their pins, the
ECO stage, the four-state check and the hand-off views with their check.

Open and known weaknesses (doc/verification.rst has the full list):

- the mutant check catches 25 of 30, one under its bar, and stands in
  `signoff/pending`, so no `--release` run can pass; the five survivors are
  those of release 1.1, and the unit gates left the draw as it was. The
  bench is locked, so `make loads` catches `live_3` and `segment_busy`
  inside the group, `make mutant-unit-proofs` proves `replica_q_4` equal at
  its group's ports, and `used_2` and the RSRP clamp change no port, for the
  reasons in doc/verification.rst (Mutants), so no bench test can catch them;
- `make views-check` fails two of its 23 items: the SS and FF timing
  models are 0.04 and 0.09 ps further from flat timing than their tolerance
  on the late rise of `scan_out[2]`, whose port buffer is now RVT; the
  cause was not found (runs/r28);
- no bench run resets the core in mid-capture while no sample arrives, so
  the bench alone would not see the capture's sample gate closed in reset;
  the unit-gate check in `make loads` does (design review, U2);
- the leakage stage spends setup slack down to its margin: sign-off's
  setup slack at SS is +31.6 ps against +80.9 ps in release 1.1, and every
  group's lane loop now has about 30 ps in the flow's report;
- the power estimate weights leakage states as if each cell's output were
  independent of its inputs, so full-load leakage reads low (by about
  0.65 mW at SS on release 1.1, a third of that now); the report keeps the
  method so that its figures stay comparable;
- `peak_offsets` is 29% of the bench time; the runs at 2.3 ns send write
  frames ten ring cycles apart, which the interface does not promise at that
  clock; the timing models' setup arcs are up to 0.9 ps pessimistic for a
  parent with faster inputs;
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
checks, that of the unit proofs of mutant survivors among them. `make signoff` builds
the level from the RTL to GDS (`synth floorplan place cts global-route route
eco leakage final`), runs the whole sign-off run and then the project's own
checks (`check-figures`, `scan-shift`, `xcheck`, `power-ratios`); it took
about 80 minutes on 15 cores (runs/r28). `make signoff views views-check` then writes the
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
| `rtl/` | the RTL, one module per file; `ncm_pkg.sv` holds N |
| `models/` | the project's own models of the three SRAM macros |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, leakage recovery and hand-off views |
| `scripts/` | table generator, floorplan and figures checks, power, scan, four-state, review, mutant-proof, views and pin-table scripts |
| `signoff/` | sign-off configuration and locked limits; `signoff/pending` lists open items when there are any |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, verification, integration notes and power report |
| `tools/` | everything that names the team's tools |

