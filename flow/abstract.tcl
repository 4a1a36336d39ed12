# abstract of the routed block
read_db $::env(RESULTS_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/ldpc_dec.lef
