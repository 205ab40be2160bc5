source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/clock_report.tcl
set mode $::env(REPORT_MODE)
load_clocked $flow_out/6_final.odb $flow_out/6_final.spef $mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_out/reports/6_final
file mkdir $reports

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# slack of each group with extracted parasitics: setup at the slow corner, hold at both
set summary [open $reports/summary_$mode.txt w]
foreach group [sta::path_group_names] {
  foreach {side corner} {max slow min fast min slow} {
    lassign [group_slack $group $side $corner] worst total failing endpoints
    if {$worst eq "none"} continue
    set line [format "FIGURE %s %s %s %s: worst %.1f ps, total %.1f ps, %d of %d endpoints failing" \
      $mode $group [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing $endpoints]
    puts $line
    puts $summary $line
  }
}

# paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/setup_endpoints_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_paths_fast_$mode.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/hold_paths_slow_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt

# clocks
utl::teeStringBegin
report_slice_clocks
set clocks [utl::teeStringEnd]
puts $summary [string trimright $clocks]
set worst_slew 0.0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts $summary [format "FIGURE worst clock pin slew %.1f ps (slow)" $worst_slew]

if {$mode eq "func"} {
  # counts and area
  set counts [dict create cells 0 flops 0 buffers 0 clock_buffers 0 fill 0 taps 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    switch -glob $name {
      TAPCELL* { dict incr counts taps; continue }
      FILLER* - DECAP* { dict incr counts fill; continue }
      default {
        dict incr counts cells
        switch -glob $name {
          SDFH* { dict incr counts flops }
          BUF* - INV* - HB* {
            dict incr counts buffers
            if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
              dict incr counts clock_buffers
            }
          }
        }
      }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict for {key value} $counts {
    puts $summary "FIGURE $key $value"
  }
  puts $summary [format "FIGURE cell area %.1f um2, taps and fill excluded" $cell_area]

  utl::teeStringBegin
  report_regions
  set regions [utl::teeStringEnd]
  puts $summary [string trimright $regions]

  # ports on their slice pins' tracks, legal placement, supplies
  source [file dirname [info script]]/tracks.tcl
  check_legal "the final placement"
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  # static drop over the M7 straps at the default activity
  # the platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021) though the grid
  # ends on M7, so they get the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow -source_type STRAPS
    set drop [utl::teeStringEnd]
    foreach line [split $drop \n] {
      if {[regexp {(Worstcase|Average) (voltage|IR drop)} $line]} {
        puts $summary "FIGURE $net [string trim $line]"
      }
    }
  }
  draw_cells $reports/routed.png
}
close $summary
