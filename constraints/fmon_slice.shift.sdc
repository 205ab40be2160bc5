set period 10000

# core clock at the tester's shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The scan enable is timed here as a port under the shift budget, like every other input: it rises
# before the first shift edge and falls after the last, and its tree must reach every scan flop and
# clock gate within the shift clock. With it left free, each flop's functional input is timed too,
# at the shift period.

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

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.30 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
