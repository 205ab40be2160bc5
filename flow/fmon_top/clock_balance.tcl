# delay chains of the clk branches
# Each branch of clk (the north region, each link, each slice's pin) has a chain of delay buffers
# between its trunk tap and its head buffer. balance_clocks sets every chain's length so that the
# north flops, the link flops and the flops inside each slice meet at the fast corner, where hold
# binds. A slice's flops are its pin's arrival plus the clock tree path of its view.
set chain_cell BUFx2_ASAP7_75t_L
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
    if {$driver eq "" || ![string match ${head}_delay_* [$driver getName]]} break
    set elements [linsert $elements 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $elements
}

proc set_chain {head count} {
  global chain_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set head_inst [$block findInst $head]
  set elements [chain_elements $head]
  if {[llength $elements] == $count} return
  if {[llength $elements]} {
    set tap [[[lindex $elements 0] findITerm A] getNet]
  } else {
    set tap [[$head_inst findITerm A] getNet]
  }
  [$head_inst findITerm A] disconnect
  foreach element $elements {
    set output [[$element findITerm Y] getNet]
    odb::dbInst_destroy $element
    odb::dbNet_destroy $output
  }
  lassign [$head_inst getLocation] x y
  set net $tap
  for {set index 0} {$index < $count} {incr index} {
    set element [odb::dbInst_create $block [$db findMaster $chain_cell] ${head}_delay_$index]
    [$element findITerm A] connect $net
    set net [odb::dbNet_create $block ${head}_delay_$index]
    $net setSigType CLOCK
    [$element findITerm Y] connect $net
    $element setLocation $x $y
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

# chain delay from the tap to the head buffer's input, in ps
proc chain_delay {head corner} {
  set elements [chain_elements $head]
  if {![llength $elements]} {
    return 0.0
  }
  return [expr {[pin_arrival $head/A $corner] - [pin_arrival [[lindex $elements 0] getName]/A $corner]}]
}

# The slices sit slice_offset ps from the others, which trades hold between the ingress and the
# egress ports.
proc balance_clocks {corner rounds prepare settle} {
  global branches slice_offset
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [branch_arrivals $corner]
    set bases {}
    set steps {}
    set target -1e9
    foreach branch $branches {
      set delay [chain_delay $branch $corner]
      set count [llength [chain_elements $branch]]
      set offset [expr {[string match clk_slice_* $branch] ? $slice_offset : 0.0}]
      dict set bases $branch [expr {[dict get $arrivals $branch] - $delay}]
      dict set steps $branch [expr {$count ? $delay / $count : ($corner eq "fast" ? 9.0 : 15.0)}]
      set target [expr {max($target, [dict get $bases $branch] - $offset)}]
    }
    set counts {}
    foreach branch $branches {
      set offset [expr {[string match clk_slice_* $branch] ? $slice_offset : 0.0}]
      set needed [expr {$target + $offset - [dict get $bases $branch]}]
      set count [expr {max(0, round($needed / [dict get $steps $branch]))}]
      if {$count != [llength [chain_elements $branch]]} {
        dict set counts $branch $count
      }
    }
    puts [format "balance round %d at %s: target %.1f ps, %d chains to change" $round $corner $target [dict size $counts]]
    if {![dict size $counts]} break
    uplevel #0 $prepare
    dict for {branch count} $counts {
      set_chain $branch $count
    }
    uplevel #0 $settle
  }
}

proc report_branches {} {
  global branches
  foreach corner {fast slow} {
    set arrivals [branch_arrivals $corner]
    foreach branch $branches {
      puts [format "FIGURE branch %s %s: flops %.1f ps, chain of %d, %.1f ps" $branch $corner \
        [dict get $arrivals $branch] [llength [chain_elements $branch]] [chain_delay $branch $corner]]
    }
  }
}
