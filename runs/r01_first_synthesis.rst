r01: first synthesis at N = 32
==============================

The whole RTL was synthesized at N = 32 lanes per group on the SS libraries
(LVT first, then SLVT, then the SRAMs), with clock gates inferred for the
enabled registers and register names kept.

============================  ==========================
Figure                        N = 32
============================  ==========================
cells                         65,164
registers                     15,625
standard-cell area            10,432 um2
area with the macros          25,162 um2
clock gates inferred          903 (5,368 register bits)
SLVT share                    10.7%
============================  ==========================

The plan estimated about 68,000 cells at N = 32, so the itemized estimate of
the review (R9) holds within 5%. The same synthesis at other N gave:

=====  =======  =========
N      cells    registers
=====  =======  =========
24     53,007   13,149
28     59,813   14,389
32     65,164   15,625
36     70,608   16,863
40     76,226   18,099
=====  =======  =========

A lane costs about 330 cells flattened, with the energy store and the result
bus share that grows with it. N = 24 comes nearest 50,000 cells. Its
partial-load power was then estimated on the placed netlist (r05) before N
was set.

Synthesis first met its own estimate with 3 ps to spare, and placement then
lost 20 to 60 ps on the lane adders, which synthesis had built as small
ripple chains. Synthesis now times late cell delays with 5% more than the
layout's derate (r03).
