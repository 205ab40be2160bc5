source [file dirname [info script]]/setup.tcl
read_db $flow_out/$::env(EXTRACT_STAGE).odb

# one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/$::env(EXTRACT_STAGE).spef
