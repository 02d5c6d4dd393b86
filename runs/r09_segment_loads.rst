r09: head register copies load only for busy segments
=====================================================

r07 left partial load at 40.1% of full load. By unit, the lanes drew 27% of
their full-load power in partial load where the 32 busy lanes of 160 would
give 20%: in groups 0 and 1 every copy of the head register (one per eight
lanes, r06) loaded a new sample in every cycle, so the broadcast wires and
the isolation inputs of the 24 masked lanes toggled all the time.

Fix: each lane's next-enable term (the mask bit taken with a window's first
marker, or its enable held until the window's last cycle) is ORed over its
segment, and the segment's copy loads only ahead of a cycle in which one of
its lanes accumulates. A lane uses the sample only while it is enabled, so
the sums are unchanged, and the bench passed unchanged.

Power by the method of r05 on the placed netlist at N = 40 (TT, estimate):

==================  ==================  ==================
Figure              before (r07)        after
==================  ==================  ==================
full load           37.08 mW            36.19 mW
idle                3.29 mW (8.9%)      3.69 mW (10.2%)
partial load        14.88 mW (40.1%)    14.39 mW (39.8%)
placed WNS / TNS    -15.5 / -122.3 ps   -8.2 / -8.2 ps
synthesized cells   77,906              79,361
==================  ==================  ==================

At SS the ratios are 15.4% idle and 43.4% partial load. Partial load now
meets its limit at TT with 0.2 points to spare, which is less than the error
of an estimate with a stand-in clock tree and placement wires: it has to be
measured again on the routed design.

The lanes fell only from 5.98 to 5.78 mW, still 27% of full load, because
the chain registers of the masked lanes (replica bits, window markers,
enable) still shift in every cycle of a pass. The derotators fell from 3.53
to 3.22 mW. Idle rose by 0.4 mW, all in the clock tree that the estimate
builds (380 buffers running in idle instead of 201) for nearly the same set
of gates; the cause is not found.

The one placed path left is inside lane 29 of group 2 (``replica_q`` to
``sum_q[17]``); the worst path into a head copy has about 85 ps of slack.
