# delay chains of the clk branches
# Each branch of clk (the north region, each link, each slice's pin) has a chain of delay buffers
# between its trunk tap and its head buffer. balance_clocks sets every chain so that the north flops,
# the link flops and the flops inside each slice meet at the fast and at the slow corner. A slice's
# flops are its pin's arrival plus the clock tree path of its view.
#
# The trunk's delay is mostly wire and grows by 1.4 from the fast corner to the slow one, a chain of
# small buffers by 1.8. So a chain has hops, buffers like the trunk's each driving a wire of about a
# slice pitch across its region, ahead of small buffers, and the two counts are solved from both
# corners' shortfalls.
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

  # with the same hops only the small buffers are built again, so that the hops' wires stay
  set first [expr {$old_hops == $hops ? $hops : 0}]
  if {[llength $elements] > $first} {
    set tap [[[lindex $elements $first] findITerm A] getNet]
  } else {
    set tap [[$head_inst findITerm A] getNet]
  }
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
  }
  [$head_inst findITerm A] connect $net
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
  return $arrivals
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

# The slices sit slice_offset ps from the others, which trades hold between the ingress and the
# egress ports.
proc balance_clocks {rounds prepare settle} {
  global branches slice_offset
  set defaults {fast {33.0 10.0} slow {46.0 18.0}}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach corner {fast slow} {
      set arrivals [branch_arrivals $corner]
      dict set target $corner -1e9
      foreach branch $branches {
        lassign [chain_counts $branch] hops delays
        lassign [chain_delays $branch $corner] hop_delay small_delay
        set offset [expr {[string match clk_slice_* $branch] ? $slice_offset : 0.0}]
        set base [expr {[dict get $arrivals $branch] - $hop_delay - $small_delay}]
        dict set bases $branch $corner $base
        lassign [dict get $defaults $corner] hop_step small_step
        dict set steps $branch $corner [list [expr {$hops ? $hop_delay / $hops : $hop_step}] \
          [expr {$delays ? $small_delay / $delays : $small_step}]]
        dict set target $corner [expr {max([dict get $target $corner], $base - $offset)}]
      }
    }
    set counts {}
    foreach branch $branches {
      set offset [expr {[string match clk_slice_* $branch] ? $slice_offset : 0.0}]
      set fast_need [expr {[dict get $target fast] + $offset - [dict get $bases $branch fast]}]
      set slow_need [expr {[dict get $target slow] + $offset - [dict get $bases $branch slow]}]
      lassign [dict get $steps $branch fast] hop_fast small_fast
      lassign [dict get $steps $branch slow] hop_slow small_slow
      set ratio [expr {$small_slow / $small_fast}]
      set spread [expr {$hop_slow - $ratio * $hop_fast}]
      if {abs($spread) < 3.0} {
        error "hops and small buffers of $branch scale alike from the fast corner to the slow one"
      }
      set hops [expr {max(0, round(($slow_need - $ratio * $fast_need) / $spread))}]
      set delays [expr {max(0, round(($fast_need - $hops * $hop_fast) / $small_fast))}]
      if {[chain_counts $branch] ne [list $hops $delays]} {
        dict set counts $branch [list $hops $delays]
      }
    }
    puts [format "balance round %d: targets %.1f ps fast and %.1f ps slow, %d chains to change" $round \
      [dict get $target fast] [dict get $target slow] [dict size $counts]]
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

# On the routed database only the small buffers change, towards the north region's flops, from
# which the port budgets count, at the fast corner. A chain without small buffers can't be shortened.
proc trim_chains {corner} {
  global branches
  set arrivals [branch_arrivals $corner]
  set reference [dict get $arrivals clk_north]
  set changed {}
  foreach branch [lrange $branches 1 end] {
    lassign [chain_counts $branch] hops delays
    lassign [chain_delays $branch $corner] hop_delay small_delay
    set step [expr {$delays ? $small_delay / $delays : ($corner eq "fast" ? 10.0 : 18.0)}]
    set count [expr {max(0, $delays + round(($reference - [dict get $arrivals $branch]) / $step))}]
    if {$count != $delays} {
      set_chain $branch $hops $count
      lappend changed $branch
    }
  }
  puts [format "trim at %s: reference %.1f ps, %d chains changed" $corner $reference [llength $changed]]
  return $changed
}
