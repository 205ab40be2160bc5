source [file dirname [info script]]/setup.tcl
load_stage $flow_out/3_2_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder puts the memories on a macro tree of their own, clocked well ahead of the flops, so
# their clock pins leave the net now and join the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $clock_net} {
        error "[$inst getName]/$pin is not on clk"
      }
      $iterm disconnect
    }
  }
}

# clock tree
# the platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5
set_dont_use $dont_use
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# clock gates far from their drivers
# A clock gate whose driver stands far from it gets a copy of that driver beside it, on the same
# input net. The tree builder hung the ingress gate, 95 um west, and two egress gates, 52 um east, on
# one leaf buffer in the middle, so the ingress registers came out 51 ps late at SS and their input
# hold 100 ps short.
proc split_far_gates {limit} {
  global block
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [center $inst] x y
    lassign [center $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $limit} continue
    set name "clkbuf_gate_$split"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $clock_pin disconnect
    $clock_pin connect $copy_net
    set box [$inst getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    incr split
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $split
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "clock gates given a driver of their own: [split_far_gates 20000]"

# way memory clocks
# Each memory gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest
# leaf of the ungated tree, so the memory sees the flops' edge. Its two pins load 50 fF, which would
# slow a leaf buffer that also drives flops.
proc is_gated {net} {
  global clock_net
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[is_gated $input]} continue
  set box [$inst getBBox]
  lappend leaves [list $input [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaves] == 0} {
  error "the clock tree has no ungated leaf"
}

set buffer [$db findMaster BUFx12f_ASAP7_75t_L]
foreach inst $rams {
  set x 0
  set y 0
  foreach pin {rclk wclk} {
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    incr x [expr {$pin_x / 2}]
    incr y [expr {$pin_y / 2}]
  }
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf input leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $input
      set best $distance
    }
  }
  set name "clkbuf_way_[lsearch $rams $inst]"
  set ram_buffer [odb::dbInst_create $block $buffer $name]
  set ram_net [odb::dbNet_create $block "${name}_clk"]
  $ram_net setSigType CLOCK
  [$ram_buffer findITerm A] connect $nearest
  [$ram_buffer findITerm Y] connect $ram_net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $ram_net
  }
  # 4 um into the channel: at the row ends beside the memory the rails are far from a strap, and
  # this buffer draws the most current there (7.5 mV of drop with it 2 um from the pins)
  set offset [expr {[$inst getOrient] eq "MY" ? 4000 : -4000 - [$buffer getWidth]}]
  $ram_buffer setLocation [expr {$x + $offset}] $y
  $ram_buffer setPlacementStatus PLACED
  puts [format "%s from %s, %.1f um from its leaf" [$inst getName] [$nearest getName] [expr {$best / 1000.0}]]
}
global_connect
detailed_placement

# timing with the built tree: the constraints are read again, with parasitics, so that the port
# budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $project_root/constraints/fmon_slice.func.sdc
puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min

# Setup at the slow corner. Hold waits for the balanced tree and the routes' parasitics, since
# at this point the skew that it would mend is mostly the estimate's.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring

utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "placement after the tree is not legal"
}
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $flow_out/4_cts.odb
