source flow/corners.tcl

set results $::env(RESULTS_DIR)

# Extraction drops the router's patches from the wires that it reads, so
# it runs in a session of its own that writes no database.
read_physical
read_db $results/9_drt.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/9_drt.spef
