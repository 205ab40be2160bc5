source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/chain_fix.tcl
source [file dirname [info script]]/slice_sdf.tcl
set ::clock_tree_built 1
read_db $flow_out/5_2_detail_route.odb
set block [ord::get_db_block]
set reports $flow_out/reports/5_4_hold_fix
file mkdir $reports

# The parasitics were extracted in a session of their own, because extraction drops the router's
# patches from the database that it reads, and the router then finds thousands of markers.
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
# the slices' views corrected pin by pin to flat timing on these routes (slice_sdf.tcl)
read_slice_calibration $flow_out/calibration/5_2_detail_route
report_slice_clocks

# what stands now, to find the cells and nets that the chains and the fix touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [$inst getLocation]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The chains were set on the clock nets routed alone (5_1_clock_chains), which do not see the signal
# nets' coupling: in top-clock-3 the north region's own tree came 18.2 ps later at FF in the full route
# than with the clock nets alone, while the slice pins and the links moved by 1 to 2 ps. So the chains
# are set once more on this extraction. With their hops kept, a chain only gains or loses small buffers
# at its head's end (clock_balance.tcl), so only short nets at the head are routed again below, with
# the hold buffers' nets. The flavours then take the last picoseconds, which moves no wire.
puts "routed, before the chains are set on the full route"
report_branches
# the chains' nets and the hold buffers' get their guides from one incremental route, with the
# layers and capacities of the global route (route_layers.tcl); fill goes out first and comes back
# after the legalization
remove_fillers
global_route_layers
global_route -start_incremental
set chain_cells_before 0
foreach branch $branches {
  incr chain_cells_before [llength [chain_elements $branch]]
}
set ::new_clock_cells {}
balance_chains 1 {} {}
set chain_cells_after 0
foreach branch $branches {
  incr chain_cells_after [llength [chain_elements $branch]]
}
puts "FIGURE chains on the full route: [llength $::new_clock_cells] cells added, chain cells $chain_cells_before before and $chain_cells_after after"
puts "FIGURE chain cells swapped: [trim_flavours]"
report_branches
puts "routed, before the hold fix"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_slice_clocks

# Hold is repaired on the extracted routes with a margin of 10 ps, for the few picoseconds that the
# touched routes take, with the slices' views as flat timing reads them. This is the only hold repair
# in func mode (cts.tcl). Only the new buffers and chain cells are legalized: every cell that stood
# before is locked, so that no other net loses its wires.
repair_timing -hold -hold_margin 10 -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend added $inst
  }
}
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
check_legal "placement after the hold fix"

# the wires of every net whose pins changed are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_legal "placement with fill after the hold fix"

# A routed block's ECO route can stop with DRT-1231 on a pin without access point, on a net that was
# not touched. That net's wires are destroyed too, and the route is run again.
set_routing_layers -signal M2-M7 -clock M4-M7
set rerouted $touched
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "detailed route: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin -> name term
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin, whose instance is not found"
  }
  set net [[$inst findITerm $term] getNet]
  puts "DRT-1231 on $pin: the wires of [$net getName] are routed again"
  lappend rerouted [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
puts "FIGURE hold fix: [expr {[llength $added] - [llength $::new_clock_cells]}] buffers added, [llength [lsort -unique $rerouted]] nets routed again"
puts "FIGURE routing violations after the hold fix $violations, nets without wires [llength $unrouted]"
if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_4_hold_fix.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
report_design_area

write_db $flow_out/5_4_hold_fix.odb
