source $::env(PROJECT_ROOT)/flow/fmon_slice/setup.tcl
read_db $flow_out/5_eco.odb
set block [ord::get_db_block]
global_connect

# the base's renaming, for a net that bears the name of an instance and would read in SPEF as its pin
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# written before extraction, which drops the router's patches, as in the base
write_db $flow_out/6_final.new.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
