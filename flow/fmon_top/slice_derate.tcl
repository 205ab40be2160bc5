# Derates on the slice views for the top's hold repair
#
# write_timing_model takes none of the slice's derates into its views: views written with and without
# the slice's set_timing_derate lines are identical. A view's output arc holds the slice's underated
# late clock-to-output, and its hold checks the underated check, so the top reads hold across the
# slices' edges better than flat timing does: 7 to 16 ps at FF and 13 to 34 ps at SS on the inputs and
# outputs of top-route-4 (flat-3). The hold fix and the flavour swaps on the final routes therefore
# time the slices with these two derates, which are measured, not derived: with them the top's hold
# slack at the top-side pin of each slice pin is no better than flat timing's (within 0.1 ps), at FF
# and SS, on every slice pin whose flat hold slack is under 40 ps (2,471 inputs and 142 outputs at FF,
# 548 and 93 at SS). The measurement compared the worst hold slack at the driver of each slice input
# and at the loads of each slice output, in a top session (the views) and a flat one (both netlists),
# each with one corner loaded, on top-route-4 with slice-route-8.
#
#   derates (output arcs, checks)   worst of top minus flat, ps        median, ps
#                                   FF in   FF out  SS in   SS out     FF in   SS in
#   0.95, 1.00 (the SDC alone)      +16.4   +14.4   +28.8   +33.8      +12.9   +20.3
#   0.88, 1.20                       +4.3    +0.2    +3.9    -2.1       -3.7    -0.4
#   0.86, 1.25                       +1.3    -3.7    -0.7    -9.0       -7.8    -5.6
#   0.87, 1.27 (used)                +0.1    -1.7    -2.5    -5.5       -9.4    -7.6
#
# The early cell derate of 0.87 on the slices' arcs replaces the SDC's 0.95 there and moves only hold
# (launch from a slice); the early check derate of 1.27 lengthens only the hold checks of the slices'
# inputs; setup at every ingress pin is unchanged by either. The sign-off runs and the project's
# other reports read the constraints without them.
set slice_view_derate_arc 0.87
set slice_view_derate_check 1.27

proc derate_slice_views {} {
  global slice_view_derate_arc slice_view_derate_check
  set slices [get_cells -quiet -filter "ref_name == fmon_slice" *]
  if {[llength $slices] != 8} {
    error "slice derates: [llength $slices] instances of fmon_slice, 8 expected"
  }
  set_timing_derate -early $slice_view_derate_arc -cell_delay $slices
  set_timing_derate -early $slice_view_derate_check -cell_check $slices
  puts "slice views derated: output arcs early $slice_view_derate_arc, checks early $slice_view_derate_check, on [llength $slices] slices"
}
