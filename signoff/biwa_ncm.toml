# Sign-off configuration of the Biwa-NCM hard macro
include = "signoff/biwa_ncm.limits.toml"
design = "design.json"
# Every time-out of the sign-off command times 3. The whole runs from r14 to r20 ended inside them, with
# drc, ir and gatesim at 36 to 41 minutes of a 42-minute run at -j 12 (run r20); patience 1 was not tried.
# Patience 10 gains nothing that the run needs: the mutant check's proofs keep their CPU limits of 20 and
# 24 s there too (run r22, signoff/pending).
patience = 3

# The flow's build folder; another is given by -D flow=FOLDER
[vars]
flow = "build/flow"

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
from = ["u_capture.capturing", "u_capture.complete", "u_scheduler.run_active", "u_config.ring_acknowledge", "u_ring.request"]
reason = "STATUS bits into the ring domain and the four-phase request and acknowledge, each through two flops"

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
