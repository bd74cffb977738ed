# fomalhaut_icp, functional mode (times in ps, loads in fF)

# Core clock period in ps: 709 for the 1.41 GHz part. The 1.5 GHz grade's constraints set it first and then
# read this file, which unsets it at its end.
if {![info exists core_period]} {
    set core_period 709
}

# Instance path of the part: empty here, and u_icp. in the five-lane derivative, whose constraints set it
# first and then read this file, which unsets it at its end
if {![info exists core_path]} {
    set core_path ""
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan enable is held low, which also opens every clock gate to its functional enable
set_case_analysis 0 [get_ports scan_en]
# Scan inputs reach only the scan-data pins, which scan_en low deselects. The scan outputs are gated
# by scan_en in layout and stay low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10 % either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Point stream
set_input_delay {*}$core_edge -max 320 [get_ports {pt_tdata[*] pt_tvalid pt_tlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {pt_tdata[*] pt_tvalid pt_tlast}]
set_output_delay {*}$core_edge -max 320 [get_ports pt_tready]
set_output_delay {*}$core_edge -min 0 [get_ports pt_tready]

# Map load
set_input_delay {*}$core_edge -max 390 [get_ports {map_tdata[*] map_tvalid map_tlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {map_tdata[*] map_tvalid map_tlast}]
set_output_delay {*}$core_edge -max 390 [get_ports map_tready]
set_output_delay {*}$core_edge -min 0 [get_ports map_tready]

# Sums
set_input_delay {*}$core_edge -max 355 [get_ports sum_tready]
set_input_delay {*}$core_edge -min 0 [get_ports sum_tready]
set_output_delay {*}$core_edge -max 355 [get_ports {sum_tdata[*] sum_tvalid sum_tlast}]
set_output_delay {*}$core_edge -min 0 [get_ports {sum_tdata[*] sum_tvalid sum_tlast}]

# Configuration ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in[*] ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in[*] ring_shift ring_update ring_capture}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out[*]}]

# Resets
# rst_n is asynchronous and enters only the core's reset synchronizer, so it gets a bound of one core period and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise enters only the ring's reset synchronizer, under the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# Handshake requests and acknowledges go only into first synchronizer stages. One core period bounds their skew
# against the held data. The ring's synchronizers lie in u_config_ring, the core's elsewhere.
set core_sync_first [get_pins [list ${core_path}u_core_config.*_sync.stage1*/D ${core_path}u_status_sender.*_sync.stage1*/D]]
set ring_sync_first [get_pins ${core_path}u_config_ring.*_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_first
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_sync_first
set_false_path -hold -from [get_clocks clk] -to $ring_sync_first
# The shadow is held from request to acknowledge, and the core copies it two core edges after the request arrives
set_max_delay $core_period -ignore_clock_latency -from [get_cells ${core_path}u_config_ring.shadow_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells ${core_path}u_config_ring.shadow_*] -to [get_clocks clk]
# The status word is held from request to acknowledge, and the ring copies it two ring edges after the request arrives
set_max_delay $core_period -ignore_clock_latency -from [get_cells ${core_path}u_status_sender.status_word*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells ${core_path}u_status_sender.status_word*] -to [get_clocks ring_clk]

unset core_period core_path
