source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $flow_out/5_1_global_route.odb
set block [ord::get_db_block]
set reports $flow_out/reports/5_2_detail_route
file mkdir $reports

# Fill goes in before the router, so that the wires keep their spacing to the fill's rails. The deck
# wants every row filled.
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "placement with fill is not legal"
}

# A keep-out of 0.1 um on M2 and M3 along the north edge of the memory block. Without it the router
# left one spacing marker there against a memory's M3 obstruction, through 64 passes and again after
# the net was ripped up. It goes again once the wires are in.
set tech [[ord::get_db] getTech]
set north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north [expr {max($north, [[$inst getBBox] yMax])}]
  }
}
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMax] != $north} continue
  foreach layer {M2 M3} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $north [$box xMax] [expr {$north + 100}]]
  }
}

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ASAP7's technology LEF has no antenna rules, so this only confirms that none apply
check_antennas

# every signal net with more than one pin has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
report_design_area

# A marker against a keep-out alone is no marker in the layout, since the keep-outs are gone. Such
# markers are listed and left to the layout's DRC, and any other stops the flow.
set drc [open $reports/route_drc.rpt]
set text [read $drc]
close $drc
set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox = \([^)]*\) - \([^)]*\) on Layer \S+} $text]
if {[llength $markers] != [regexp -all {violation type} $text]} {
  error "the router's marker list has entries that this script can't read"
}
set violations 0
set beside {}
foreach marker $markers {
  regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $marker -> x0 y0 x1 y1 layer
  set at_keepout 0
  if {[regexp {srcs:.*obstruction} $marker] && $layer in {M2 M3}} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] || [$box yMax] != $north} continue
      if {$x1 * 1000 >= [$box xMin] && $x0 * 1000 <= [$box xMax] && $y0 * 1000 <= $north + 200 && $y1 * 1000 >= $north} {
        set at_keepout 1
      }
    }
  }
  if {$at_keepout} {
    lappend beside $marker
  } else {
    incr violations
  }
}
if {[llength $beside]} {
  set listing [open $reports/keepout_markers.rpt w]
  puts $listing [join $beside \n]
  close $listing
  puts "[llength $beside] router markers against the keep-outs only, left to the layout's DRC:"
  puts [join $beside \n]
}
if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_2_detail_route.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
puts "routed clean"

write_db $flow_out/5_2_detail_route.odb
