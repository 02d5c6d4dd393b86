r12: whole sign-off run on the r10 layout, SIGNOFF PASS
======================================================

``signoff run`` with every group on the routed layout of r10 (RTL of commit
77ad09b, N = 40, built at six threads), with the configuration of commit
17b36a9 (the crossing entries added after r11) pointed at that build, ten
cores, ``--record``. Both modes, ``func`` and ``shift``, at SS, TT and FF.
The level is flat, so its own timing is the flat timing. The run took 55
minutes and ended::

    SIGNOFF PASS biwa_ncm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines that matter:

=============  =================================================================================
Check          Report line
=============  =================================================================================
slack          setup/func/SS +72.6 ps, ``u_lane.enable`` to ``u_lane.sum_q[17]`` in group 0 lane 20
slack          hold/func/FF +0.9 ps, ``u_capture.write_data[77]`` to bank 1's ``wd_in[77]``
slack          setup/shift/SS +640.9 ps, hold/shift/SS +22.3 ps (``scan_in[2]`` to an SI)
clocks         port skew at SS 28.5 ps of 47.1 (clk), 1.3 ps of 500 (ring_clk); clock slew 23.2 ps
electrical     0 pins over at any corner; worst slew 289 ps of 320 at SS, on a hold buffer
ir             VDD 0.72%, VSS 0.78% (limit 3%), 13 M9 pin shapes each, an estimate
power          76.1 mW on test=workload at TT, SRAMs from Liberty and ``power.macro_mw``
drc            258 rules, GDS equal to the database; 59,110 markers in 14 rules that stock
               blocks break too, not judged; 112 of 560 windows
gatesim        12 runs on the synthesized and 12 on the final netlist, from three random
               starts and all ones
coverage       lines 98.9% (1,485 of 1,502), branches 99.0% (988 of 998)
mutants        26 of 30 (bar 26), control 17 of 20 (bar 14)
lvs            7 of 7; no device extraction, since the kit has no LVS deck
goals          pass_cycles 590 (at most 600)
=============  =================================================================================

The mutant draw differs from the one in the verification document by one
survivor: ``segment_busy`` of group 1 stuck at 1, which loads a head register
copy in every cycle. It changes power, not any port, so the bench cannot see
it; it is listed in the verification document.

The project's own checks on the same layout:

====================  ========  ==========================================================
Check                 Result    Figure
====================  ========  ==========================================================
utilization           pass      56.00% at the floorplan (60.28% routed)
SLVT share            pass      9.72% of 98,762 cells
gated flops           pass      98.94% of 18,705 flops
scan shift            pass      8 chains, 18,701 flops, 0 mismatches
four-state reset      pass      RTL and netlist, three release orders, 0 unknown samples
power ratios          pass      idle 11.0%, partial load 39.8% of 38.75 mW at TT
====================  ========  ==========================================================

The power ratios are from the bench's activity on the final netlist with the
run's TT extraction. At SS they are 17.3% and 44.1%, where leakage is about
seven times that at TT; the limits are judged at TT. Partial load meets its
limit by 0.2 points.

Nothing failed, so ``signoff/pending`` has no row. The hold slack at FF
(+0.9 ps) is the thinnest figure. It sits at SRAM write data, which the next
layout (r13) clocks earlier.
