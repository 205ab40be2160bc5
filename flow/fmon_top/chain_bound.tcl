# The specification's clock bound (Clocking): each slice's flops and each link's registers within 5 ps
# of the north region's flops at FF and within 10 ps at SS. A slice's flops are its pin's arrival plus
# the mean of its view's clock tree path (branch_arrivals, clock_balance.tcl).
#
# The stages before the final routes set the north region's chain against the mean of the slices and
# each link's chain against its own slice, so that a link's offset from the north region is the sum of
# its own error and its slice's. On the final routes the chains' cells and the slices' leaf buffers are
# therefore given their flavours once more, here against the north region's flops and judged by the
# bound itself. A flavour swap moves no pin and no wire. It shifts a branch by about three times as
# much at SS as at FF (BUFx2: about +1.8 and +5.5 ps to RVT, -0.9 and -3.0 ps to SLVT), where a chain's
# cell count shifts it by about 1.8 times, so the flavours set the SS offset for a third of its
# effect at FF.
#
# The north region's flavours are chosen first, among no swap and every set of at most two of its
# chain's swaps, since they move every offset at once; for each, every other branch takes the swaps
# that serve it best. A setting is better when fewer of the 32 offsets (16 branches, two corners) lie
# beyond 95% of the bound, then when the worst offset is smaller as a fraction of its corner's bound.
# The 5% (0.25 ps at FF, 0.5 ps at SS) is kept for swaps whose effects do not quite add. Each swap's
# effect is measured alone, so the choice is made a second time on the swapped database, where it
# may also take a swap back.
set clock_bound {fast 5.0 slow 10.0}
set clock_bound_share 0.95

# misses and the worst fraction of the bound, of one branch's offsets from the north region
proc bound_score {fast slow} {
  global clock_bound clock_bound_share
  set fast_part [expr {abs($fast) / [dict get $clock_bound fast]}]
  set slow_part [expr {abs($slow) / [dict get $clock_bound slow]}]
  return [list [expr {($fast_part > $clock_bound_share) + ($slow_part > $clock_bound_share)}] \
    [expr {max($fast_part, $slow_part)}]]
}

# a is better than b: fewer misses, then a smaller worst fraction by at least 0.02 (0.1 ps at FF)
proc bound_better {a b} {
  lassign $a misses_a worst_a
  lassign $b misses_b worst_b
  if {$misses_a != $misses_b} {
    return [expr {$misses_a < $misses_b}]
  }
  return [expr {$worst_a < $worst_b - 0.02}]
}

# the probe pin and the cells whose flavour a branch may change
proc bound_elements {branch} {
  set block [ord::get_db_block]
  if {[regexp {^clk_slice_([0-7])$} $branch -> k]} {
    return [list u_slice$k/clk [list [$block findInst $branch]]]
  }
  return [list $branch/A [chain_elements $branch]]
}

# every single swap of a branch's cells, with its shift at the probe at both corners, measured alone
proc bound_options {branch} {
  set db [ord::get_db]
  lassign [bound_elements $branch] probe elements
  sta::worst_slack_cmd max
  set base_fast [pin_arrival $probe fast]
  set base_slow [pin_arrival $probe slow]
  set options {}
  foreach element $elements {
    set master [[$element getMaster] getName]
    set flavour [flavour_of $master]
    foreach other {L R SL} {
      if {$other eq $flavour} continue
      set alternative [$db findMaster [regsub {_(L|R|SL)$} $master _$other]]
      if {$alternative eq "NULL"} continue
      $element swapMaster $alternative
      sta::worst_slack_cmd max
      lappend options [list $element $other [expr {[pin_arrival $probe fast] - $base_fast}] \
        [expr {[pin_arrival $probe slow] - $base_slow}]]
      $element swapMaster [$db findMaster $master]
    }
  }
  sta::worst_slack_cmd max
  return $options
}

# greedy choice of a branch's swaps, at most one a cell, from offsets fast and slow; returns the
# chosen options and the offsets and score that they leave
proc bound_choose {options fast slow} {
  set score [bound_score $fast $slow]
  set chosen {}
  set used {}
  while 1 {
    set best ""
    foreach option $options {
      lassign $option element other delta_fast delta_slow
      if {$element in $used} continue
      set trial [bound_score [expr {$fast + $delta_fast}] [expr {$slow + $delta_slow}]]
      if {[bound_better $trial $score] && ($best eq "" || [bound_better $trial [lindex $best 0]])} {
        set best [list $trial $option]
      }
    }
    if {$best eq ""} break
    lassign $best score option
    lassign $option element other delta_fast delta_slow
    lappend chosen $option
    lappend used $element
    set fast [expr {$fast + $delta_fast}]
    set slow [expr {$slow + $delta_slow}]
  }
  return [list $chosen $fast $slow $score]
}

# offsets of every slice and link from the north region's flops, in ps
proc bound_offsets {} {
  global branches
  sta::worst_slack_cmd max
  foreach corner {fast slow} {
    set arrivals($corner) [branch_arrivals $corner]
  }
  set offsets {}
  foreach branch $branches {
    if {$branch eq "clk_north"} continue
    dict set offsets $branch [list \
      [expr {[dict get $arrivals(fast) $branch] - [dict get $arrivals(fast) clk_north]}] \
      [expr {[dict get $arrivals(slow) $branch] - [dict get $arrivals(slow) clk_north]}]]
  }
  return $offsets
}

# two rounds of the choice below; the number of swaps made
proc trim_to_bound {} {
  set swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set made [bound_round]
    puts "bound round $round: $made cells swapped"
    incr swaps $made
    if {!$made} break
  }
  return $swaps
}

proc bound_round {} {
  global branches
  set db [ord::get_db]
  set offsets [bound_offsets]
  set others [lsearch -all -inline -not $branches clk_north]
  foreach branch $branches {
    dict set options $branch [bound_options $branch]
  }

  # the north region's candidates: no swap, each swap, each pair of swaps on different cells
  set north_options [dict get $options clk_north]
  set candidates [list {}]
  for {set i 0} {$i < [llength $north_options]} {incr i} {
    lappend candidates [list [lindex $north_options $i]]
    for {set j [expr {$i + 1}]} {$j < [llength $north_options]} {incr j} {
      if {[lindex $north_options $i 0] ne [lindex $north_options $j 0]} {
        lappend candidates [list [lindex $north_options $i] [lindex $north_options $j]]
      }
    }
  }
  set best ""
  foreach candidate $candidates {
    set north_fast 0.0
    set north_slow 0.0
    foreach option $candidate {
      set north_fast [expr {$north_fast + [lindex $option 2]}]
      set north_slow [expr {$north_slow + [lindex $option 3]}]
    }
    set misses 0
    set worst 0.0
    set plan [dict create clk_north [list $candidate 0.0 0.0]]
    foreach branch $others {
      lassign [dict get $offsets $branch] fast slow
      set result [bound_choose [dict get $options $branch] [expr {$fast - $north_fast}] [expr {$slow - $north_slow}]]
      dict set plan $branch [lrange $result 0 2]
      lassign [lindex $result 3] branch_misses branch_worst
      incr misses $branch_misses
      set worst [expr {max($worst, $branch_worst)}]
    }
    if {$best eq "" || [bound_better [list $misses $worst] [lindex $best 0]]} {
      set best [list [list $misses $worst] $plan]
    }
  }
  lassign $best score plan
  lassign $score misses worst
  set swaps 0
  foreach branch $branches {
    lassign [dict get $plan $branch] chosen fast slow
    foreach option $chosen {
      lassign $option element other
      $element swapMaster [$db findMaster [regsub {_(L|R|SL)$} [[$element getMaster] getName] _$other]]
      incr swaps
    }
    if {$branch eq "clk_north"} {
      puts [format "bound clk_north: %d cells swapped" [llength $chosen]]
    } else {
      puts [format "bound %s: %d cells swapped, expected %+.1f ps fast and %+.1f ps slow from the north region" \
        $branch [llength $chosen] $fast $slow]
    }
  }
  puts [format "bound expected: %d of %d offsets beyond the share of the bound, worst %.2f of the bound" $misses \
    [expr {2 * [llength $others]}] $worst]
  return $swaps
}

# the offsets as the timer gives them once the swaps are made
proc report_bound {} {
  global clock_bound
  set misses 0
  dict for {branch pair} [bound_offsets] {
    foreach corner {fast slow} offset $pair {
      set limit [dict get $clock_bound $corner]
      set verdict [expr {abs($offset) > $limit ? "outside" : "within"}]
      if {$verdict eq "outside"} {
        incr misses
      }
      puts [format "FIGURE bound %s %s: %+.1f ps from the north region's flops, %s %.0f ps" $branch $corner \
        $offset $verdict $limit]
    }
  }
  puts "FIGURE bound: $misses offsets outside the bound"
}
