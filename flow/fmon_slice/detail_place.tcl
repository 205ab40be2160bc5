source [file dirname [info script]]/setup.tcl
load_stage $flow_out/3_1_global_place.odb
set block [ord::get_db_block]

# the legalizer takes a partial blockage as a full one and would empty the pin channels, so the density
# caps end here, once global placement has left the room
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical repair: slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# setup repair at the slow corner, with placement parasitics and ideal clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring

utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "detailed placement is not legal"
}
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $flow_out/3_2_detail_place.odb
