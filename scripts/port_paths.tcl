# The worst port paths of one level in one mode at one corner, read from a final database, its SPEF and
# the project's constraints: setup and hold from the inputs (clocks excluded) and to the outputs.
# The loading and the parasitic check are those of scripts/handoff_timing.tcl, which this script sources
# with its report sent to PORT_PATHS_REPORT; the port paths are then appended to that report, and one
# line for each of the four checks is printed and written.
set port_report $::env(PORT_PATHS_REPORT)
set ::env(HANDOFF_REPORT) $port_report
set ::env(HANDOFF_SDC_OUT) ""
source $::env(PROJECT_ROOT)/scripts/handoff_timing.tcl

set lines {}
foreach {name side from to} [list \
    "input setup" max [all_inputs -no_clocks] {} \
    "input hold" min [all_inputs -no_clocks] {} \
    "output setup" max {} [all_outputs] \
    "output hold" min {} [all_outputs]] {
  if {[llength $from]} {
    set paths [find_timing_paths -from $from -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    error "$name: no constrained path"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  lappend lines [format "%s: worst %.1f ps, from %s to %s" $name \
    [get_property $worst slack] $start $end]
  set report [open $port_report a]
  puts $report "\n$name, worst path\n"
  close $report
  if {[llength $from]} {
    report_checks -from $from -path_delay $side -format full -digits 1 >> $port_report
  } else {
    report_checks -to $to -path_delay $side -format full -digits 1 >> $port_report
  }
}
set report [open $port_report a]
foreach line $lines {
  puts $report $line
  puts "$level $mode $corner $line"
}
close $report
