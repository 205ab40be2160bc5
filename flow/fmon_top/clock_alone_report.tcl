source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_db $flow_out/5_1_clock_alone.odb
read_libraries
source $platform_dir/setRC.tcl
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/5_1_clock_alone.spef
}
report_distribution
report_branches
report_slice_clocks
