set core_period 1111
set fabric_period 2500

# core and fabric clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or is a bus held
# stable behind a synchronized toggle, so each path is bounded by the capturing clock's period
# without clock latency and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ingress, west
set ingress [get_ports ingress*]
set_input_delay {*}$core -max 500 $ingress
set_input_delay {*}$core -min 0 $ingress

# egress, east
set egress [get_ports egress*]
set_output_delay {*}$core -max 445 $egress
set_output_delay {*}$core -min 0 $egress

# client, east
set client [get_ports {client*_tvalid client*_tdata* client*_tkeep* client*_tlast client*_tuser}]
set_output_delay {*}$core -max 555 $client
set_output_delay {*}$core -min 0 $client
set_input_delay {*}$core -max 555 [get_ports client*_credit]
set_input_delay {*}$core -min 0 [get_ports client*_credit]

# AHB-Lite, north
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# The raw resets are asynchronous and reach only the first stage of their synchronizers, so the
# wire from each port is bounded by the period of the clock that samples it and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# scan, north: chains 0 to 9 on clk, chain 10 on hclk
# The scan enable is low in functional operation, so it is held at 0 here and the scan inputs of
# every flop and slice carry no functional path. Shift mode holds it at 1.
set_case_analysis 0 [get_ports scan_enable]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.30 * $core_period}] [get_ports [concat scan_enable $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_enable $core_scan_in]]
set_output_delay {*}$core -max [expr {0.30 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10]}]
