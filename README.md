# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r10_routed_n40.png" width="420" alt="routed layout at N = 40 (run r10)">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers, commands and reports in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It exists at full size (N = 40 lanes per
group, 79,361 synthesized cells), passes its own testbench and mutant bars,
is placed on the designed floorplan and proved equal to the RTL after
placement, and a first pass has taken it through clock tree and routing to a
merged GDS. A first whole `signoff run` on that layout (runs/r11) passed every
check that finished (slack in both modes at three corners, LVS, equivalence
with the RTL, coverage, routing, clocks and the constraint checks); its
gate-level simulation, power, IR drop, DRC and mutant checks had not finished
when this was written, so it gave no verdict.

Closed: specification, interface and review table; reference model and
twelve-run bench on the full-size RTL; mutants in CI; N set from the trial
synthesis and power estimates (runs/r01, r05); placed WNS at SS within the
-47 ps bound; routed timing, electrical, clock, placement and routing sign-off
groups passing on the r08 layout.

Open (see the run records and doc/verification.rst):

- partial-load power meets its limit by only 0.2 points (39.8% of full
  load, an estimate on the placed netlist, runs/r09); it must be measured
  again on the routed design;
- fast-corner hold misses by 0.7 ps at two endpoints after routing, and
  about 16,000 hold buffers are needed, most for scan shift paths and the
  SRAM write data (runs/r08, r10);
- without a verdict yet: sign-off's gate-level simulation, power, IR drop,
  DRC and mutants on the routed layout; not run yet: the scan shift
  simulation, the four-state simulation, coverage in CI, RTL freeze.

Figures below come from commit 77ad09b unless a row names a run on an
earlier commit: r06 and r08 ran on the RTL of b12cb21, before the segment
loads of 77ad09b (timing and power only) and the energy store guard of
c402fc6 (no change of function).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | placed WNS -8.2 ps; routed and extracted +70.1 ps (the flow's report); sign-off setup slack +31.2 ps on the r08 layout | r09, r10, r08 |
| hold, 8 ps uncertainty, SS and FF | met | -0.7 ps at FF, two endpoints (the flow's report, r10); sign-off hold slack +4.0 ps on the r08 layout | r10, r08 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | bench, workload run |
| size | about 50,000 cells, N from 24 to 40 | 79,361 synthesized at N = 40 (53,007 at N = 24) | r01, r09 |
| utilization, cells and macros over the core | 56% at the start | 56.0% planned, 60.3% routed | r09, r10 |
| outline | rectangle 1.4:1 | core 268.4 x 191.7 um (1.40:1) | r06 |
| idle power | at most 15% of full load | 10.2% at TT (estimate) | r09 |
| partial-load power | at most 40% of full load | 39.8% at TT (estimate) | r09 |
| flops behind clock gates | at least 90% | 98.9% of 18,709 | r06 placed netlist |
| SLVT share | at most 28% of cells | 7.6% | r06 placed netlist |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers | r10 |
| static IR drop | 3% per rail | 2.17% VDD, 2.79% VSS (the flow's own report, not sign-off) | r08 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,665 to 2,666 flops, chain 7 of 49 | r06 |
| DRC, LVS | kit deck clean | LVS passed; DRC without a verdict yet | r11 |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make test

It runs the bench and mutants on the RTL, synthesis, floorplan and placement,
the equivalence check of the placed netlist against the RTL, early sign-off on
the placed DEF, and the floorplan and scan check with its self-test. Single
stages: `make bench`, `make mutants`, `make synth floorplan place`,
`make equivalence`, `make early`, `make check-floorplan`, `make power`.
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
  pictures, Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `ncm_pkg.sv` holds N |
| `models/` | the project's own models of the three SRAM macros |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement and later stages |
| `scripts/` | table generator, floorplan check, power estimate |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
| `tools/` | everything that names the team's tools |
