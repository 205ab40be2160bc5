source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_clocked $flow_out/4_cts.odb placement
set reports $flow_out/reports/5_1_global_route
file mkdir $reports

# With M7 as its top layer the router takes each slice's outline as closed on every layer, so no
# net could cross a slice. M8 is made the top layer with no capacity, which opens M7 over the
# slices and keeps every wire on M7 or below.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# without -allow_congestion the router stops on any overflow that it can't resolve
proc route_and_report {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {^Total\s} $line]} {
      set total $line
    }
  }
  if {![info exists total]} {
    error "no congestion table in the global route log"
  }
  if {![regexp {(\d+)\s*$} $total -> overflow] || $overflow != 0} {
    error "global route overflow: $total"
  }
  return $total
}

pin_access
puts "first route: [route_and_report -congestion_report_file $reports/congestion.rpt -verbose]"

# The trunk runs on M7 over the slices, whose resistance is two thirds of the M5 that the estimate
# assumed, so the delay chains are set again from the routes.
estimate_parasitics -global_routing
puts "global route, before the chains are set again"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks
set slice_offset 0.0
# After the chain edits the estimator is left inconsistent (EST-0104 in repair_design) unless the
# placement estimate is made once before the routed one, so each round routes afresh and does that.
balance_clocks 5 {} {
  join_groups
  detailed_placement
  global_route
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
report_branches

# repair with the parasitics of the routes
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
join_groups
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
join_groups
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_legal "placement after repair"
global_connect

# the congestion once more, from scratch on the repaired netlist
puts "repaired: [route_and_report -congestion_report_file $reports/congestion_final.rpt -verbose]"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_slice_clocks
report_design_area

write_db $flow_out/5_1_global_route.odb
