# fomalhaut_icp, scan shift mode (times in ps, loads in fF)

# Core clock period of the functional mode in ps, which the crossing and reset bounds below follow: 709 for
# the 1.41 GHz part. The 1.5 GHz grade's shift constraints set it first and then read this file, which
# unsets it at its end.
if {![info exists core_period]} {
    set core_period 709
}

# Instance path of the part: empty here, and u_icp. in the five-lane derivative, whose constraints set it
# first and then read this file, which unsets it at its end
if {![info exists core_path]} {
    set core_path ""
}

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan enable is held high, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives and reads every port 4 ns from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core ports, and chains 0 to 13
set core_inputs [get_ports {pt_tdata[*] pt_tvalid pt_tlast map_tdata[*] map_tvalid map_tlast sum_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {pt_tready map_tready sum_tdata[*] sum_tvalid sum_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring ports, and chains 14 and 15
set ring_inputs [get_ports {ring_in[*] ring_shift ring_update ring_capture scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_out[*] scan_out[14] scan_out[15]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# rst_n is asynchronous and enters only the core's reset synchronizer, so it gets a bound of one core
# period of the functional mode and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise enters only the ring's reset synchronizer, under the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings, bounded as in the functional mode
# Handshake requests and acknowledges go only into first synchronizer stages, and the bound keeps their skew
# against the held data within one functional core period. The ring's synchronizers lie in u_config_ring,
# the core's elsewhere.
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
