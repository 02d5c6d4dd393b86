r21: clock tree census of r15, the r19 layouts and r20
======================================================

The records of r19 and r20 say that the clock tree grew from 1,489 buffers
on r15 to about 2,100 with the segment gates, and that the cause was not
found. This run builds no layout. We counted the clock network of five
existing layouts from their final DEFs with a new script,
``scripts/clock_tree_census.py``, which walks each clock from its port
through buffers and clock gates and sorts every buffer by the gate at the
root of its subtree, by level and by net. Besides r15 and r20 it read the
three layouts of the r19 power work, all built at four threads:

* r19a, the segment gates with their counters on the band clock (commit
  cdd90d3);
* r19, the same with the derotator gate (commit 5889a12), whose figures the
  r19 record gives;
* r19x, the r19 test layout without the derotator gate.

The command was::

    openroad -python -exit scripts/clock_tree_census.py --out runs/r21_clock_tree_census.txt \
      --def BASE/flow/final/biwa_ncm.def --label r15 --def R19A.def --label r19a \
      --def R19/flow/final/biwa_ncm.def --label r19 --def R19X/flow/final/biwa_ncm.def --label r19x \
      --def FINAL/flow/final/biwa_ncm.def --label r20

and ``runs/r21_clock_tree_census.txt`` holds all it printed, with the path
and checksum of each DEF. It starts::

    figure                           r15       r19a      r19       r19x      r20
    repeaters on the clock network   1489      1644      2113      2067      1452
    from the tree builder            1475      1630      2099      2053      1438
    SRAM clock feeds                 14        14        14        14        14
    from repair or synthesis         0         0         0         0         0

Cause
-----

The release layout's tree did not grow. r20 has 1,452 clock buffers, 37
fewer than r15, and no inverter or repair buffer sits on any clock net. The
tree-stage DEFs of r15, r19 and r20 give the same counts as the final ones,
so nothing after the tree stage adds or removes a clock buffer. The figure
of 2,113 belongs to the r19 layout alone, and it was carried into the
README's open points without a count on r20. The clock group's power
agrees. In full load at TT it is 9.33 mW on r20 against 9.23 mW on r15,
both on sign-off's TT extraction. On the flow's own extraction the r19
layout drew 11.49 mW against r15's 9.36 mW (run r19).

The segment gates did change the shape of the tree. The band gate of each
group now drives five segment gates, five inferred gates and 42 flops,
where on r15 it drove the 40 lane gates and 277 chain flops. A segment gate
drives 8 lane gates and 48 chain flops. The accumulators sit behind three
gates instead of two, so the deepest buffer is one level further from the
port (7 against 6) and the tree builder's latency rose by about 10 ps
(268.4 to 302.3 ps against 258.9 to 292.2 ps, with 33.8 against 33.3 ps of
skew). The routed clock wire rose from 52,174 to 58,769 um, most of it in
the energy store subtrees (23,741 to 27,808 um), whose sinks did not
change. The builder's own estimate was the same for both (57,975 and
57,888 um), so the extra wire comes from routing. We did not find why.

Where the r19 layouts grew
--------------------------

All four segment-gated layouts have the same gates, the same sinks under
each gate and the same spread of those sinks (29.3 to 31.5 um across a
lane's 36 accumulators, 47.2 to 50.8 um across a segment). The builder's
settings are also the same at every commit, since ``git diff 668bd8d
763c478 -- flow/`` changes only the repair margins after the tree and adds
the lane report. What differs is how the builder treated the lane gates:

* In r15 and r20 it clocked most lanes from three leaves, 10.9 to 11.0
  flops a leaf on average, and kept most lane gates at ICGx3 or ICGx4. In
  r20, 96 of the 160 lane gates hang straight on their segment gate's
  output.
* In r19 and r19x it cut every lane into four or more leaves, 8.4 to 8.5
  flops a leaf, sized all 160 lane gates to ICGx5p33DC or larger (126 of
  them to ICGx8DC, the largest) and gave about a hundred of them a buffer
  of their own. Below the segment gates it then made 370 leaf nets against
  106 on r20 (3.0 against 9.7 sinks a leaf), in up to three levels. We read
  this as the builder matching the chain flops' clock to the extra buffer
  and gate in front of the accumulators.
* r19a lies in between, with 84 lane gates at ICGx8DC and 17 on their own
  buffer.

The census shows it in its table of hand-placed gates by cell and by what
drives their clock pin. The lane rows of r19 and r20 read::

    Hand-placed clock gates by cell and by what drives their clock pin, r19
    gate          cell        gate or port  shared repeater  own repeater
    lane          ICGx5p33DC  0             3                6
    lane          ICGx6p67DC  0             8                17
    lane          ICGx8DC     0             48               78

    Hand-placed clock gates by cell and by what drives their clock pin, r20
    gate          cell        gate or port  shared repeater  own repeater
    lane          ICGx3       75            0                0
    lane          ICGx4       15            23               0
    lane          ICGx4DC     2             0                0
    lane          ICGx5p33DC  1             0                0
    lane          ICGx6p67DC  3             8                1
    lane          ICGx8DC     0             32               0

Between r20 and r19 the lane subtrees gained 158 buffers and the segment
subtrees 308. The band, energy store, derotator and port subtrees make up
the rest of the 661.

==========================================  ==============  ==============  ==============  ==============  ==============
Figure                                      r15             r19a            r19             r19x            r20
==========================================  ==============  ==============  ==============  ==============  ==============
clock buffers                               1,489           1,644           2,113           2,067           1,452
clock gates                                 1,257           1,297           1,303           1,297           1,303
gated nets with buffers below them          222             232             238             230             238
buffers below band / segment gates          116 / .         81 / 164        127 / 427       109 / 450       47 / 119
buffers below lane / energy store gates     523 / 490       536 / 619       687 / 552       681 / 600       529 / 462
buffers on the port's own subtree (clk)     286             214             231             194             214
leaves per lane (36 flops)                  3.27            3.35            4.29            4.26            3.31
buffers per segment gate                    .               8.2             21.4            22.5            6.0
lane gates ICGx5p33DC or larger             51              85              160             160             45
lane gates on a buffer of their own         0               17              101             100             1
lane gates straight on the segment gate     .               32              0               0               96
deepest buffer, levels from the port        6               7               7               8               7
latency, tree builder (ps)                  258.9 to 292.2  .               280.7 to 307.7  294.2 to 317.5  268.4 to 302.3
skew, tree builder (ps)                     33.3            .               27.0            23.4            33.8
clock wire, builder's estimate (um)         57,975          .               61,913          60,754          57,888
clock wire, routed (um)                     52,174          62,251          63,739          62,285          58,769
threads                                     6               4               4               4               6
==========================================  ==============  ==============  ==============  ==============  ==============

The flow's own report after the tree reads on r19 and r20::

    cts_tree at slow: setup WNS -54.1 ps TNS -3239.3 ps, hold WNS -38.5 ps TNS -1684.8 ps
    cts_tree at slow: setup WNS -46.7 ps TNS -5127.0 ps, hold WNS -44.4 ps TNS -1941.3 ps

Which input tipped the builder was not found. Between 5889a12 and 763c478
the netlist gained the ring guard's three flops and the input port buffers
moved to their pins, and the builds went from four threads to six. None of
these touches a lane's clock, yet the tree went from 2,113 to 1,452 buffers.
A build of r15's netlist at four threads wrote a tree-stage DEF identical to
r15's at six, so the thread count alone did not move r15's tree, but that
was not tried on a segment-gated netlist. r19a, also at four threads, had
1,644. We read the growth as the builder settling on one of two outcomes
for nearly the same input. The cluster size at the lanes decides it, and
the gate sizes and the padding of the chain flops follow. The segment gates
are therefore not the cause of a larger tree, and the release layout has the
smallest tree of the five.

Next
----

We would first build the tree stage alone from r20's placement at four
threads and from the r19 placement at six (about 90 s each), which tells
whether the thread count or the netlist tipped the builder.

Then we would fix the leaf clusters at 12 sinks (``CTS_CLUSTER_SIZE``,
which the flow passes to the tree builder). With clusters filled up to that
count each lane should get three leaves, as on r15 and r20, and its gate
should then need no large cell and no buffer of its own. That should hold the tree near 1,450
buffers in every layout and keep the clock group at r20's figure rather
than the 2.1 mW more than r15 that the r19 layout drew in full load. Skew and hold at
the fast corner must be checked on such a tree, since the builder would
lose some freedom to balance the branches.

What was not checked
--------------------

No layout was built and no sign-off check was run. The three r19 layouts
were read from the build folders of the r19 power work, not from clean
checkouts, and r19a's logs were not kept, so its builder figures are
missing. The tree stage writes its DEF after the repair that follows the
tree, so it was not separated whether the builder or that repair sized the
lane gates. The rise of the routed clock wire on r20 was not explained, the
latency was not measured per gate kind, and the tree's power was not
measured again.

The census stops on any clock pin that it cannot sort and on a missing
clock port. On a copy of the figures check's bad DEF with an AND gate added
to the clock net it stopped with
``error: 2 pins of the clock network could not be classified``.
