r15: clock tree of four buffer sizes, make signoff, SIGNOFF PASS
================================================================

The power report of r14 showed the clock tree ahead of the gates at 3.3 mW
in idle and 4.9 mW in partial load, 59% of its full-load figure, which held
the partial-load ratio at 39.9%. All 1,212 tree buffers were BUFx12, and
1.2 mW of the idle figure was their internal power, most of it in leaf
buffers that drive small clusters. The tree builder now chooses from
BUFx4, BUFx6f, BUFx8 and BUFx12 (commit 1e6a38f); it used 350, 683, 171
and 285 of them.

``make signoff NUM_CORES=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` then ran
in a clean checkout of commit 1e6a38f with an empty HOME: layout 7 minutes,
the whole sign-off run 48 minutes, the own checks 7 minutes. The layout is
byte-for-byte the trial build of the same settings, and the ECO stage found
nothing to repair. The RTL is still that of the freeze (commit 77ad09b). The
level is flat, so its own timing is the flat timing. The run ended::

    SIGNOFF PASS biwa_ncm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  check_figures (own check, build/flow/check-figures.log)
    PASS  scan_shift (own check, build/flow/scan-shift.log)
    PASS  xcheck (own check, build/flow/xcheck.log)
    PASS  power_ratios (own check, build/flow/power-ratios.log)

The lock check had nothing to compare in that checkout; it passes on the
same files in the project's folder. ``record`` wrote ``runs/signoff.csv``.

=============  =================================================================================
Check          Report line
=============  =================================================================================
slack          setup/func/SS +39.3 ps, ``u_lane.replica_q`` to ``u_lane.sum_i[17]`` in group 0 lane 29
slack          hold/func/FF +9.8 ps, ``ring_in[2]`` to ``u_ring.frame_address[2]``;
               hold/func/SS +24.7 ps (``scan_in[6]`` to an SI)
slack          setup/shift/SS +641.2 ps, hold/shift/FF +9.8 ps
clocks         port skew at SS 11.1 ps of 47.1 (clk, 134 port registers), 1.9 ps of 500 (ring_clk)
electrical     0 pins over at any corner; worst slew 208 ps of 320 at SS
ir             VDD 0.77%, VSS 0.75% (limit 3%), an estimate
power          74.6 mW on test=workload at TT, SRAMs from Liberty and ``power.macro_mw``
drc, lvs       pass; GDS equal to the database
gatesim        24 of 24: 12 runs on each netlist, three random starts and all ones each
coverage       lines 98.9%, branches 99.0%
mutants        26 of 30, control 17 of 20, the same seven survivors as r12 and r14
=============  =================================================================================

Own checks and the change against r14 (same RTL, outline and placement):

==============================  ==================  ==================
Figure                          r14                 r15
==============================  ==================  ==================
sign-off setup slack, SS        +20.4 ps            +39.3 ps
sign-off hold slack, FF         +8.1 ps             +9.8 ps
clock tree buffers              1,212 BUFx12        1,489 of four sizes
standard cells                  84,484              86,023
standard-cell area              14,681 um2          14,730 um2
utilization, floorplan / routed 56.00% / 57.97%     56.00% / 58.07%
SLVT share                      6.04%               7.90%
flops behind clock gates        98.94%              98.94%
scan shift, 8 chains            pass                pass
four-state reset check          pass                pass
full load, TT                   38.10 mW            37.33 mW
clock tree, full load / idle    8.20 / 3.32 mW      7.18 / 3.01 mW
idle / full load, TT (SS)       11.1% (16.2%)       10.5% (15.9%)
partial / full load, TT (SS)    39.9% (43.6%)       39.5% (43.3%)
==============================  ==================  ==================

Power is from the bench's activity on the final netlist with the run's TT
extraction, standard cells only. Partial load now meets its limit by 0.5
point, still no more than the estimate's error. The tree has 277 more
buffers and the hold repair after it 1,539 more cells in all, since leaf
skew rose; the tree stage still ended with FF hold above its 12 ps margin.

.. image:: pictures/r15_routed_n40.png
   :width: 600
