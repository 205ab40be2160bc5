source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_clocked $flow_out/4_cts.odb placement
set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports/5_1_global_route
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# without -allow_congestion the router stops on any overflow that it can't resolve
utl::teeStringBegin
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log total overflow] || $overflow != 0} {
  error "global route overflow or no congestion table"
}
puts "first route: $total"
estimate_parasitics -global_routing

# Clock balance
# The tree builder balances with wires that it takes to be short. Its long nets, which cross the
# memory block, come out up to 70 ps late once routed, and the routes' parasitics give the same as
# extraction. So the tree is walked with the routes' parasitics: a buffer that stands far from its
# loads (one was legalized into a channel 50 um from all of them) moves to their centre, a flop far
# from its leaf moves to the nearest leaf of its own gate, and every branch that arrives early at both
# corners gets a buffer in front, until all lie within the port window of the mean.
proc clock_tree {} {
  global block
  set nodes [dict create]
  set sinks [dict create]
  set queue [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match SDFH* [$master getName]]} {
        dict set sinks $inst $parent
        continue
      }
      set gate [expr {[string match ICG* [$master getName]] ? $inst : ""}]
      if {$gate eq "" && $parent ne ""} {
        set gate [dict get $nodes $parent gate]
      }
      dict set nodes $inst [dict create parent $parent pin [[$iterm getMTerm] getName] gate $gate]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $inst]
        }
      }
    }
  }
  return [list $nodes $sinks]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc recentre_far_buffers {limit} {
  lassign [clock_tree] nodes sinks
  set moved 0
  dict for {node entry} $nodes {
    if {![string match BUF* [[$node getMaster] getName]]} continue
    set output [$node findITerm Y]
    set x 0
    set y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
    if {$loads == 0} continue
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    lassign [center $node] node_x node_y
    if {abs($x - $node_x) + abs($y - $node_y) > $limit} {
      set box [$node getBBox]
      $node setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moved
    }
  }
  return $moved
}

# Each flop, or each leaf buffer, that stands far from its driver moves to the nearest driver of
# the same kind under the same gate.
proc rehome_far_loads {kind limit} {
  lassign [clock_tree] nodes sinks
  set leaves [dict create]
  dict for {inst leaf} $sinks {
    dict set leaves $leaf 1
  }
  set loads [dict create]
  if {$kind eq "flops"} {
    set loads $sinks
    set pin CLK
  } else {
    dict for {leaf value} $leaves {
      dict set loads $leaf [dict get $nodes $leaf parent]
    }
    set leaves [dict create]
    dict for {leaf parent} $loads {
      dict set leaves $parent 1
    }
    set pin A
  }
  set moved 0
  dict for {inst leaf} $loads {
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    lassign [center $inst] x y
    lassign [center $leaf] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $limit} continue
    set gate [dict get $nodes $leaf gate]
    set best $leaf
    set best_distance $distance
    foreach other [dict keys $leaves] {
      if {[dict get $nodes $other gate] ne $gate} continue
      lassign [center $other] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best ne $leaf && $best_distance < $distance - 5000} {
      set clock_pin [$inst findITerm $pin]
      $clock_pin disconnect
      $clock_pin connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
  return $moved
}

# one buffer before every branch that is early at both corners and stays inside the window after it
proc delay_early_branches {round} {
  global block db
  lassign [clock_tree] nodes sinks
  lassign [::clock_arrival::measure clk] name latencies means
  set stats [dict create]
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $sinks $inst]} continue
    set slow [expr {([dict get $corners slow] - [dict get $means slow]) * 1e12}]
    set fast [expr {([dict get $corners fast] - [dict get $means fast]) * 1e12}]
    set node [dict get $sinks $inst]
    while {$node ne ""} {
      if {![dict exists $stats $node]} {
        dict set stats $node [dict create count 0 sum_slow 0.0 sum_fast 0.0 max_slow -1e9 max_fast -1e9]
      }
      dict with stats $node {
        incr count
        set sum_slow [expr {$sum_slow + $slow}]
        set sum_fast [expr {$sum_fast + $fast}]
        set max_slow [expr {max($max_slow, $slow)}]
        set max_fast [expr {max($max_fast, $fast)}]
      }
      set node [dict get $nodes $node parent]
    }
  }
  set children [dict create]
  dict for {node entry} $nodes {
    dict lappend children [dict get $entry parent] $node
  }

  # a buffer adds about 16 ps at the slow corner and 8 at the fast one
  set chosen {}
  set queue [dict get $children ""]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $stats $node]} continue
    dict with stats $node {
      set mean_slow [expr {$sum_slow / $count}]
      set mean_fast [expr {$sum_fast / $count}]
    }
    if {$mean_slow < -10 && $mean_fast < -5 && $max_slow + 16 <= 30 && $max_fast + 8 <= 25} {
      lappend chosen $node
    } elseif {[dict exists $children $node]} {
      lappend queue {*}[dict get $children $node]
    }
  }

  set buffer [$db findMaster BUFx4f_ASAP7_75t_L]
  set index 0
  foreach node $chosen {
    set pin [$node findITerm [dict get $nodes $node pin]]
    set net [$pin getNet]
    set name "clkdelay_${round}_$index"
    set delay [odb::dbInst_create $block $buffer $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    $pin disconnect
    $pin connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    lassign [center $node] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend ::inserted_delays [list $name $net]
    incr index
  }
  return [list $index [dict get $means slow] [dict get $means fast]]
}

# takes out the delay buffers of the last round
proc undo_delays {} {
  global block
  foreach item $::inserted_delays {
    lassign $item name net
    set delay [$block findInst $name]
    set delayed [[$delay findITerm Y] getNet]
    foreach iterm [$delayed getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
  }
  set ::inserted_delays {}
}

proc widest {window} {
  return [expr {max([dict get $window slow], [dict get $window fast])}]
}

proc port_window {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set result {}
  foreach corner {slow fast} {
    set offset 0.0
    dict for {pin corners} $latencies {
      set offset [expr {max($offset, abs([dict get $corners $corner] - [dict get $means $corner]))}]
    }
    lappend result $corner [format "%.1f" [expr {$offset * 1e12}]]
  }
  return $result
}

puts "clock before balance: within [port_window] ps of the mean"
global_route -start_incremental
puts "clock buffers moved to the centre of their loads: [recentre_far_buffers 20000]"
puts "leaf buffers moved to a nearer driver: [rehome_far_loads leaves 25000]"
puts "flops moved to a nearer leaf: [rehome_far_loads flops 15000]"
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Each delay raises the mean, so a branch that could not take one falls further behind it. A round
# that widens the window is taken out again, and the balance ends there.
set window [port_window]
for {set round 0} {$round < 20} {incr round} {
  set ::inserted_delays {}
  global_route -start_incremental
  lassign [delay_early_branches $round] inserted slow_mean fast_mean
  puts [format "balance round %d: %d delay buffers, mean %.1f ps slow, %.1f ps fast" $round $inserted \
    [expr {$slow_mean * 1e12}] [expr {$fast_mean * 1e12}]]
  global_connect
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_balance_$round.rpt} message]} {
    puts "balance round $round: $message"
    if {[file exists $reports/congestion_balance_$round.rpt]} {
      puts [exec head -c 3000 $reports/congestion_balance_$round.rpt]
    }
    error $message
  }
  estimate_parasitics -global_routing
  if {$inserted == 0} break
  set balanced [port_window]
  if {[widest $balanced] > [widest $window]} {
    puts "balance round $round widens the window to $balanced ps, so its delays come out"
    global_route -start_incremental
    undo_delays
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    break
  }
  set window $balanced
}
puts "clock after balance: within [port_window] ps of the mean"

# scan chains leaf by leaf on the balanced tree, so that hold repair meets few hops across leaves
global_route -start_incremental
source [file dirname [info script]]/restitch.tcl
global_route -end_incremental
estimate_parasitics -global_routing

write_db $flow_out/5_1_global_route.balanced.odb
