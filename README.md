# Biwa-NCM

Biwa-NCM is the neighbor-cell SSB timing and RSRP tracker of a 5G handset
modem. It keeps up to 32 neighbor cells with four SSB beams each in sync
during connected mode: the DFE writes a 16,384-sample snapshot in each
measurement gap, four derotator groups of N correlator lanes search timing
and frequency hypotheses around each beam's estimate, and a tracking unit
updates the beam's timing, frequency and layer-3 filtered RSRP and sends a
64-bit report. It is one flat hard macro in ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with seven SRAMs.

<img src="runs/pictures/r15_routed_n40.png" width="420" alt="routed layout at N = 40 (run r15)">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers, commands and reports in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).
The chip team's integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **signed off**: the whole sign-off run on the layout of run
r15, built from a clean checkout of commit 1e6a38f by `make signoff`, ended
SIGNOFF PASS in both modes, `func` and `shift`, at SS, TT and FF, with
nothing in `signoff/pending`. The project's own checks (utilization, SLVT
share, clock gating, scan shift through every chain, the four-state reset
check and the power ratios) passed on the same layout. The two layouts
before it also passed whole runs: r10 (run r12) and r13 (run r14).

The RTL is frozen: it is the RTL of commit 77ad09b, unchanged since, and
the freeze took effect with the fixed outline at commit 46d8e59. From there
an RTL change needs a reason from a report, a review or a failing test.
The outline was fixed at the freeze from the synthesized area at 56% and
1.4:1 (specification, Floorplan). CI runs bench, coverage and mutants from
the freeze on. The whole run was not made with `--release`, whose bars were
not tried.

Closed: specification, interface and review table; reference model and
twelve-run bench; N set from the trial synthesis and power estimates
(runs/r01, r05); clock tree, routing, ECO stage and GDS; a whole sign-off
run on the routed design (r12, r14, r15); the own checks, each seen to fail
on a bad input; coverage at 98.9% of lines and 99.0% of branches.

Open and known weaknesses (doc/verification.rst has the full list):

- partial-load power meets its limit by 0.5 point at TT (39.5%), no more
  than the estimate's error, and at SS it is 43.3%; masked lanes' chain
  registers still shift every cycle;
- setup slack at SS is +39.3 ps (r15), against +72.6 ps on the r10 layout,
  which had 14,000 more hold buffers; the cause of the difference was not
  found;
- over two draws eight mutants survive: six are read as unable to reach a
  port, without proof, one is the unreachable RSRP clamp, and one
  (`segment_busy` stuck at 1) only costs power, which the segment-load
  check on the RTL catches;
- the SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates; the kit has no LVS deck and sign-off's DRC judges only the
  rules that stock blocks keep;
- the ring clock runs at 2.3 ns in eleven bench runs; the cases whose order
  the interface leaves free are not checked.

Figures below come from commit 1e6a38f (layout r15) unless a row names
another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | sign-off setup slack +39.3 ps at SS (+20.4 ps on r13, +72.6 ps on r10) | r15, r14, r12 |
| hold, 8 ps uncertainty, SS and FF | met | sign-off hold slack +9.8 ps at FF, +24.7 ps at SS (+0.9 ps at FF on r10) | r15, r12 |
| pass cycles (one pass, N x 4 window) | at most 600 | 590 | bench, workload run |
| size | about 50,000 cells, N from 24 to 40 | 79,361 synthesized at N = 40 (53,007 at N = 24); 86,023 routed | r01, r09, r15 |
| utilization, cells and macros over the core | 56% at the start | 56.00% at the floorplan, 58.07% routed | r15 |
| outline | rectangle 1.4:1, fixed at freeze | core 268.38 x 191.70 um (1.40:1), die 272.70 x 196.02 um | r10, r15 |
| idle power | at most 15% of full load | 10.5% at TT (15.9% at SS), estimates from the final netlist | r15 |
| partial-load power | at most 40% of full load | 39.5% at TT (43.3% at SS), estimates from the final netlist | r15 |
| flops behind clock gates | at least 90% | 98.94% of 18,705 | r15 |
| SLVT share | at most 28% of cells | 7.90% of 86,023 cells | r15 |
| signal layers | M2 to M7 | routed on M2 to M7, 0 router markers, 0 overflow | r15 |
| static IR drop | 3% per rail | 0.77% VDD, 0.75% VSS (sign-off, an estimate) | r15 |
| scan | eight chains, ring registers alone in chain 7 | chains 0 to 6 of 2,664 to 2,665 flops, chain 7 of 49; scan shift passes | r15 |
| DRC, LVS | kit deck clean | sign-off drc and lvs pass; the kit has no LVS deck, and drc judges only the rules that stock blocks keep | r15 |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make test

It runs the bench, coverage and mutants on the RTL, synthesis, floorplan and
placement, the equivalence check of the placed netlist against the RTL,
early sign-off on the placed DEF, the floorplan and scan check, the scan
shift and four-state checks on the placed netlist, the segment-load check on
the RTL, and the self-tests of the project's checks. `make signoff` builds
the level from the RTL to GDS (`synth floorplan place cts global-route route
eco final`), runs the whole sign-off run and then the project's own checks
(`check-figures`, `scan-shift`, `xcheck`, `power-ratios`); it took about an
hour on 15 cores (runs/r14, r15).
`make views` writes the hand-off views (GDS, abstract LEF, Liberty at SS,
TT and FF, netlist, SPEF and both modes' SDC) to `build/flow/views/` from
the final layout and its sign-off run, and `make views-check` holds them to
that layout (doc/verification.rst, Hand-off views).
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
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and hand-off views |
| `scripts/` | table generator, floorplan and figures checks, power, scan and four-state checks |
| `signoff/` | sign-off configuration and locked limits; `signoff/pending` lists open items when there are any |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and verification |
| `tools/` | everything that names the team's tools |
