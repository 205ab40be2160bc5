source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl
set mode $::env(REPORT_MODE)
load_stage $flow_out/3_2_detail_place.odb $mode
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

foreach group [sta::path_group_names] {
  foreach {side corner} {max slow min fast} {
    lassign [group_slack $group $side $corner] worst total failing endpoints
    if {$worst eq "none"} continue
    puts [format "FIGURE %s %s %s %s: worst %.1f ps, total %.1f ps, %d of %d endpoints failing" \
      $mode $group [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing $endpoints]
  }
}

# worst paths
foreach group [sta::path_group_names] {
  puts "worst $group paths ($mode, slow)"
  report_checks -path_delay max -scenes slow -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -path_group [list $group] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

report_regions

# where the links landed
for {set k 0} {$k < 8} {incr k} {
  set low 1e9
  set high -1e9
  foreach inst [$block getInsts] {
    if {![string match u_link$k/* [$inst getName]]} continue
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  puts [format "link %d cells from y %.2f to %.2f um" $k $low $high]
}

# ports on their slice pins' tracks, legal placement, supplies
source [file dirname [info script]]/tracks.tcl
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_design_area

# picture of the placed top
if {$mode eq "func"} {
  draw_cells $flow_out/reports/placed.png
}
