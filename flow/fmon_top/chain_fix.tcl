# Flavours of the chains' cells, which share one footprint, so that no pin and no wire moves. Each
# cell's effect at both corners is measured alone on the branch's probe pin, then the swaps that
# bring the branch nearest the reference are chosen greedily and taken together. The arrivals are
# read from the timer's paths, which only a timing update renews after a swap.
proc flavour_of {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc trim_flavours {} {
  global branches
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  # the slices first, since the north region's chain is set against their mean
  set slice_branches [lsearch -all -inline $branches clk_slice_*]
  set other_branches [lsearch -all -inline -not $branches clk_slice_*]
  foreach branch [concat $slice_branches $other_branches] {
    if {$branch eq [lindex $slice_branches 0] || $branch eq [lindex $other_branches 0]} {
      sta::worst_slack_cmd max
      foreach corner {fast slow} {
        set arrivals($corner) [branch_arrivals $corner]
      }
    }
    set reference [chain_target $branch]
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
    # a slice has no chain, and its leaf buffer takes the last picoseconds between the slices
    set elements [chain_elements $branch]
    if {[string match clk_slice_* $branch]} {
      set elements [list [$block findInst $branch]]
    }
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
