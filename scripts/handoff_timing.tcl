set project_root $::env(PROJECT_ROOT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set report_file $::env(HANDOFF_REPORT)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set sdc $project_root/constraints/$level.$mode.sdc

set inputs [list $database $spef $sdc]
if {$level eq "fmon_top"} {
  set slice_lib $::env(HANDOFF_SLICE_LIB)
  lappend inputs $slice_lib
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

# kit libraries of one corner; the SRAM has its typical view at every corner
# the kit's fast and slow views differ in arcs of cells the flow never uses
suppress_message STA 1111
suppress_message STA 1212
read_db $database
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$level eq "fmon_top"} {
  read_liberty $slice_lib
}

# parasitics before the constraints, which pick their reference register from the clock arrivals
read_spef $spef

# Ports that drive nothing have no net in the SPEF. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set counts {}
set listed {unannotated 0 partial 0}
set section ""
set unloaded 0
set missing {}
foreach line [split $listing \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict incr listed $section
    set net [get_nets -quiet $driver]
    if {$section eq "unannotated" && [llength [get_ports -quiet $driver]]
        && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    # a load of the driver above
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [dict get $listed unannotated]
    || [dict get $counts partial] != [dict get $listed partial]} {
  error "report_parasitic_annotation gave an incomplete report"
}
if {[llength $missing]} {
  error "$spef leaves [llength $missing] drivers without parasitics, first [lindex $missing 0]"
}

# every constraint must match an object
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "$sdc: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log found]} {
  error "$sdc: $found"
}

# slack and failing endpoints of each check
set figures {}
foreach {check side} {setup max hold min} {
  lappend figures [format "%s: worst %.1f ps, total %.1f ps, %d of %d endpoints failing" $check \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side] \
    [sta::endpoint_count]]
}

set report [open $report_file w]
puts $report "$level, mode $mode, corner $corner ($suffix libraries, SRAM typical view derated 10%)"
puts $report "database   $database"
puts $report "parasitics $spef"
puts $report "constraints $sdc"
if {$level eq "fmon_top"} {
  puts $report "slice view $slice_lib"
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts $report "port budgets of $name count from [get_full_name [lindex [at_mean_arrival $name] end]]"
}
puts $report "parasitics on every driver, apart from $unloaded ports that drive nothing"
puts $report ""
foreach line $figures {
  puts $report $line
}
puts $report ""
close $report

report_clock_latency >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file

# The constraints name their reference registers through the sign-off procedures, which the chip team
# does not have, so the hand-off copy names the registers that this layout gives at this corner.
if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regsub -line {^source /opt/signoff/sdc\.tcl\n} $text "" text]} {
    error "$sdc: no line that sources the sign-off procedures"
  }
  foreach {words clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
    set text [string map [list $words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[string match *at_mean_arrival* $text]} {
    error "$sdc: an at_mean_arrival call that this script does not resolve"
  }
  set file [open $::env(HANDOFF_SDC_OUT) w]
  puts $file "# $level, mode $mode: constraints/$level.$mode.sdc with the reference registers of [file tail $database] at the $corner corner"
  puts $file "set ::clock_tree_built 1"
  puts -nonewline $file $text
  close $file
}

foreach line $figures {
  puts "$level $mode $corner $line"
}
