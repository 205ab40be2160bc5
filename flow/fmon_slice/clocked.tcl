# Loads a stage after the clock tree. The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick as they are read, so the parasitics come first. A stand-in
# clock lets the estimate tell clock nets from signal nets.
proc load_clocked {odb parasitics {mode func}} {
  global platform_dir dont_use project_root
  set ::clock_tree_built 1
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
  create_clock -name clk -period 1111 [get_ports clk]
  set_propagated_clock [all_clocks]
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
  read_constraints $project_root/constraints/fmon_slice.$mode.sdc
}
