# On the routed database a chain is set again from where it first changes, so that the hops' wires
# ahead of that point stay as they are.
proc retune_chain {head hops delays} {
  global hop_cell delay_cell hop_span
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set head_inst [$block findInst $head]
  set elements [chain_elements $head]
  lassign [chain_counts $head] old_hops old_delays
  if {$old_hops == $hops && $old_delays == $delays} return
  if {$old_hops == $hops} {
    set first [expr {$hops + min($old_delays, $delays)}]
  } else {
    set first [expr {min($old_hops, $hops)}]
  }
  if {$first < [llength $elements]} {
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
      # the legalizer leaves a new cell on a locked one where both share an origin, so each new
      # small buffer starts a few sites west of the head
      set name ${head}_delay_[expr {$index - $hops}]
      set master $delay_cell
      set location [list [expr {$x - round(($index - $first + 1) * 0.5 * $dbu)}] $y]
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
}

# New counts for every branch against the reference branch's flops at both corners. Each element is
# taken at the delay that its kind shows in that branch on the extracted routes (the mean over all
# branches where the branch has none), and the fast corner, where hold binds, weighs more.
proc plan_chains {reference} {
  global branches
  foreach corner {fast slow} {
    set arrivals($corner) [branch_arrivals $corner]
  }
  set totals {hop,fast 0.0 hop,slow 0.0 hop 0 small,fast 0.0 small,slow 0.0 small 0}
  foreach branch $branches {
    lassign [chain_counts $branch] hops delays
    dict set counts $branch [list $hops $delays]
    foreach corner {fast slow} {
      lassign [chain_delays $branch $corner] hop_delay small_delay
      dict set measured $branch $corner [list $hop_delay $small_delay]
      dict set totals hop,$corner [expr {[dict get $totals hop,$corner] + $hop_delay}]
      dict set totals small,$corner [expr {[dict get $totals small,$corner] + $small_delay}]
    }
    dict incr totals hop $hops
    dict incr totals small $delays
  }
  # A hop added at the end or taken from it changes the chain by one interior hop, a cell and its
  # wire across the die, while the first hop and the last each drive only half that wire.
  foreach corner {fast slow} {
    set interior {}
    foreach branch $branches {
      set elements [chain_elements $branch]
      lassign [dict get $counts $branch] hops delays
      for {set index 1} {$index < $hops - 1} {incr index} {
        set next [lindex $elements [expr {$index + 1}]]
        lappend interior [expr {[pin_arrival [$next getName]/A $corner] - [pin_arrival [[lindex $elements $index] getName]/A $corner]}]
      }
    }
    set interior [lsort -real $interior]
    set full_hop($corner) [lindex $interior [expr {[llength $interior] / 2}]]
    puts [format "interior hop %s: %.1f ps (median of %d)" $corner $full_hop($corner) [llength $interior]]
  }
  set plan {}
  foreach branch $branches {
    if {$branch eq $reference} continue
    lassign [dict get $counts $branch] hops delays
    foreach corner {fast slow} {
      lassign [dict get $measured $branch $corner] hop_delay small_delay
      set hop_step($corner) $full_hop($corner)
      set small_step($corner) [expr {$delays ? $small_delay / $delays : [dict get $totals small,$corner] / [dict get $totals small]}]
      set need($corner) [expr {[dict get $arrivals($corner) $reference] - [dict get $arrivals($corner) $branch]}]
    }
    # a branch that the flavours can still reach is left as it is
    set best ""
    if {abs($need(fast)) <= 4.0 && abs($need(slow)) <= 6.0} {
      set best [list 0.0 $hops $delays [expr {-$need(fast)}] [expr {-$need(slow)}]]
    }
    for {set new_hops [expr {max(0, $hops - 4)}]} {$new_hops <= $hops + 4} {incr new_hops} {
      for {set new_delays 0} {$new_delays <= $delays + 10} {incr new_delays} {
        set error_fast [expr {($new_hops - $hops) * $hop_step(fast) + ($new_delays - $delays) * $small_step(fast) - $need(fast)}]
        set error_slow [expr {($new_hops - $hops) * $hop_step(slow) + ($new_delays - $delays) * $small_step(slow) - $need(slow)}]
        set cost [expr {max(abs($error_fast), abs($error_slow) / 1.5) + 0.5 * (abs($new_hops - $hops) + abs($new_delays - $delays))}]
        if {$best eq "" || $cost < [lindex $best 0] - 1e-9} {
          set best [list $cost $new_hops $new_delays $error_fast $error_slow]
        }
      }
    }
    lassign $best cost new_hops new_delays error_fast error_slow
    puts [format "chain %s: need %+.1f ps fast, %+.1f ps slow; %d hops %d buffers to %d and %d, left %+.1f and %+.1f ps" \
      $branch $need(fast) $need(slow) $hops $delays $new_hops $new_delays $error_fast $error_slow]
    if {$new_hops != $hops || $new_delays != $delays} {
      dict set plan $branch [list $new_hops $new_delays]
    }
  }
  return $plan
}

proc apply_chains {plan} {
  dict for {branch pair} $plan {
    retune_chain $branch {*}$pair
  }
  return [dict keys $plan]
}

# Flavours of the chains' cells, which share one footprint, so that no pin and no wire moves. Each
# cell's effect at both corners is measured alone on the branch's probe pin, then the swaps that
# bring the branch nearest the reference are chosen greedily and taken together. The arrivals are
# read from the timer's paths, which only a timing update renews after a swap.
proc flavour_of {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc trim_flavours {reference} {
  global branches
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach corner {fast slow} {
    set arrivals($corner) [branch_arrivals $corner]
  }
  set swaps 0
  foreach branch $branches {
    if {$branch eq $reference} continue
    if {[regexp {^clk_slice_([0-7])$} $branch -> k]} {
      set probe u_slice$k/clk
    } else {
      set probe $branch/A
    }
    sta::worst_slack_cmd max
    foreach corner {fast slow} {
      set error($corner) [expr {[dict get $arrivals($corner) $branch] - [dict get $arrivals($corner) $reference]}]
      set base($corner) [pin_arrival $probe $corner]
    }
    set options {}
    foreach element [chain_elements $branch] {
      set master [[$element getMaster] getName]
      set flavour [flavour_of $master]
      foreach other {L R SL} {
        if {$other eq $flavour} continue
        set alternative [$db findMaster [regsub {_(L|R|SL)$} $master _$other]]
        if {$alternative eq "NULL"} continue
        $element swapMaster $alternative
        sta::worst_slack_cmd max
        lappend options [list $element $other [expr {[pin_arrival $probe fast] - $base(fast)}] \
          [expr {[pin_arrival $probe slow] - $base(slow)}]]
        $element swapMaster [$db findMaster $master]
      }
    }
    sta::worst_slack_cmd max
    set cost [expr {max(abs($error(fast)), abs($error(slow)) / 1.5)}]
    set chosen {}
    while 1 {
      set best ""
      foreach option $options {
        lassign $option element other delta_fast delta_slow
        if {[dict exists $chosen $element]} continue
        set trial [expr {max(abs($error(fast) + $delta_fast), abs($error(slow) + $delta_slow) / 1.5)}]
        if {$trial < $cost - 0.2 && ($best eq "" || $trial < [lindex $best 0])} {
          set best [list $trial $option]
        }
      }
      if {$best eq ""} break
      lassign $best cost option
      lassign $option element other delta_fast delta_slow
      dict set chosen $element $other
      set error(fast) [expr {$error(fast) + $delta_fast}]
      set error(slow) [expr {$error(slow) + $delta_slow}]
    }
    dict for {element other} $chosen {
      $element swapMaster [$db findMaster [regsub {_(L|R|SL)$} [[$element getMaster] getName] _$other]]
      incr swaps
    }
    puts [format "flavours %s: %d cells swapped, expected %+.1f ps fast and %+.1f ps slow from %s" \
      $branch [dict size $chosen] $error(fast) $error(slow) $reference]
  }
  return $swaps
}
