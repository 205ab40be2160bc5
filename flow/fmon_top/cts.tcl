source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage $flow_out/3_2_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clk sinks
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
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# stack geometry
set slice_pitch [expr {[lindex [[$block findInst u_slice1] getLocation] 1] / double($dbu)}]
set slice_top [expr {[[[$block findInst u_slice0] getMaster] getHeight] / double($dbu)}]
set pin_x [expr {([[$slice_pin(0) getBBox] xMin] + [[$slice_pin(0) getBBox] xMax]) / 2.0 / $dbu}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strip [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu)}]
set north_y [expr {8 * $slice_pitch}]
for {set k 0} {$k < 8} {incr k} {
  set channel($k) [expr {$k * $slice_pitch + ($slice_top + $slice_pitch) / 2.0}]
}

# clk distribution
# The tree is symmetric along the stack, so every slice pin sees the same buffers and the same
# wire without any tuning. Its branch points lie in the west strip at the midpoints of the
# channels that they serve, a leaf beside each slice pin takes its channel's wire from the strip,
# and the spine from the port at the north edge enters the tree at the stack's middle.
# The strip holds a pair of M7 supply straps. The tree stands east of them, and the spine and the north
# region's branch west of them, so that the straps lie between the tree's arms and the other clock
# wires in the upper half of the strip.
set strap_west $strip
set strap_east 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box xMax] / double($dbu) > $strip} continue
      set strap_west [expr {min($strap_west, [$box xMin] / double($dbu))}]
      set strap_east [expr {max($strap_east, [$box xMax] / double($dbu))}]
    }
  }
}
set tree_x [expr {$strap_east + 0.2}]
set side_x [expr {$strap_west / 2.0}]
set middle_y [expr {($channel(0) + $channel(7)) / 2.0}]
set spine_y [expr {($pin_x - $side_x + $die_top - 2.0 + $middle_y) / 2.0}]
set distribution {}

set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $pin_x [expr {$die_top - 2.0}] $clock_net {}]
set spine [clock_buffer clk_spine BUFx16f_ASAP7_75t_L $side_x $spine_y $root {}]
set middle [clock_buffer clk_middle BUFx16f_ASAP7_75t_L $tree_x $middle_y $spine {}]
lappend distribution $root $spine $middle
for {set i 0} {$i < 2} {incr i} {
  set quarter($i) [clock_buffer clk_quarter_$i BUFx16f_ASAP7_75t_L $tree_x \
    [expr {($channel([expr {4 * $i}]) + $channel([expr {4 * $i + 3}])) / 2.0}] $middle {}]
  lappend distribution $quarter($i)
}
for {set j 0} {$j < 4} {incr j} {
  set pair($j) [clock_buffer clk_pair_$j BUFx16f_ASAP7_75t_L $tree_x \
    [expr {($channel([expr {2 * $j}]) + $channel([expr {2 * $j + 1}])) / 2.0}] $quarter([expr {$j / 2}]) {}]
  lappend distribution $pair($j)
}

# Each leaf drives its slice's pin and a small buffer ahead of its link's delay chain, so that the
# chain, which the balance sets for each link, never loads the leaf.
set link_heads {}
for {set k 0} {$k < 8} {incr k} {
  set leaf [clock_buffer clk_slice_$k BUFx12f_ASAP7_75t_L [expr {$pin_x - 2.0}] $channel($k) \
    $pair([expr {$k / 2}]) [list $slice_pin($k)]]
  set tap [clock_buffer clk_link_tap_$k BUFx4f_ASAP7_75t_L [expr {$pin_x + 0.5}] $channel($k) $leaf {}]
  lappend link_heads [clock_buffer clk_link_$k BUFx12f_ASAP7_75t_L [expr {$pin_x + 3.0}] $channel($k) $tap $link_sinks($k)]
}

# The north region's branch leaves the tree at the stack's middle, so that it shares the spine with
# every slice, and rises up the strip to a delay chain ahead of the region's own tree.
set north_middle [expr {($north_y + $die_top) / 2.0}]
set feed [clock_buffer clk_north_feed BUFx16f_ASAP7_75t_L $side_x $middle_y $spine {}]
set lift_y [expr {($middle_y + $north_middle + $pin_x - $side_x) / 2.0}]
set lift [clock_buffer clk_north_lift BUFx16f_ASAP7_75t_L $side_x [expr {min($lift_y, $north_y - 2.0)}] $feed {}]
lappend distribution $feed $lift
set north_tree [clock_buffer clk_north BUFx12f_ASAP7_75t_L [expr {$pin_x - 3.0}] $north_middle $lift $north_sinks]
set tree_nets [concat [list $north_tree] $link_heads]
lappend tree_nets [[$block findBTerm hclk] getNet]

# The distribution's runs up and down the strip are 0.16 um wide on M7, the kit's next legal width
# after the minimum, for a fifth of the resistance. The runs along the channels and the north region
# stay at the default rule on M6: a wider wire there cannot pass the M2 to M7 via stacks under every
# supply strap, and the global router stops on it (GRT-0228). The spacing is the kit's least beside a
# wide wire, since the router counts a wider one in tracks that a column of its cells cannot hold.
create_ndr -name clock_wide -width {M7 0.16} -spacing {M7 0.072}
foreach net $distribution {
  assign_ndr -ndr clock_wide -net [$net getName]
}

# The resizer would buffer the long branches where it finds them, which no two branches share, so
# the distribution's nets are kept from it. The tree builder's long-wire repair is left off for the
# same reason, and found no long wire in the trees below the heads in release 1.0.
foreach net $distribution {
  $net setDoNotTouch 1
}
puts "clock distribution: [llength $distribution] nets on the wide rule, spine buffer at y [format %.3f $spine_y] um"

# trees of the north region, of each link and of hclk
# the platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
join_groups
detailed_placement
check_legal "placement after the tree"

# delay chains of the north region and the links
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_distribution
balance_chains 5 {} {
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
