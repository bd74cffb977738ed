# Netlist of the latest layout checkpoint, scan chains included

read_db $::env(STAGE_IN)

# Taps, fillers and decaps have no logic, and the equivalence check has no model for them
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_OUT)
