source [file dirname [info script]]/setup.tcl
load_clocked $flow_out/$::env(HOLD_IN).odb placement shift

# Shift holds the scan enable high, so the chains' short paths from each flop to the next are timed
# only here. Func holds it low and its repair never sees them.
puts "shift mode, before repair"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 5
join_groups
detailed_placement
check_legal "placement after the shift-mode repair"
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_design_area

write_db $flow_out/$::env(HOLD_OUT).odb
