source [file dirname [info script]]/setup.tcl
read_db $flow_out/5_1_clock_chains.odb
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
check_legal "placement with fill"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1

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

set drc [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "FIGURE routing violations $violations, nets without wires [llength $unrouted]"
if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_2_detail_route.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}

write_db $flow_out/5_2_detail_route.odb
