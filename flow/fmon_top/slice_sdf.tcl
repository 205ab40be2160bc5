# The slices' views corrected pin by pin to flat timing, for the top's hold repair
#
# write_timing_model takes none of the slice's derates into its views, so the top reads hold across
# the slices' edges better than flat timing does (7 to 16 ps at FF and 13 to 34 ps at SS on the pins of
# top-route-4). slice_calibration.tcl times the flat hierarchy and the top on its views on the same
# routed top, one corner a run, and writes the difference of each pin as an SDF increment on the
# view's hold check (inputs) or minimum clock-to-output arc (outputs); its own check session reads the
# SDF as this procedure does and fails if any pin then differs from flat timing by more than 0.5 ps.
# An increment adds to the delay that the timer holds when the SDF is read, so a full timing update
# comes first. The sign-off runs and the project's other reports read the views without it.
proc read_slice_calibration {dir} {
  set slices [get_cells -quiet -filter "ref_name == fmon_slice" *]
  if {[llength $slices] != 8} {
    error "slice calibration: [llength $slices] instances of fmon_slice, 8 expected"
  }
  foreach corner {slow fast} {
    foreach name [list slice_calibration_$corner.sdf check_$corner.rpt] {
      if {![file exists $dir/$name]} {
        error "slice calibration: $dir/$name is missing"
      }
    }
    set check [open $dir/check_$corner.rpt]
    set verdict [lindex [split [string trim [read $check]] \n] end]
    close $check
    if {$verdict ne "PASS"} {
      error "slice calibration: the check of the $corner corner in $dir did not pass"
    }
  }
  sta::worst_slack -min
  foreach corner {slow fast} {
    utl::teeStringBegin
    set failed [catch {read_sdf -scene $corner $dir/slice_calibration_$corner.sdf} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      error "slice calibration: read_sdf: $message"
    }
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log found]} {
      error "slice calibration: read_sdf: $found"
    }
    sta::redirect_string_begin
    report_annotated_check -hold -scene $corner
    set report [sta::redirect_string_end]
    if {![regexp -line {^cell hold arcs\s+[0-9]+\s+([0-9]+)\s+[0-9]+$} $report -> holds]} {
      error "slice calibration: report_annotated_check gave no count at $corner"
    }
    puts "slice views calibrated at $corner from $dir: $holds hold checks annotated"
  }
}
