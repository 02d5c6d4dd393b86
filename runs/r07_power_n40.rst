r07: power estimate at N = 40
=============================

The three workloads on the placed netlist of r06 (N = 40), with the method of
r05: gate-level runs of the testbench over each workload's window, a clock
tree built on the placed database for the estimate, wires from placement,
standard cells only, judged at the typical corner. Every pin was annotated.

============  ===============  ========  ========  ==============
Workload      Window (ns)      TT (mW)   SS (mW)   of full at TT
============  ===============  ========  ========  ==============
full load     34,575..50,598   37.08     31.57     100%
idle          15,676..20,381   3.29      4.42      8.9%
partial load  49,754..66,129   14.88     13.78     40.1%
============  ===============  ========  ========  ==============

Idle meets its 15% limit with room. Partial load misses 40% by 0.1 point,
which is inside the error of the estimate but is not a pass.

By unit (unnamed cells count for the unit they drive):

============  ==========  =======  ============  ========
Unit          full (mW)   idle     partial       of full
============  ==========  =======  ============  ========
lanes         22.15       0.12     5.98          27%
clock tree    6.40        2.37     3.74          58%
derotators    6.11        0.13     3.53          58%
energy        0.94        0.15     0.40          43%
group heads   0.59        0.14     0.36          61%
snapshot      0.30        0.01     0.30          101%
scheduler     0.20        0.12     0.21          101%
other units   0.38        0.29     0.36
============  ==========  =======  ============  ========

In partial load 32 of 160 lanes are busy, so 20% of the lanes' full-load
power is what the masking alone would give; they draw 27%, because groups 0
and 1 still broadcast the derotated sample into their 24 masked lanes every
cycle and their chain registers shift. The clock trunk up to the gates is
paid in every workload. Every group and lane gate that should stop did stop
(under 1% of edges) in idle and in partial load.

Against r05's N = 40 trial (full 36.16, partial 14.55 mW), the split
multiply and the head register copies of r06 added power in both workloads,
and the held replica word and the gated control registers took some back.
