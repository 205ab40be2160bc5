source [file dirname [info script]]/setup.tcl
read_db $flow_out/5_1_global_route.odb
set block [ord::get_db_block]
set reports $flow_out/reports/5_1_clock_alone
file mkdir $reports

# The clock nets are routed on their own, with the guides of the global route, so that the tree is
# judged on its own routes and extraction before any signal is routed beside it.
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
  } else {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock nets kept $kept, other nets removed $removed"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set distribution {}
foreach name {root spine middle north_feed north_lift quarter_0 quarter_1 pair_0 pair_1 pair_2 pair_3} {
  lappend distribution clk_${name}_out
}
report_wire_length -net $distribution -detailed_route -verbose
write_db $flow_out/5_1_clock_alone.odb
