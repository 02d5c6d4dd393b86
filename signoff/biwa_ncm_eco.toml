# Sign-off configuration of release 1.4: the DETECT change and the mend of the core reset as one ECO on
# release 1.2's routed database. It keeps release 1.2's names, and its design is the patched copy that
# make writes into the build.
include = "signoff/biwa_ncm.limits.toml"
name = "biwa_ncm"
design = "build/eco/src/design.json"
# Time-outs times 3, as for release 1.2
patience = 3

# The ECO's build folder and release 1.2's, which holds the start of the frozen check
[vars]
flow = "build/eco/flow"
release = "build/flow"

[files]
synth = "$flow/synth/biwa_ncm.v"
def = "$flow/final/biwa_ncm.def"
gds = "$flow/final/biwa_ncm.gds"

[[mode]]
name = "func"
sdc = ["constraints/biwa_ncm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/biwa_ncm_shift.sdc"]

# Own models: the kit's OR writes into the old word, and 64x256 ships none
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "full_from_ns"
to_ns = "full_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after a first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capturing", "u_capture.complete", "u_scheduler.run_active", "u_config.ring_acknowledge", "u_ring.request",
  "u_config.ring_lost", "u_ring.u_lost_sync.sync_out"]
reason = "STATUS bits into the ring domain, the four-phase request and acknowledge, and the core's lost flag and the ring's copy of it handed back, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_reset.released"]
gated_by = ["u_core_reset.hold[1]"]
reason = "the ring's release flag into the core's ring guard, through two flops that the core reset clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.hold[1]"]
reason = "the core-in-reset STATUS bit, synchronized into the ring domain on its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_chain"]
reason = "core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset.release_chain", "u_ring.u_reset.released"]
reason = "ring reset, asserted asynchronously and released through its two-flop synchronizer; it also clears the release flag at once"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data", "u_ring.request_address"]
reason = "held stable by the ring side from before its request rises until the acknowledge falls; the core takes them on the synchronized request's rising edge"

# Targets of the ECO on the frozen check's figures, with bounds derived from the plan (doc/eco.rst).
# Added: the plan's 450 cells (355 of the patched cones, 54 of the hold multiplexers that stand for the
# new and changed clock gates, 41 flops) and at most one repair buffer for every three.
[[goal]]
figure = "cells_added"
max = 600

# Removed: the 233 cells of release 1.2 that only the changed registers' old data inputs read
[[goal]]
figure = "cells_removed"
max = 233

# Start cells are kept from resizing, and none moves.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: the 1,070 nets that the plan names, the scan, scan-enable and clock nets of the 41 new flops
# (at most 123), and two nets for each of the 150 repair buffers that the added bound allows
[[goal]]
figure = "nets_rerouted"
max = 1493

# Release 1.2's final layout is frozen but for the ECO's cells and wires.
[frozen]
start = "$release/final/biwa_ncm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the DETECT change and the core reset mend are one functional ECO on release 1.2's routed database"
# except: begin, written by scripts/eco/frozen_except.py
# The 210 gates of the changed registers' old cones, and of the repair buffers on them,
# that drove nothing once those registers took their new cones and were swept. The placement
# item counts each as a removed start cell.
except = [
  "_101635_",
  "_101700_",
  "_102318_",
  "_102418_",
  "_102419_",
  "_102420_",
  "_102421_",
  "_102422_",
  "_102423_",
  "_102424_",
  "_102425_",
  "_102426_",
  "_102427_",
  "_102428_",
  "_102429_",
  "_102430_",
  "_102431_",
  "_102432_",
  "_102433_",
  "_102434_",
  "_102435_",
  "_102436_",
  "_102437_",
  "_102923_",
  "_103171_",
  "_103369_",
  "_103370_",
  "_103385_",
  "_103387_",
  "_103388_",
  "_103389_",
  "_103393_",
  "_122994_",
  "_123360_",
  "_123361_",
  "_123362_",
  "_123363_",
  "_123364_",
  "_123365_",
  "_123366_",
  "_123367_",
  "_123368_",
  "_123369_",
  "_123370_",
  "_123371_",
  "_123372_",
  "_123373_",
  "_123374_",
  "_123375_",
  "_123376_",
  "_123377_",
  "_123378_",
  "_123379_",
  "_123380_",
  "_123381_",
  "_123382_",
  "_123383_",
  "_123384_",
  "_123385_",
  "_123386_",
  "_123387_",
  "_123388_",
  "_123389_",
  "_123390_",
  "_123391_",
  "_123392_",
  "_123393_",
  "_123394_",
  "_123395_",
  "_123742_",
  "_123743_",
  "_123744_",
  "_123745_",
  "_124644_",
  "_124645_",
  "_124646_",
  "_124647_",
  "_124648_",
  "_124649_",
  "_124650_",
  "_124651_",
  "_124652_",
  "_125288_",
  "_125289_",
  "_125290_",
  "_125291_",
  "_125292_",
  "_125293_",
  "_125294_",
  "_125295_",
  "_125296_",
  "_125297_",
  "_125298_",
  "_125299_",
  "_125300_",
  "_125301_",
  "_125302_",
  "_125303_",
  "_125304_",
  "_125305_",
  "_125306_",
  "_125307_",
  "_125308_",
  "_125309_",
  "_125310_",
  "_125311_",
  "_125312_",
  "_125313_",
  "_125314_",
  "_125315_",
  "_125316_",
  "_125317_",
  "_125318_",
  "_125319_",
  "_125320_",
  "_125321_",
  "_125322_",
  "_125323_",
  "_125324_",
  "_125325_",
  "_125326_",
  "_125327_",
  "_125328_",
  "_125329_",
  "_125330_",
  "_125331_",
  "_125332_",
  "_125333_",
  "_125334_",
  "_125335_",
  "_125336_",
  "_125337_",
  "_125338_",
  "_125339_",
  "_125340_",
  "_125341_",
  "_125342_",
  "_125343_",
  "_125344_",
  "_125345_",
  "_125346_",
  "_125347_",
  "_125348_",
  "_125349_",
  "_125350_",
  "_125351_",
  "_125352_",
  "_125353_",
  "_125354_",
  "_125355_",
  "_125356_",
  "_125357_",
  "_125358_",
  "_125359_",
  "_125360_",
  "_125361_",
  "_125362_",
  "_125363_",
  "_125364_",
  "_125739_",
  "_126055_",
  "_126071_",
  "_136486_",
  "_136487_",
  "_136488_",
  "_136489_",
  "_136490_",
  "_136491_",
  "_136492_",
  "_136493_",
  "_136494_",
  "_136590_",
  "_136591_",
  "_136592_",
  "_136593_",
  "_136594_",
  "_136702_",
  "_136703_",
  "_136704_",
  "_136705_",
  "_136706_",
  "_136732_",
  "_136760_",
  "_136860_",
  "_136861_",
  "_136984_",
  "_136985_",
  "_136986_",
  "_136987_",
  "_136988_",
  "_136989_",
  "_136990_",
  "_136991_",
  "_136992_",
  "_136993_",
  "_136994_",
  "_136995_",
  "_136996_",
  "_136997_",
  "_136998_",
  "_136999_",
  "_137000_",
  "_137001_",
  "_142720_",
  "hold10207",
  "rebuffer1495",
  "rebuffer2164",
  "rebuffer2966",
  "rebuffer6471",
  "rebuffer6719",
# The 41 new flops, each a new leaf on the clock of the registers beside it. The
# clock-tree item counts each as an added sink.
  "u_config.detect[0]$_DFFE_PP_",
  "u_config.detect[10]$_DFFE_PP_",
  "u_config.detect[11]$_DFFE_PP_",
  "u_config.detect[12]$_DFFE_PP_",
  "u_config.detect[13]$_DFFE_PP_",
  "u_config.detect[14]$_DFFE_PP_",
  "u_config.detect[15]$_DFFE_PP_",
  "u_config.detect[1]$_DFFE_PP_",
  "u_config.detect[2]$_DFFE_PP_",
  "u_config.detect[3]$_DFFE_PP_",
  "u_config.detect[4]$_DFFE_PP_",
  "u_config.detect[5]$_DFFE_PP_",
  "u_config.detect[6]$_DFFE_PP_",
  "u_config.detect[7]$_DFFE_PP_",
  "u_config.detect[8]$_DFFE_PP_",
  "u_config.detect[9]$_DFFE_PP_",
  "u_config.replica_selected$_DFFE_PP_",
  "u_config.ring_lost$_DFFE_PP_",
  "u_config.staged_detect[0]$_DFFE_PP_",
  "u_config.staged_detect[10]$_DFFE_PP_",
  "u_config.staged_detect[11]$_DFFE_PP_",
  "u_config.staged_detect[12]$_DFFE_PP_",
  "u_config.staged_detect[13]$_DFFE_PP_",
  "u_config.staged_detect[14]$_DFFE_PP_",
  "u_config.staged_detect[15]$_DFFE_PP_",
  "u_config.staged_detect[1]$_DFFE_PP_",
  "u_config.staged_detect[2]$_DFFE_PP_",
  "u_config.staged_detect[3]$_DFFE_PP_",
  "u_config.staged_detect[4]$_DFFE_PP_",
  "u_config.staged_detect[5]$_DFFE_PP_",
  "u_config.staged_detect[6]$_DFFE_PP_",
  "u_config.staged_detect[7]$_DFFE_PP_",
  "u_config.staged_detect[8]$_DFFE_PP_",
  "u_config.staged_detect[9]$_DFFE_PP_",
  "u_config.u_lost_seen_sync.meta$_DFF_P_",
  "u_config.u_lost_seen_sync.sync_out$_DFF_P_",
  "u_ring.u_lost_sync.meta$_DFF_P_",
  "u_ring.u_lost_sync.sync_out$_DFF_P_",
  "u_scheduler.reset_previous$_SDFF_PP0_",
  "u_tracking.hold$_DFFE_PP_",
  "u_tracking.reset_previous$_SDFF_PP0_",
]
# except: end
