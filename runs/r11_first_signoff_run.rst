r11: first whole sign-off run, on the r10 layout
================================================

``signoff run`` with every group, on the routed layout of r10 (RTL of
commit 77ad09b, N = 40), with the configuration's ``[files]`` pointed at that
build and six cores. Both modes, ``func`` and ``shift``, at SS, TT and FF.
The level is flat, so its own timing is the flat timing. The crossings
entries were not yet in the configuration for this run; they were added
after it and the crossings check then passed on the same layout (7 of 7).

Checks that finished before this record was written:

=============  ========  =============================================================
Check          Result    Lines that matter
=============  ========  =============================================================
lock           pass      2 of 2
design         pass      14 of 14
bench          pass      16 of 16
size           pass      2 of 2
structure      pass      6 of 6
equiv          pass      6 of 6, the final netlist equal to the synthesized one
rtl            pass      7 of 7, the final netlist equal to the RTL
crossings      fail      1 of 2: no ``[[crossing]]`` entries yet (passed 7 of 7 with them)
placement      pass      4 of 4
grid           pass      7 of 7
lvs            pass      7 of 7
parasitics     pass      3 of 3
electrical     pass      13 of 13
slack          pass      39 of 39, both modes, three corners
corners        pass      11 of 11
coverage       pass      3 of 3
exceptions     pass      3 of 3
constrained    pass      19 of 19
clocks         pass      16 of 16
sdc            pass      21 of 21
macros         pass      15 of 15
routing        pass      6 of 6, 0 router violations
antenna        n/a       the kit has no antenna rules
=============  ========  =============================================================

Still running when this record was written, so without a verdict here:
gatesim, power, ir, drc, mutants, goals and the project checks that follow
them. The run's verdict is therefore not known, and the
design is not signed off. The slack check passing agrees with the flow's own
report except for the fast-corner hold miss of 0.7 ps that the flow's final
report shows at two endpoints; sign-off, which reads each corner in its own
session, found no hold miss.

Not run at all yet: the project's own scripts (scan shift simulation through
every chain, the four-state simulation after reset, the power ratios on the
routed netlist).
