set period 10000

# both clocks at the tester's shift rate
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The scan enable is timed here as a port under the shift budget, like every other input: it rises
# before the first shift edge and falls after the last, and its tree must reach every scan flop and
# clock gate within the shift clock. With it left free, each flop's functional input is timed too,
# at the shift period.

# The clocks stay asynchronous in shift, and no chain mixes them. The functional crossings keep the
# bound of the capturing clock's period, without clock latency, and have no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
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

# The raw resets are asynchronous and reach only the first stage of their synchronizers, so the
# wire from each port is bounded by the shift period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# fabric ports and the fabric chain against hclk, every other port against clk
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[10]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[10]}]
set resets [get_ports {rst_n hresetn}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $fabric_inputs $port] < 0 && [lsearch -exact $resets $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_outputs $port] < 0} {
    lappend core_outputs $port
  }
}

set_input_delay {*}$core -max [expr {0.30 * $period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.30 * $period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max [expr {0.30 * $period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.30 * $period}] $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
