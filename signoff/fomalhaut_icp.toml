# fomalhaut_icp sign-off configuration, following the implementation

include = "signoff/fomalhaut_icp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fomalhaut_icp.v"
def = "build/flow/final/fomalhaut_icp.def"
gds = "build/flow/final/fomalhaut_icp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Surfel and split memories, with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside resets, each into its own two-flop synchronizer"
