source [file dirname [info script]]/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $flow_out/$stage.odb

set block [ord::get_db_block]
set reports $flow_out/reports/$stage
file mkdir $reports
estimate_parasitics -placement

# timing at the slow corner for setup and the fast one for hold, placement parasitics, ideal clocks
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt

# the flow-state loop, from the read data of every way to the write-back registers
set ways [get_cells -filter "ref_name == fakeregfile_128x64"]
report_checks -path_delay max -through [get_pins -of_objects $ways -filter "direction == output"] \
  -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout} -digits 1 > $reports/flow_table_loop.rpt

# counts and area
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob $name {
    SDFH* { dict incr counts flops }
    ICG* { dict incr counts gates }
    BUF* - INV* - HB* { dict incr counts buffers }
  }
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L { dict incr counts lvt }
    *_R { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set ram_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ram_area [expr {$ram_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}

set summary [open $reports/summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps (fast, ideal clocks)" [sta::worst_slack -min]]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "SLVT share %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell area %.1f um2, memories %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $ram_area $core_area [expr {100.0 * ($cell_area + $ram_area) / $core_area}]]

# congestion from a trial global route, not kept
set_global_routing_layer_adjustment M2-M6 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set route_log [utl::teeStringEnd]
foreach line [split $route_log \n] {
  if {[regexp {^(M[0-9]|Total) } $line] || [regexp {overflow} $line]} {
    puts $summary "route: $line"
  }
}
close $summary

# picture: one box a cell, drawn by KLayout
set boxes [open $reports/cells.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  switch -regexp [[$inst getMaster] getName] {
    {^fakeregfile} { set kind memory }
    {^SDFH} { set kind flop }
    {^ICG} { set kind gate }
    {^(BUF|INV|HB)} { set kind buffer }
    {^TAPCELL} { set kind tap }
    default { set kind logic }
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec $::env(PYTHON_EXE) [file dirname [info script]]/image.py $reports/cells.txt $reports/placed.png
