source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/chain_fix.tcl
set ::clock_tree_built 1
set stage_in $::env(CLOCK_FIX_IN)
set stage_out $::env(CLOCK_FIX_OUT)
read_db $flow_out/$stage_in.odb
set block [ord::get_db_block]
set reports $flow_out/reports/$stage_out
file mkdir $reports

# parasitics extracted in a session of their own, as for the hold fix
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/$stage_in.spef
}
read_constraints func
puts "routed, before the chains are set again"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks
report_branches

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# chain lengths on the extracted routes
# The routes moved the branches from the estimate that the chains were set on at global route. Each
# branch is set again against the north region's flops, on the delays that its hops and small buffers
# show on the extracted routes, and only the end of a chain that changes is built again.
set plan [plan_chains clk_north]
set ::new_clock_cells {}
if {![dict size $plan]} {
  puts "FIGURE clock fix: no chain to change"
  write_db $flow_out/$stage_out.odb
  exit
}
remove_fillers
global_route -start_incremental
set changed_chains [apply_chains $plan]
puts "FIGURE clock fix: [llength $changed_chains] chains changed ([join $changed_chains {, }])"

# a rebuilt chain's cells may take the names of the cells that they replace
set added $::new_clock_cells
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
check_legal "placement after the clock fix"

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $added} {
      set redo 1
    }
  }
  if {$redo} {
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
check_legal "placement with fill after the clock fix"

# DRT-1231 on an untouched net's pin: that net's wires are destroyed too and the route runs again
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
puts "FIGURE clock fix: [llength $added] cells added, [llength [lsort -unique $rerouted]] nets routed again"
puts "FIGURE routing violations after the clock fix $violations, nets without wires [llength $unrouted]"
if {$violations || [llength $unrouted]} {
  write_db $flow_out/$stage_out.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
report_design_area

write_db $flow_out/$stage_out.odb
