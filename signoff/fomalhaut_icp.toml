# fomalhaut_icp sign-off configuration, following the implementation

include = "signoff/fomalhaut_icp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fomalhaut_icp.v"
def = "build/flow/final/fomalhaut_icp.def"
gds = "build/flow/final/fomalhaut_icp.gds"

# Power recovery of release 1.4, against release 1.3's sign-off on the workload (122.3 mW in all, 91.0 mW in the SRAMs, leakage 2.549 mW)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.18

# Standard-cell leakage of release 1.5, at most 60 % of release 1.3's 0.229 mW. The SRAM views leak 128.9 uW
# each whatever the design does, 2.3202 mW for the 18 macros, which is more than release 1.4's goal of 40 %
# under release 1.3 on the whole block's leakage (1.529 mW) allowed.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 2.3202"
max = 0.137

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "ir_drop_pct"
max = 1.5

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
