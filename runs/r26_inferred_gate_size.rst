r26: inferred gates of up to 16 bits (dropped)
==============================================

In every workload the clock trunk, the ungated part of the tree between the
clock port and the first clock gates, drew 2.44 mW at TT, and in idle it is
nearly all of the clock tree's 2.81 mW. The trunk switches about 3.3 pF in
every cycle, and 2.2 pF of that are the clock pins of the 887 gates that hang
on it, 839 of them inferred by synthesis (2.27 fF each). Synthesis leaves the
size of each inferred gate to cost and drive, and it split most enables into
gates of four to seven bits: each byte of the staged configuration has two
gates, for example. This run asked whether fewer, larger inferred gates take
that load off the trunk.

The synthesis script was given ``-max_bits 16`` for its clock gates and the
flow run from synthesis to the route ECO at six threads, in a worktree of
commit 55bb55b with the leakage stage of run r25. A second run with ``-max_bits
32`` stopped in the tree stage: its scan reorder found no output buffer on
``scan_out[4]``, and it was not pursued. Power was computed on the ECO's
netlist with the flow's own extraction, against the release layout at the
same stage (``make power`` with the ECO DEF and ``5_4_eco_after.spef``,
tables by ``scripts/power/compare.py``).

=================================  ==========  ==========
Figure                             r23         r26
=================================  ==========  ==========
clock gates                        1,303       745
inferred gates on the trunk        839         405
trunk buffers                      214         200
buffers below lane gates           529         687
buffers below segment gates        119         440
setup WNS after the ECO, SS        +76.6 ps    +60.3 ps
=================================  ==========  ==========

By kind at TT, mW::

    workload  run  clock tree  registers  combinational  leakage  total
    full      r23  9.475       14.395     14.163         0.213    38.245
    full      r26  11.483      14.570     14.347         0.227    40.628
    idle      r23  2.829       0.217      0.000          0.312    3.357
    idle      r26  2.631       0.218      0.000          0.342    3.192
    partial   r23  4.950       4.442      4.533          0.286    14.211
    partial   r26  5.261       4.430      4.365          0.315    14.372

The trunk lost half its gates but only 0.09 mW of switching (1.755 to 1.669
mW), because the tree builder sized the larger gates up to ICGx5 and beyond,
whose clock pins are two to three times larger, and the trunk still had to
reach the same area. Below the gates the tree builder cut the lanes and
segments into smaller clusters again, as on the r19 layout, with 479 more
buffers there. Full-load power rose by 2.4 mW at TT. Both ratios fell, but
only because full load rose, which is not the aim, so the setting was
dropped. What the trunk needs is fewer sinks in each part of the die, which
run r27 gets from gates above whole units.
