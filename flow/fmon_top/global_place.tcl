source [file dirname [info script]]/setup.tcl
load_stage $flow_out/2_3_scan.odb

# Placement is driven by wire length alone. Timing-driven placement adds repair buffers that join no
# group, and the placer then keeps them out of the regions, far from their nets.
global_placement -routability_driven -density 0.70 -pad_left 1 -pad_right 1

source [file dirname [info script]]/stitch.tcl

# a buffer at every port, placed at the pin
# buffer_ports skips an input under case analysis, and the scan enable is under it in both modes,
# though it switches between shift and capture
unset_case_analysis [get_ports scan_enable]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_enable]
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $flow_out/3_1_global_place.odb
