# the netlist of a stage's database, for the slice calibration's sessions
source [file dirname [info script]]/setup.tcl
read_db $flow_out/$::env(NETLIST_STAGE).odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_out/$::env(NETLIST_STAGE).v
