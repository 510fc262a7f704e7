# Extraction of an ECO round's database, for the next round

source $::env(FLOW_DIR)/load.tcl

set source $::env(EXTRACT_DB)
read_db $build/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$source.spef
