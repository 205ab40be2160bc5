source [file dirname [info script]]/setup.tcl
load_stage $flow_out/2_3_scan.odb

# the timing-driven passes keep none of their trial buffers, which would string the scan enable
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

source [file dirname [info script]]/stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl

# a buffer at every port, placed at the pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $flow_out/3_1_global_place.unchecked.odb
