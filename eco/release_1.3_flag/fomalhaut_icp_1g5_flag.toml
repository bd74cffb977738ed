# fomalhaut_icp_1g5-flag sign-off configuration: release 1.3 of the 1.5 GHz grade, the functional ECO of
# eco/flag.*. The changed RTL and tests are the copy in build/eco/flag, and the layout is the grade's release
# 1.2, rebuilt by the frozen scripts and patched in metal.

include = "signoff/fomalhaut_icp_1g5.limits.toml"
name = "fomalhaut_icp_1g5-flag"
design = "eco/flag_1g5.json"
patience = 3

[files]
synth = "build/1g5/flow/eco_synth/fomalhaut_icp.v"
def = "build/1g5/flow/eco_final/fomalhaut_icp.def"
gds = "build/1g5/flow/eco_final/fomalhaut_icp.gds"

# Metal and vias only: every cell of release 1.2 stays in its place, fill too, with the same pins and outline
[frozen]
start = "build/1g5/flow/final/fomalhaut_icp.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3 makes status bit 56 on release 1.2's spare cells by a metal-only ECO"

# No cell added, removed, moved or resized. Each goal copies the frozen group's figure under a name of its
# own, which a recording run writes into runs/signoff.csv with the main figures.
[[goal]]
figure = "frozen_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "frozen_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "frozen_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "frozen_cells_resized"
value = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func_1g5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g5.sdc"]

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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["pt_tdata[60]", "pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "bits 63:60 of a point beat carry no coordinate and are ignored, as the interface specifies"

# Handshake requests and acknowledges, each into a two-flop synchronizer of the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.cfg_req", "u_config_ring.status_ack", "u_core_config.cfg_ack", "u_status_sender.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

# Held data, taken only while the synchronized request says it is stable
[[crossing]]
scheme = "qualified"
from = ["u_config_ring.shadow_rotation", "u_config_ring.shadow_translation", "u_config_ring.shadow_box_min", "u_config_ring.shadow_box_max", "u_config_ring.shadow_gate", "u_config_ring.shadow_weight_shift", "u_config_ring.shadow_weight_table", "u_config_ring.shadow_tag"]
to = ["u_core_config.rotation", "u_core_config.translation", "u_core_config.box_min", "u_core_config.box_max", "u_core_config.gate", "u_core_config.weight_shift", "u_core_config.weight_table", "u_core_config.config_tag"]
reason = "the shadow is held from request to acknowledge, and the core copies it through clock gates enabled by the copy that follows its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.status_word"]
to = ["u_config_ring.status_copy"]
reason = "the status word is held from request to acknowledge, and the ring loads it only while its synchronized request is high"
