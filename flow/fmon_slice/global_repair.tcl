source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_clocked $flow_out/5_1_global_route.balanced.odb global_routing
set reports $flow_out/reports/5_1_global_route

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
puts "balanced tree, before repair"
report_worst_slack -max
report_worst_slack -min

# repair with the routes' parasitics; each repair's nets are routed again as it goes, and the
# legalizer's moves after it
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

# Hold takes a margin of 12 ps, because the detailed routes took about 7 ps from what the routes'
# estimate had left. The hold buffers lengthen some nets, so slew is mended again, and a second pass
# mends what that and the legalizer's moves take back.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 12 -max_utilization 70 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt

utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "placement after repair is not legal"
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $flow_out/5_1_global_route.odb
