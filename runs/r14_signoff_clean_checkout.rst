r14: make signoff from a clean checkout, SIGNOFF PASS, RTL freeze
=================================================================

RTL freeze: the RTL is that of commit 77ad09b, unchanged since, and the
outline was fixed with it at commit 46d8e59 (core 268.38 x 191.70 um, from
the synthesized area at 56% and 1.4:1; the derivation is in the
specification, Floorplan). From here an RTL change needs a reason from a
report, a review or a failing test.

``make signoff NUM_CORES=6 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran in a
clean checkout of commit e22a639 with an empty HOME. It built the level from
the RTL to GDS (synthesis 19 s, floorplan 12 s, placement 40 s, tree 100 s,
global route 30 s, detailed route 35 s, ECO 23 s, final 81 s), ran the whole
sign-off run in both modes at SS, TT and FF (55 minutes), and then the
project's own checks (7 minutes, most of it the three power runs). From the
empty checkout to the last check took 68 minutes. The final DEF
is byte-for-byte that of r13, and the ECO stage found nothing to repair::

    before the ECO at slow: setup WNS 15.7 ps, hold WNS 16.6 ps
    before the ECO at fast: setup WNS 262.0 ps, hold WNS 11.1 ps
    Nothing fails: no cell changed, no net rerouted.

The level is flat, so its own timing is the flat timing. The run ended::

    SIGNOFF PASS biwa_ncm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

The lock check had nothing to compare in that checkout, which has no locked
files beside it; it passed on the same files in the project's own folder
(``make bench``). ``record`` wrote ``runs/signoff.csv``.

=============  =================================================================================
Check          Report line
=============  =================================================================================
slack          setup/func/SS +20.4 ps, ``u_config.frequency_step[0]`` to ``u_scheduler.trial_sum[21]``
slack          hold/func/FF +8.1 ps, ``u_scheduler.seed_write_word[11]`` to the context SRAM's
               ``wd_in[11]``; hold/func/SS +22.6 ps (``scan_in[1]`` to an SI)
slack          setup/shift/SS +617.7 ps, hold/shift/FF +8.1 ps
clocks         port skew at SS 28.5 ps of 47.1 (clk, 134 port registers), 1.4 ps of 500 (ring_clk)
electrical     0 pins over at any corner; worst slew 222 ps of 320 at SS
ir             VDD 0.72%, VSS 0.77% (limit 3%), an estimate
power          75.4 mW on test=workload at TT, SRAMs from Liberty and ``power.macro_mw``
drc            258 rules, GDS equal to the database; 58,544 markers in 14 rules that stock
               blocks break too, not judged; 112 of 560 windows
gatesim        12 runs on the synthesized and 12 on the final netlist, three random starts
               and all ones each
coverage       lines 98.9% (1,485 of 1,502), branches 99.0% (988 of 998)
mutants        26 of 30 (bar 26), control 17 of 20 (bar 14), the same survivors as r12
lvs, rtl       pass; the final netlist equals the RTL by proof except 82 of 57,863 compare
               points, which rest on 20,000 random cycles
=============  =================================================================================

The project's own checks:

====================  =======================================================================
Check                 Figure
====================  =======================================================================
utilization           56.00% at the floorplan (target 56 +-1), 57.97% routed with taps
SLVT share            6.04% of 84,484 cells (at most 28%)
gated flops           98.94% of 18,705 flops (at least 90%)
scan shift            8 chains (7 of 2,664 to 2,665 flops on clk, 49 on ring_clk), 0 mismatches
four-state reset      RTL and final netlist, three release orders, 0 unknown of 7,802 samples
power ratios          full load 38.10 mW, idle 4.23 mW (11.1%), partial load 15.21 mW (39.9%)
====================  =======================================================================

Power is from the bench's activity on the final netlist with the run's TT
extraction, standard cells only. At SS the ratios are 16.2% and 43.6%; the
limits are judged at TT. Partial load meets its limit by 0.1 point, which is
less than the estimate's error (no glitches, typical-only SRAM loads).

Against r12 on the r10 layout: 14,278 fewer cells, 1,185 um2 less
standard-cell area, full-load power 38.75 -> 38.10 mW, hold slack at FF
+0.9 -> +8.1 ps, setup slack at SS +72.6 -> +20.4 ps.

``make views`` then wrote the hand-off views of this layout in 32 s: the
GDS, an abstract LEF, timing models at SS, TT and FF from an SDC without
driving cells, the netlist, the SPEF and both modes' SDC. The timing models
were not checked against flat timing.

Nothing failed, so ``signoff/pending`` has no row. The picture is r13's,
since the layout is the same.

.. image:: pictures/r13_routed_n40.png
   :width: 600
