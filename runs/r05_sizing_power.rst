r05: partial-load and idle power against N
==========================================

N was first set nearest 50,000 cells, which is N = 24 (53,007 cells, r01).
The specification's partial-load limit is 40% of full load, so the three
power workloads of the testbench were run on the placed netlist at each N,
and power was computed from that activity.

Method: for each N the design was synthesized, floorplanned and placed by the
flow, a clock tree was built on the placed database for the estimate, and the
testbench's ``workload``, ``idle`` and ``partial`` runs were simulated on that
netlist. Each workload's window comes from the FIGURE lines the bench prints.
Power is standard-cell power (internal, switching and leakage, SRAMs left
out) with wires estimated from the placement, judged at the typical corner as
sign-off judges power. 100% of pins were annotated in every run.

=====  ======  =========  =======  ========  ============  ============
N      cells   full (mW)  idle     partial   idle / full   partial / full
=====  ======  =========  =======  ========  ============  ============
24     53,007  25.17      2.99     12.97     11.9%         51.5%
32     65,164  31.60      3.50     13.92     11.1%         44.1%
36     70,608  32.23      3.57     14.03     11.1%         43.5%
40     76,226  36.16      3.52     14.55     9.7%          40.2%
=====  ======  =========  =======  ========  ============  ============

Partial load hardly grows with N, since its 16-by-2 windows keep 32 lanes
busy whatever N is, while full load grows by about 0.8 mW a lane. Full load
at N = 36 is close to N = 32 because a 256-offset window then takes seven
passes of 36 and one of 4. The idle ratio is met at every N.

No N from 24 to 40 met 40% as the RTL stood. The largest item that both
partial and full load pay, besides the clock trunk, was the replica feed,
which shifted a 256-bit register every cycle (0.45 mW of the 13.9 mW of
partial load at N = 32), and a few ungated control registers (0.2 mW in every
workload). N was set to 40, the only value at which the ratio came within
reach, and those registers were reworked (r06).

At the slow corner the ratios are higher (44.0% partial and 15.2% idle at
N = 40), because leakage, which is the same in every workload, is about seven
times larger there. The figures are estimates: the clock tree is not the
layout's, wires are estimated from placement, the SRAM views are typical
only, and glitches are not counted.
