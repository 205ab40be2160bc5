source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/clock_report.tcl
set ::clock_tree_built 1
read_db $flow_out/5_4_hold_fix.odb
set block [ord::get_db_block]
set reports $flow_out/reports/5_5_slew_fix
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
  read_spef -corner $corner $flow_out/5_4_hold_fix.spef
}
read_constraints func
puts "routed, before the slew fix"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_slice_clocks

# what stands now, to find the cells and nets that the fix touches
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

# Slew and capacitance are repaired on the extracted routes, and only the new buffers are legalized,
# as in the hold fix. Note that repair_design finds a miss on the extracted route but buffers by its
# own estimate of the net's length, so a net that the router took the long way round stays as it is.
remove_fillers

# the layers and capacities of the global route (route_layers.tcl)
global_route_layers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
# Besides its buffers, repair_design resizes cells, and a larger cell can overlap its neighbour, as a
# link register did on a hold buffer in top-route-5. Resized cells are legalized with the new ones,
# and every net of a cell that the legalizer moved is routed again.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before_cells $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added || $inst in $resized} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
join_groups
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_legal "placement after the slew fix"
set moved_nets {}
foreach inst $resized {
  if {[lindex [dict get $before_cells [$inst getName]] 0] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set moved_nets [$net getName] 1
      }
    }
  }
}
puts "FIGURE slew fix: [llength $resized] cells resized, [dict size $moved_nets] nets of moved ones"

# the wires of every net whose pins changed are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
      || [dict exists $moved_nets $name]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# A net that an earlier ECO routed with the slices closed goes round the end of the slice that it
# crosses, on M2 and M3 at two and a half times the length (19 nets after the hold fix of top-route-3,
# 12 of them over the slew limit). The incremental route skips a net whose pins did not change, so
# the wires and guides of such nets are removed and the global router, which then routes only these,
# is run once more.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [$inst getBBox]
  }
}
set detours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lappend ys [lindex [$iterm getAvgXY] 2]
  }
  if {[llength $ys] < 2} continue
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set crossing 0
  foreach box $slices {
    if {$low < [$box yMin] && $high > [$box yMax]} {
      set crossing 1
    }
  }
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  if {$crossing && "M7" ni $layers} {
    lappend detours $net
  }
}
foreach net $detours {
  lappend touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
if {[llength $detours]} {
  global_route
}
puts "FIGURE slew fix: [llength $detours] nets routed again across a slice"

set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_legal "placement with fill after the slew fix"

# With nothing repaired the router is not run. A routed block's ECO route can stop with DRT-1231 on
# a pin without access point, on a net that was not touched: that net's wires are destroyed too, and
# the route is run again.
set violations 0
set rerouted $touched
if {[llength $touched]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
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
  set drc [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "FIGURE slew fix: [llength $added] buffers added, [llength [lsort -unique $rerouted]] nets routed again"
puts "FIGURE routing violations after the slew fix $violations, nets without wires [llength $unrouted]"
if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_5_slew_fix.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
report_design_area

write_db $flow_out/5_5_slew_fix.odb
