# Parasitics of the routed database, for the ECO's timing

read_db $::env(STAGE_IN)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
