# Release 1.3: status bit 56 flags a scan whose sums were clamped, made in metal on release 1.2's spares
#
# The customer's solver must tell a clamped sum from an exact one. A clamp is a read of a stored sum whose
# bits 48 and 47 differ: by a lane's next add, which the normal-equation unit gathers into clamp_seen until
# the snapshot, or by the sum output's own read of each beat, which packet_clamped adds to the snapshot's
# flag. The status beat carries packet_clamped in bit 56. The tapped nets are those of release 1.2's
# synthesized netlist, whose gate names the layout keeps.

# Taps
# Lane 0 has the clamp itself, the select of its saturation. Lanes 1 and 2 have the select's two halves:
# an AND that is one rail and an OR whose complement is the other.
tap lane0_clamp {_095629_/Y}
tap lane1_over {_106213_/Y}
tap lane1_in {_106211_/Y}
tap lane2_over {_095835_/Y}
tap lane2_in {_095833_/Y}
tap snapshot_load {u_result_path.output_stage.status_gate.u_icg/ENA}
# The lanes' write enables take ~(rst | snapshot_load) from one AND, which also serves the flag's clear
tap clear_n {_105929_/Y}
tap beat_clamped {_118192_/Y}
tap final_beat_n {_094018_/Y}
# The complement of bits 63:56 of the output register's next value (0 on the status beat), at the input
# of the inverter that drives them to the output register
tap sign_n {_124280_/A}

# Clocks
# clamp_seen runs on the free core clock and packet_clamped behind the output register's clock gate
clock_of core_clock {rst$_DFF_P_/CLK}
clock_of output_clock {u_result_path.output_stage.sum_tdata[56]$_DFF_P_/CLK}

# clamp_seen <= ~(rst | snapshot_load) & (clamp_seen | lane clamps)
# Its gates sit at the lanes' selects, whose nets are already long and heavily loaded, so the taps add
# little wire. The AO21 with its B input left tied is an AND.
cell no_high nor3 {A lane0_clamp B lane1_over C lane2_over Y no_high} -near _106213_
cell both_in and2 {A lane1_in B lane2_in Y both_in} -near _106211_
cell no_clamp ao21 {A1 no_high A2 both_in Y no_clamp} -near _106213_
cell load_n inv {A snapshot_load Y snapshot_load_n} -near _106213_
cell clear inv {A clear_n Y clear} -near _106213_
cell clamp_next aoi21 {A1 clamp_seen_n A2 no_clamp B clear Y clamp_next} -near _106213_
cell clamp_seen sdff {D clamp_next CLK core_clock QN clamp_seen_n} -near _106213_

# packet_clamped <= beat_clamped | (snapshot_load ? clamp_seen : packet_clamped)
# The beat's clamp comes from a weak XOR, so its gate and flop stand next to it.
cell held_flag aoi22 {A1 snapshot_load A2 clamp_seen_n B1 snapshot_load_n B2 packet_clamped_n Y held_flag} -near _118192_
cell packet_next or2 {A beat_clamped B held_flag Y packet_next} -near _118192_
cell packet_clamped sdff {D packet_next CLK output_clock QN packet_clamped_n} -near _118192_

# Bit 56 of the output register: the old sign term, or the flag on the status beat, as
# ~(~sign & (~final_beat | ~packet_clamped)). The gates and a buffer stand at the old term's inverter, whose
# input arrives late along a long net, and the buffer drives the rest of the run to the output register at
# the west edge. An OAI21 in their place left end-of-line faults between its adjacent pins on the 1.41 GHz
# part.
# final_beat_n leaves a small inverter near the sum output's control for that run too, so a buffer beside
# the inverter drives it.
cell final_drive buf {A final_beat_n Y final_beat_far_n} -near _094018_
cell flag_term_n or2 {A final_beat_far_n B packet_clamped_n Y flag_term_n} -near _124280_
cell bit56_next nand2 {A flag_term_n B sign_n Y bit56_next} -near _124280_
cell bit56_drive buf {A bit56_next Y bit56_driven} -near _124280_
move {u_result_path.output_stage.sum_tdata[56]$_DFF_P_/D} bit56_driven
