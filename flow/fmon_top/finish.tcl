source [file dirname [info script]]/setup.tcl
read_db $flow_out/5_5_slew_fix.odb
global_connect

# final views, written before extraction, which drops the router's patches
write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_out/6_final.v

# one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/6_final.spef
