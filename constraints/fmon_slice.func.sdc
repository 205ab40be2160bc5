set period 1111

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it is derated twice as much
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingress, west
# each budget is the top's with about 20 ps added for the top's wire and buffer to the slice pin
set ingress [get_ports ingress_*]
set_input_delay {*}$core -max 520 $ingress
set_input_delay {*}$core -min 0 $ingress

# egress, east
set egress [get_ports egress_*]
set_output_delay {*}$core -max 465 $egress
set_output_delay {*}$core -min 0 $egress

# client, east
set client [get_ports {client_tvalid client_tdata* client_tkeep* client_tlast client_tuser}]
set_output_delay {*}$core -max 575 $client
set_output_delay {*}$core -min 0 $client
set_input_delay {*}$core -max 575 [get_ports client_credit]
set_input_delay {*}$core -min 0 [get_ports client_credit]

# configuration, sweep, epoch and reset from the link registers, north
set north_inputs [get_ports {rst_n cfg_* sweep_* timestamp_epoch*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $north_inputs
set_input_delay {*}$core -min 0 $north_inputs

# events to the link registers, north
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports event_*]
set_output_delay {*}$core -min 0 [get_ports event_*]

# scan, north
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay {*}$core -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
