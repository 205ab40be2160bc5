source [file dirname [info script]]/setup.tcl
read_db $flow_out/5_2_detail_route.odb
global_connect

# the database is written before extraction, which drops the router's patches; the hold steps after
# this one write the final views
write_db $flow_out/6_final.new.odb

# one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
