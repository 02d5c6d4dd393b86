# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r20_routed_release.png" width="420" alt="routed layout of release 1.0 (run r20)">

## Release 1.0

Release 1.0 is commit 763c478. The commits after it change neither the
layout nor any figure of its sign-off run: they add its run record, the record of figures
that its run wrote (`runs/signoff.csv`), its figures in the documents and this
file, and later the segment-load check's band check and the unit proofs of
mutant survivors (doc/verification.rst, Mutants). It holds the RTL and its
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

**Release 1.0 is not signed off.** The whole sign-off run of the release
layout (run r20, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of 763c478) ended SIGNOFF OPEN with 27 checks passed: every check passed
except the mutant check, which catches 25 of 30 drawn mutants against its bar of 26 and stands
in `signoff/pending`. The five survivors change only power or an unreachable
clamp, and no bench test reaches a port with them. The segment-load check
catches two of them inside the group, where the bench cannot look, and a
unit proof shows a third, `replica_q_4`, equal at its group's ports; the
check counts only its own proof, which decided none of them
(doc/verification.rst, Mutants). A run with
`--release` fails while any item is open, so the release bars were last
passed on the r15 layout (run r16). Every own check passed on the r20
layout, and `make views-check` passed on its views.

Figures below come from run r20 (commit 763c478) unless a row names
another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off setup slack +80.9 ps at SS (+39.3 ps on r15) | r20 |
| hold, 8 ps uncertainty, SS and FF | met | sign-off hold slack +11.0 ps at FF, +35.9 ps at SS, in both modes (r15: +9.8, +24.7) | r20 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | r20, bench `workload` |
| size | about 50,000 cells, N from 24 to 40 | 78,669 synthesized at N = 40; 87,340 routed | r20 |
| utilization, cells and macros over the core | 56% at the start | 56.22% at the floorplan, 58.47% routed | r20 |
| outline | rectangle 1.4:1, fixed at freeze | die 272.70 x 196.02 um = 53,454.7 um2 (goal at most 53,455), core 268.38 x 191.70 um | r20 |
| idle power | at most 15% of full load | 8.8% at TT (15.0% at SS), standard cells, from the final netlist | r20, doc/power.rst |
| partial-load power | at most 40% of full load | 37.1% at TT (41.5% at SS) | r20, doc/power.rst |
| flops behind clock gates | at least 90% | 99.02% of 18,848 | r20 |
| SLVT share | at most 28% of cells | 12.42% of 87,340 cells | r20 |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers, 0 global-route overflow | r20 |
| static IR drop | 3% per rail | 0.81% on VDD, 0.72% on VSS (an estimate, from the specification's macro figures) | r20 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,684 to 2,685 flops, chain 7 of 49; scan shift through all eight passes | r20 |
| modes and corners | `func` and `shift` at SS, TT, FF | every timing, electrical and clock check passes in both modes at all three corners | r20 |
| DRC, LVS | kit deck clean | sign-off drc and lvs pass; the kit has no LVS deck, and drc judges only the rules that stock blocks keep | r20 |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open), 17 of 20 in control | r20 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.0% of branches | r20 |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SDC | written by `make views`; `make views-check`: 19 of 19 items pass, self-test 5 of 5 | r20 |

## Status

Closed in this release: the ring guard, so the core takes no ring write
until the ring domain has left its reset, and both resets may be released in
either order (the specification's old power-up order is gone); segment clock
gates and a derotator gate, which took partial-load power from 39.5% to 37.1%
of full load at TT (runs/r19); the lane loop's setup slack, which moved with
the global-route repair and now keeps its margin (runs/r17); input port
buffers at their pins, which brought every timing-model arc within its
tolerance of flat timing; an ECO stage that holds fast-corner hold above
r15's; the bench's ring runs at the ring's 10 ns with its phase set by seed,
the two order-free cases, and a power-up run with the core released first;
the four-state check with report samples and a no-sample failure; directed
cases for every finding of the review of the changed sections; the power
report and the integration notes; the hand-off views with a stand-alone SDC
and a check against the signed-off layout.

Open and known weaknesses (doc/verification.rst has the full list):

- the mutant check catches 25 of 30, one under its bar, and stands in
  `signoff/pending`; `make loads` catches the `live_3` and `segment_busy`
  survivors inside the group, `make mutant-unit-proofs` proves
  `replica_q_4` equal at its group's ports, and `used_2` and the RSRP clamp
  rest on arguments, since the equivalence tool's proofs (600 s each) and
  the unit proofs (1,800 to 5,400 s) ended undecided or showed the unit's
  own port change;
- partial-load power at SS is 41.5% and idle 15.0%; the limits are judged
  at TT;
- the group bands of the plan were tried and dropped (runs/r18); the
  placer chooses where each group lies, and the specification follows it;
- the release layout's clock tree has 1,452 buffers against r15's 1,489
  (runs/r21); the 2,113 of the r19 layout, with the same gates and settings,
  came from the tree builder cutting the lanes into smaller clusters, and
  what made it do so there was not found;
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
hour on 15 cores (runs/r20). `make signoff views views-check` then writes the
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
  design off.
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
