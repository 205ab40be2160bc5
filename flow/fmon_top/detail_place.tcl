source [file dirname [info script]]/setup.tcl
load_stage $flow_out/3_1_global_place.odb

# slew, capacitance and fanout, and repeaters on the long nets between the north region and the links
# The scan enable and the core reset reach thousands of flops, and a fanout limit gives them a tree
# rather than buffers in series. Case analysis would keep the scan enable out of repair, so it is
# lifted here. The wire limit puts a repeater at least every 100 um on the north-south nets, which
# cross up to 700 um of slices. Repeaters over a slice move to the nearest channel.
estimate_parasitics -placement
set_max_fanout 20 [current_design]
unset_case_analysis [get_ports scan_enable]
repair_design -max_wire_length 100 -verbose
set_case_analysis 0 [get_ports scan_enable]
join_groups
detailed_placement

# setup at the slow corner, hold after the tree
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100
join_groups
detailed_placement
# No optimize_mirroring: at the top it settles a stack of repeaters on one north-south net, whose
# alternating orientations are almost equally long, differently from run to run with the same input
# and thread count, so no two builds came out alike (design review, C9). The slice keeps it.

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
report_design_area

write_db $flow_out/3_2_detail_place.odb
