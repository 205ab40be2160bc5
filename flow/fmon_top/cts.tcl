source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage $flow_out/3_2_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clk distribution
# The slices' pins must be clocked ahead of the top's flops by the slices' own trees, and the tree
# builder's macro tree missed that by -106 to +162 ps. So the root buffer at the north edge drives the
# north region's tree and a trunk down the column of the slices' clock pins, with one buffer in each
# channel, and each trunk buffer feeds its slice's pin and its link's tree.
set clock_net [[$block findBTerm clk] getNet]
set north_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_slice([0-7])$} [$inst getName] -> k
    set slice_pin($k) $iterm
  } elseif {[regexp {^u_link([0-7])/} [$inst getName] -> k]} {
    lappend link_sinks($k) $iterm
  } else {
    lappend north_sinks $iterm
  }
}

proc clock_buffer {name master x y input loads} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

set slice_pitch [expr {[lindex [[$block findInst u_slice1] getLocation] 1] / double($dbu)}]
set slice_top [expr {[[[$block findInst u_slice0] getMaster] getHeight] / double($dbu)}]
set trunk_x [expr {([[$slice_pin(0) getBBox] xMin] + [[$slice_pin(0) getBBox] xMax]) / 2.0 / $dbu}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $trunk_x [expr {$die_top - 2.0}] $clock_net {}]
set north_tree [clock_buffer clk_north BUFx12f_ASAP7_75t_L [expr {$trunk_x - 3.0}] [expr {$die_top - 4.0}] $root $north_sinks]
set tree_nets [list $north_tree]
set feed $root
for {set k 7} {$k >= 0} {incr k -1} {
  set channel_y [expr {$k * $slice_pitch + $slice_top + 1.6}]
  set feed [clock_buffer clk_trunk_$k BUFx16f_ASAP7_75t_L $trunk_x [expr {$channel_y + 1.0}] $feed {}]
  clock_buffer clk_slice_$k BUFx8_ASAP7_75t_L [expr {$trunk_x + 2.0}] $channel_y $feed [list $slice_pin($k)]
  lappend tree_nets [clock_buffer clk_link_$k BUFx12f_ASAP7_75t_L [expr {$trunk_x - 3.0}] [expr {$channel_y + 1.0}] $feed $link_sinks($k)]
}
lappend tree_nets [[$block findBTerm hclk] getNet]

# trees of the north region, of each link and of hclk
# the platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
join_groups
detailed_placement
check_legal "placement after the tree"

# delay chains
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_offset 0.0
balance_clocks 5 {} {
  join_groups
  detailed_placement
  estimate_parasitics -placement
}
check_legal "placement after the delay chains"
report_branches

# timing with the built tree: the constraints are read again, with parasitics, so that the port
# budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_slice_clocks

# setup at the slow corner, hold at both, with small margins for the routed wires
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
join_groups
detailed_placement
# No optimize_mirroring: at the top it settles a stack of repeaters on one north-south net, whose
# alternating orientations are almost equally long, differently from run to run with the same input
# and thread count, so no two builds came out alike (design review, C9). The slice keeps it.
check_legal "placement after repair"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_slice_clocks
report_design_area

write_db $flow_out/4_1_cts.odb
