source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
read_db $flow_out/5_2_detail_route.odb
set block [ord::get_db_block]
set reports $flow_out/reports/5_3_eco
file mkdir $reports

# extracted parasitics of the routed top, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/5_2_detail_route.spef
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/5_2_detail_route.spef
}
read_constraints func
puts "routed, before the ECO"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks

# what stands now, to find the cells and nets that the ECO touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The routes move the clock arrivals from the estimate of the global routes, so the chains' small
# buffers are set again, then hold and setup are repaired on the extracted parasitics.
remove_fillers
global_route -start_incremental
trim_chains fast
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100

# Every cell may move. With the others locked, the new chain buffers, which stand in the narrow channels
# beside their slice, found no room (DPL-0033, 78 overlaps). Cells that move have their nets routed again.
join_groups
detailed_placement
check_legal "placement after the ECO"

# the wires of every net whose pins changed or moved are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lindex [dict get $before_cells [$inst getName]] 0] ne [$inst getLocation]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets routed again: $touched"
global_route -end_incremental

set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_legal "placement with fill after the ECO"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set drc [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "FIGURE routing violations after the ECO $violations, nets without wires [llength $unrouted]"
if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_3_eco.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
report_design_area

write_db $flow_out/5_3_eco.odb
