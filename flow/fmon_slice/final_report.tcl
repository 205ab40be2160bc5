source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_clocked $flow_out/6_final.odb $flow_out/6_final.spef
set block [ord::get_db_block]
set reports $flow_out/reports/6_final
file mkdir $reports

# paths with extracted parasitics
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_paths_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# the cycle-6 loop, from the read data of every way and from the slot registers to the flow-table registers
set ways [get_cells -filter "ref_name == fakeregfile_128x64"]
report_checks -path_delay max -corner slow -through [get_pins -of_objects $ways -filter "direction == output"] \
  -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout} -digits 1 > $reports/flow_table_loop.rpt
set loop_slack 1e9
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 1111] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string match u_flow_table.* $endpoint] && ![string match *u_macro* $endpoint]} {
    set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
  }
}

# clock arrival at every register, midway between early and late, as the port budgets count it
lassign [::clock_arrival::measure clk] name latencies means
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set clock_lines {}
foreach corner {slow fast} {
  set mean [dict get $means $corner]
  set low 1.0
  set high 0.0
  set port_offset 0.0
  dict for {pin corners} $latencies {
    set time [dict get $corners $corner]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      set port_offset [expr {max($port_offset, abs($time - $mean))}]
    }
  }
  lappend clock_lines [format "clock %s: latency %.1f to %.1f ps, mean %.1f ps, port registers within %.1f ps of the mean" \
    $corner [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [expr {$port_offset * 1e12}]]
}

# worst clock slew at a register or memory clock pin, slow corner
set worst_slew 0.0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# counts and area
set counts [dict create cells 0 flops 0 buffers 0 clock_buffers 0 fill 0 taps 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  switch -glob $name {
    TAPCELL* { dict incr counts taps }
    FILLER* - DECAP* { dict incr counts fill; continue }
    default {
      dict incr counts cells
      switch -glob $name {
        SDFH* { dict incr counts flops }
        BUF* - INV* {
          dict incr counts buffers
          if {[regexp {^(clkbuf|delaybuf|clkdelay)} [$inst getName]]} {
            dict incr counts clock_buffers
          }
        }
      }
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $summary [format "flow-table registers: worst setup slack %.1f ps (slow)" $loop_slack]
foreach corner {fast slow} {
  puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (%s)" [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] $corner]
}
foreach line $clock_lines {
  puts $summary $line
}
puts $summary [format "worst clock pin slew %.1f ps (slow)" $worst_slew]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "cell area %.1f um2 with taps, memories %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $ram_area $core_area [expr {100.0 * ($cell_area + $ram_area) / $core_area}]]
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
    {^(TAPCELL|FILLER|DECAP)} { set kind tap }
    default { set kind logic }
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec $::env(PYTHON_EXE) [file dirname [info script]]/image.py $reports/cells.txt $reports/routed.png
