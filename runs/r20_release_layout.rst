r20: the release layout, make signoff from a clean checkout
============================================================

The release layout carries every change of the closure work on the RTL and
the flow:

* the ring guard, so the core takes no ring write until the ring domain has
  left its reset, and the power-up rule that both resets are asserted, in
  either order of release (specification, Power-up);
* the segment clock gates and the derotator gate (r19);
* the 40 ps setup margin of the global-route repair (r17), which keeps the
  lane loop's slack from one layout to the next;
* a buffer at every input pin, with the port net kept out of repair
  (``flow/port_buffers.tcl``). The views check had found the timing model's
  setup arcs of four scan inputs up to 3.3 ps optimistic against flat timing.
  Those inputs reached their first cell over 60 to 108 um of wire, and the
  model writer misjudges the input slew on such a wire. With the buffers at
  the pins every arc lies within its tolerance;
* an ECO stage that runs wherever a corner is under its margins, with a
  fast-corner hold margin of 13 ps. The port buffers left the ring inputs'
  hold at 7.9 ps after extraction. A first margin of 10.5 ps gave +11.5 ps
  in the flow, but a sign-off slack run on that layout read +8.7 ps on a
  snapshot SRAM's write-data pin, under r15's 9.8 ps, because sign-off reads
  the SRAM pins about 3 ps below the flow's own extraction. With 13 ps the
  ECO added 1,528 hold buffers, resized 39 cells and rerouted 3,091 nets
  with 0 router markers.

The run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` and
then ``make views views-check``, in a clean checkout of commit 763c478 in
the project's folder with an empty HOME, the layout at six threads. A
first attempt with ``--release --record`` stopped at once, since a release
compares its figures with the record and may not write it. A release run
could not pass in any case while the mutant item is open, and the record
had to be renewed first because the figures moved by more than 2% (the
partial-load window of the bench moved from 49,754 to 34,878 ns).

The layout reached GDS in about nine minutes: setup +76.6 ps and fast-corner
hold +13.3 ps in the flow's final report, 0 global-route overflow (tightest
area at 100% of what detailed routing can fill, in the snapshot channel),
0 router markers. A second build of the same commit in another folder gave a
byte-identical final DEF. The sign-off run took 42 minutes at ``-j 12`` and
ended::

    PASS  slack        39 of 39 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 2166 s
    PASS  drc          3 of 3 items passed, 2304 s
    PASS  ir           2 of 2 items passed, 2464 s
    OPEN  mutants      1 of 2 items passed, 2528 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN biwa_ncm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

The mutant check's lines::

    all fail 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 1 set aside)

Its survivors are ``used_2``, ``live_3`` in the band enable, ``replica_q_4``,
``segment_busy`` and the RSRP clamp. The fifth one is new with the segment
gates, which rewrote the band enable. Bench tests for each of them and proofs
with the equivalence tool did not settle any, so the item stands in
``signoff/pending`` (doc/verification.rst, Mutants).

=================================  ==================  ==================
Figure                             r15                 r20
=================================  ==================  ==================
sign-off setup slack, SS           +39.3 ps            +80.9 ps
sign-off hold slack, FF / SS       +9.8 / +24.7 ps     +11.0 / +35.9 ps
worst setup path                   lane loop,          broadcast into the
                                   ``replica_q`` to    lane loop, group 2
                                   ``sum_i[17]``       derotator to lane 9
lane-loop slack, flow, 4 groups    35.7 to 36.6 ps     76.6 to 82.3 ps
port register skew, SS, ``clk``    11.1 ps             15.8 ps
standard cells                     86,023              87,340
standard-cell area                 14,730 um2          14,935 um2
utilization, floorplan / routed    56.00% / 58.07%     56.22% / 58.47%
SLVT share                         7.90%               12.42%
flops behind clock gates           98.94%              99.02%
IR drop, VDD / VSS                 0.77% / 0.75%       0.81% / 0.72%
full load, standard cells, TT      37.33 mW            37.86 mW
idle / full load, TT (SS)          10.5% (15.9%)       8.8% (15.0%)
partial / full load, TT (SS)       39.5% (43.3%)       37.1% (41.5%)
mutants, all / control             26 / 17 of 30 / 20  25 / 17 of 30 / 20
=================================  ==================  ==================

``make views views-check`` followed on the same build::

    PASS timing_SS: 610 arcs compared, 0 off by more than their tolerance; worst against its tolerance:
      setup rise ring_in[1] from ring_clk, model 273.663 ps, flat 272.764 ps, +0.898 ps against 2.737 ps
    PASS timing_FF: 610 arcs compared, 0 off by more than their tolerance
    PASS lef_pins: 158 of 158 signal pins on the same layer, edge and shape
    PASS netlist_equivalence: the equivalence run on 70de6d2fbcd3 ended with exit 0
    PASS sdc_shift_FF: 0 messages reading the SDC, 0 lines from check_setup
    views: 19 passed, 0 failed

The four scan inputs whose setup arcs failed on r15 by up to 3.3 ps now lie
within tolerance, since their buffers stand at the pins. The shift SDC
first left 574 endpoints unconstrained on this RTL, because repair had put
clock inverters into the ``scan_en`` tree that the generator did not
follow; it follows them now. The views check's self-test failed its five
damaged inputs, as it must. The pin table of the integration notes was
regenerated from this layout (``make pin-table``).

What the pictures show
----------------------

.. image:: pictures/r20_routed_release.png
   :width: 600

.. image:: pictures/r20_congestion.png
   :width: 360

The four snapshot SRAMs fill the west quarter, with the capture channel
between the columns; the replica pair and the context SRAM sit on the east
edge. The placer put group 0 along the north edge, group 2 along the south
edge at the east, group 3 in the middle to the east and group 1 in the middle
to the west beside the snapshot block (specification, Floorplan), a different
order from the layouts of the freeze. The congestion map, drawn by
``flow/congestion_map.py`` from the global-route guides (each guide box
counts as one track, so stacked pins read high), has a median tile demand of
0.15 and a 90th percentile of 0.40. The highest tiles, up to 0.79, lie in
the snapshot channel around (34, 105) um, where the capture word register,
the sample select and the DFE wires from the strip meet, and the router's
tightest area is there too, at (36.5, 112.9) um. The rest of the core stays
below half its tracks, with holes where the groups left room.

Next we would try a soft blockage over the strip and the channel's mouth, so
that group 1's head and the derotator multipliers move east of the snapshot
block, and place each head register copy at its segment, which would shorten
the broadcast into the lane loop that is now the worst setup path.

What was not checked
--------------------

The run was not made with ``--release``, which fails while an item is open;
the release bars were last met on the r15 layout (r16). The DRC deck ran on
112 of the die's 560 windows and does not judge 57,024 markers in 14 rules
that stock blocks also break. The kit has no LVS deck. The SRAM views are
typical only.
