# delay chains of the clk branches
# The slices' pins are balanced by the tree's symmetry. The north region's tree and each link's tree
# have a delay chain between their tap and their head buffer, which stands in for the slice's own
# tree: balance_chains sets the north region's chain against the mean of the slices' flops and each
# link's chain against its own slice's flops, at the fast and at the slow corner. A slice's flops
# are its pin's arrival plus the clock tree path of its view.
#
# A hop, a large buffer driving a wire of about half the die's width, grows by about 1.4 from the
# fast corner to the slow one, a small buffer by about 1.8. So a chain has hops ahead of small
# buffers, and the two counts are set from both corners' shortfalls.
set hop_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set hop_span 86.4
set branches [list clk_north]
for {set k 0} {$k < 8} {incr k} {
  lappend branches clk_link_$k clk_slice_$k
}

proc chain_elements {head} {
  set block [ord::get_db_block]
  set elements {}
  set net [[[$block findInst $head] findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp "^${head}_(hop|delay)_\[0-9\]+\$" [$driver getName]]} break
    set elements [linsert $elements 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $elements
}

proc chain_counts {head} {
  set hops 0
  set delays 0
  foreach element [chain_elements $head] {
    if {[string match ${head}_hop_* [$element getName]]} {
      incr hops
    } else {
      incr delays
    }
  }
  return [list $hops $delays]
}

proc set_chain {head hops delays} {
  global hop_cell delay_cell hop_span
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set head_inst [$block findInst $head]
  set elements [chain_elements $head]
  lassign [chain_counts $head] old_hops old_delays
  if {$old_hops == $hops && $old_delays == $delays} return

  # With the same hops only small buffers are added or taken away, at the head's end of the chain,
  # so that the hops' wires and the tap's stay and on a routed database only short nets at the head
  # change. Otherwise the whole chain is built again.
  if {$old_hops == $hops} {
    set first [expr {$hops + min($old_delays, $delays)}]
  } else {
    set first 0
  }
  if {[llength $elements] > $first} {
    set tap [[[lindex $elements $first] findITerm A] getNet]
  } else {
    set tap [[$head_inst findITerm A] getNet]
  }
  # the tap may be a net of the distribution, which is kept from the resizer
  set held [$tap isDoNotTouch]
  $tap setDoNotTouch 0
  [$head_inst findITerm A] disconnect
  foreach element [lrange $elements $first end] {
    set output [[$element findITerm Y] getNet]
    odb::dbInst_destroy $element
    odb::dbNet_destroy $output
  }

  # hops zigzag across the die on the head's row, small buffers stand at the head
  lassign [$head_inst getLocation] x y
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set net $tap
  for {set index $first} {$index < $hops + $delays} {incr index} {
    if {$index < $hops} {
      set name ${head}_hop_$index
      set master $hop_cell
      set side [expr {$index % 2 ? 1 : -1}]
      set location [list [expr {round($middle + $side * $hop_span / 2 * $dbu)}] $y]
    } else {
      set name ${head}_delay_[expr {$index - $hops}]
      set master $delay_cell
      set location [list $x $y]
    }
    set element [odb::dbInst_create $block [$db findMaster $master] $name]
    [$element findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$element findITerm Y] connect $net
    $element setLocation {*}$location
    $element setPlacementStatus PLACED
    lappend ::new_clock_cells $element
  }
  [$head_inst findITerm A] connect $net
  $tap setDoNotTouch $held
}

proc pin_arrival {name corner} {
  set pin [sta::find_pin $name]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
}

# mean arrival of each branch's flops, in ps
proc branch_arrivals {corner} {
  global branches
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [sta::get_full_name $pin]
    if {[regexp {^u_link([0-7])/} $name -> k]} {
      set branch clk_link_$k
    } else {
      set branch clk_north
    }
    dict lappend sums $branch [expr {[dict get $corners $corner] * 1e12}]
  }
  lassign [view_tree_path $corner] tree_min tree_max
  set arrivals {}
  foreach branch $branches {
    if {[regexp {^clk_slice_([0-7])$} $branch -> k]} {
      dict set arrivals $branch [expr {[pin_arrival u_slice$k/clk $corner] + ($tree_min + $tree_max) / 2.0}]
    } else {
      set times [dict get $sums $branch]
      dict set arrivals $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  set slices {}
  for {set k 0} {$k < 8} {incr k} {
    lappend slices [dict get $arrivals clk_slice_$k]
  }
  dict set arrivals slices [expr {[tcl::mathop::+ {*}$slices] / 8.0}]
  return $arrivals
}

# the flops that a branch's chain is set against
proc chain_target {branch} {
  if {[regexp {^clk_link_([0-7])$} $branch -> k]} {
    return clk_slice_$k
  }
  return slices
}

# delays of the chain's hops and of its small buffers, in ps
proc chain_delays {head corner} {
  set elements [chain_elements $head]
  lassign [chain_counts $head] hops delays
  set end [pin_arrival $head/A $corner]
  if {$delays} {
    set middle [pin_arrival [[lindex $elements $hops] getName]/A $corner]
  } else {
    set middle $end
  }
  if {$hops} {
    set start [pin_arrival [[lindex $elements 0] getName]/A $corner]
  } else {
    set start $middle
  }
  return [list [expr {$middle - $start}] [expr {$end - $middle}]]
}

proc balance_chains {rounds prepare settle} {
  global branches
  set defaults {fast {33.0 10.0} slow {46.0 18.0}}
  set chained [lsearch -all -inline -not $branches clk_slice_*]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach corner {fast slow} {
      set arrivals [branch_arrivals $corner]
      foreach branch $chained {
        lassign [chain_counts $branch] hops delays
        lassign [chain_delays $branch $corner] hop_delay small_delay
        set base [expr {[dict get $arrivals $branch] - $hop_delay - $small_delay}]
        dict set need $branch $corner [expr {[dict get $arrivals [chain_target $branch]] - $base}]
        lassign [dict get $defaults $corner] hop_step small_step
        dict set steps $branch $corner [list [expr {$hops ? $hop_delay / $hops : $hop_step}] \
          [expr {$delays ? $small_delay / $delays : $small_step}]]
      }
    }
    set counts {}
    foreach branch $chained {
      set fast_need [dict get $need $branch fast]
      set slow_need [dict get $need $branch slow]
      lassign [dict get $steps $branch fast] hop_fast small_fast
      lassign [dict get $steps $branch slow] hop_slow small_slow
      if {$fast_need < 0 || $slow_need < 0} {
        puts [format "WARNING chain %s: its flops are %.1f ps (fast) and %.1f ps (slow) late without a chain" \
          $branch [expr {-$fast_need}] [expr {-$slow_need}]]
      }
      puts [format "chain %s: needs %.1f ps fast and %.1f ps slow; hop %.1f and %.1f ps, small buffer %.1f and %.1f ps" \
        $branch $fast_need $slow_need $hop_fast $hop_slow $small_fast $small_slow]
      # The two kinds scale differently but not by much, so the counts are searched for rather than
      # solved: the fast corner, where hold binds, weighs more, and each cell costs a little. A first
      # hop drives only half a crossing, so a hop's step measured on one chain does not hold for
      # another count, and the hops are set once, when the chain is first built, on the typical steps.
      set best ""
      set fewest 0
      set most 4
      if {$round || [chain_counts $branch] ne {0 0}} {
        set fewest [lindex [chain_counts $branch] 0]
        set most $fewest
      }
      for {set hop_count $fewest} {$hop_count <= $most} {incr hop_count} {
        for {set small_count 0} {$small_count <= 24} {incr small_count} {
          set error_fast [expr {$hop_count * $hop_fast + $small_count * $small_fast - $fast_need}]
          set error_slow [expr {$hop_count * $hop_slow + $small_count * $small_slow - $slow_need}]
          set cost [expr {max(abs($error_fast), abs($error_slow) / 1.5) + 0.2 * ($hop_count + $small_count)}]
          if {$best eq "" || $cost < [lindex $best 0] - 1e-9} {
            set best [list $cost $hop_count $small_count]
          }
        }
      }
      lassign $best cost hops delays
      if {[chain_counts $branch] ne [list $hops $delays]} {
        dict set counts $branch [list $hops $delays]
      }
    }
    puts [format "balance round %d: %d chains to change" $round [dict size $counts]]
    if {![dict size $counts]} break
    uplevel #0 $prepare
    dict for {branch pair} $counts {
      set_chain $branch {*}$pair
    }
    uplevel #0 $settle
  }
}

proc report_branches {} {
  global branches
  foreach corner {fast slow} {
    set arrivals [branch_arrivals $corner]
    foreach branch $branches {
      lassign [chain_counts $branch] hops delays
      lassign [chain_delays $branch $corner] hop_delay small_delay
      puts [format "FIGURE branch %s %s: flops %.1f ps, %d hops %.1f ps, %d buffers %.1f ps" $branch $corner \
        [dict get $arrivals $branch] $hops $hop_delay $delays $small_delay]
    }
  }
}
