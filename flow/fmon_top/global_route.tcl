source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/clock_guides.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_clocked $flow_out/4_cts.odb placement
set reports $flow_out/reports/5_1_global_route
file mkdir $reports

# Clock nets stay on M4 and above: the router counts every net of the clock network as a clock net,
# the north region's leaf nets too, and with M6 and M7 alone those leaf nets overflowed the region.
global_route_layers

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

# the distribution's branches must come out alike, on the same layers
set distribution {clk_root_out clk_spine_out clk_middle_out clk_north_feed_out clk_north_lift_out}
foreach name {quarter_0 quarter_1 pair_0 pair_1 pair_2 pair_3 slice_0 slice_7} {
  lappend distribution clk_${name}_out
}
report_wire_length -net $distribution -global_route -verbose

# The estimate at placement took every clock wire as M5 at the single width, so the chains are set
# again from the routes.
estimate_parasitics -global_routing
puts "global route, before the chains are set again"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks
report_distribution
# After the chain edits the estimator is left inconsistent (EST-0104 in repair_design) unless the
# placement estimate is made once before the routed one, so each round routes afresh and does that.
balance_chains 5 {} {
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

# the distribution's own guides, after every estimate from the router's routes (clock_guides.tcl)
write_distribution_guides $reports/guides.txt

write_db $flow_out/5_1_global_route.odb
