# Sign-off configuration of the Biwa-NCM hard macro
include = "signoff/biwa_ncm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/biwa_ncm.v"
def = "build/flow/final/biwa_ncm.def"
gds = "build/flow/final/biwa_ncm.gds"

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
