# placed design as DEF and Verilog, for sign-off, equivalence and pictures
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(RESULTS_DIR)/3_place.v
