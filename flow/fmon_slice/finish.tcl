source [file dirname [info script]]/setup.tcl
read_db $flow_out/5_2_detail_route.odb
set block [ord::get_db_block]
global_connect

# A net that bears the name of an instance reads in SPEF as that instance's pin, and loses its
# coupling, so the scan enable tree's nets are renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# the database is written before extraction, which drops the router's patches; the hold step after
# this one writes the final views
write_db $flow_out/6_final.new.odb

# one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
