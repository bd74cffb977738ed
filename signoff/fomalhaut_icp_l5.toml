# fomalhaut_icp_l5 sign-off configuration: the five-lane derivative, built by make DERIVATIVE=l5 into
# build/l5 from the part's RTL under its own wrapper and the part's scripts. The part's registers lie under
# the wrapper's instance u_icp.

include = "signoff/fomalhaut_icp_l5.limits.toml"
design = "designs/fomalhaut_icp_l5.json"
patience = 3

[files]
synth = "build/l5/flow/synth/fomalhaut_icp_l5.v"
def = "build/l5/flow/final/fomalhaut_icp_l5.def"
gds = "build/l5/flow/final/fomalhaut_icp_l5.gds"

# Release goals, as the part's. The workload does the same work in the same cycles at five lanes, so the
# part's standard-cell power goal keeps the energy per query no worse than the part's. The 18 SRAM views
# leak 2.3202 mW as in the part.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.18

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
sdc = ["constraints/func_l5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_l5.sdc"]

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
from = ["u_icp.u_config_ring.cfg_req", "u_icp.u_config_ring.status_ack", "u_icp.u_core_config.cfg_ack", "u_icp.u_status_sender.status_req"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

# Held data, taken only while the synchronized request says it is stable
[[crossing]]
scheme = "qualified"
from = ["u_icp.u_config_ring.shadow_rotation", "u_icp.u_config_ring.shadow_translation", "u_icp.u_config_ring.shadow_box_min", "u_icp.u_config_ring.shadow_box_max", "u_icp.u_config_ring.shadow_gate", "u_icp.u_config_ring.shadow_weight_shift", "u_icp.u_config_ring.shadow_weight_table", "u_icp.u_config_ring.shadow_tag"]
to = ["u_icp.u_core_config.rotation", "u_icp.u_core_config.translation", "u_icp.u_core_config.box_min", "u_icp.u_core_config.box_max", "u_icp.u_core_config.gate", "u_icp.u_core_config.weight_shift", "u_icp.u_core_config.weight_table", "u_icp.u_core_config.config_tag"]
reason = "the shadow is held from request to acknowledge, and the core copies it through clock gates enabled by the copy that follows its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_icp.u_status_sender.status_word"]
to = ["u_icp.u_config_ring.status_copy"]
reason = "the status word is held from request to acknowledge, and the ring loads it only while its synchronized request is high"
