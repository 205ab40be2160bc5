source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/clock_guides.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
read_db $flow_out/5_1_global_route.odb
set block [ord::get_db_block]

# The chains are set once more on the clock nets' own detailed routes (5_1_clock_alone), which the
# estimates of placement and global route misread: both take the distribution's wide M7 runs as M5.
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/5_1_clock_alone.spef
}
read_constraints func
puts "clock nets routed alone, before the chains are set again"
report_branches

# a rebuilt chain's cells take the names of the cells that they replace, so they are collected as
# they are made
set ::new_clock_cells {}
global_route_layers
global_route -start_incremental
balance_chains 1 {} {}
set added $::new_clock_cells

# only the chains' new cells move
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
join_groups
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_legal "placement after the chains"
global_route -end_incremental
puts "FIGURE chains on the routed clock: [llength $added] cells added"

# the incremental route leaves the router's own guides, so the distribution's are written again
write_distribution_guides $flow_out/reports/5_1_global_route/guides_chains.txt

write_db $flow_out/5_1_clock_chains.odb
