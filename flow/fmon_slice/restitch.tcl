# Scan chains reordered on the built clock tree
# The chains were stitched by location after placement, before the tree stood, so consecutive flops
# often hang on different leaves: each such hop sees the skew between two leaves and the derate of
# the clock path that they do not share, and needs hold buffers. Each chain keeps its flops, its length
# and its route (south through the west half of its strip, back north through the east half), but
# takes them leaf by leaf: the leaves in the order in which the route meets their flops, and the flops
# of one leaf in route order. A hop inside one leaf shares the whole clock path but the leaf's own
# net, which common-path pessimism removal takes out.
set block [ord::get_db_block]
set chains 8

proc flop_of_si {iterm} {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    return [$iterm getInst]
  }
  return ""
}

# the scan loads reached from a net through buffers: SI pins and the chain's scan_out port
proc scan_loads {net out_port} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set flop [flop_of_si $iterm]
      if {$flop ne ""} {
        lappend found [list flop $flop]
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc count_leaf_changes {order} {
  set changes 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf_of [lindex $order $i]] ne [leaf_of [lindex $order [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

set before_total 0
set after_total 0
set flops_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # trace the chain as it stands
  set order {}
  set net [[$block findBTerm $in_port] getNet]
  set head ""
  while 1 {
    set loads [scan_loads $net $out_port]
    if {[llength $loads] != 1} {
      error "$in_port: [llength $loads] scan loads after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} break
    if {$head eq ""} {
      set head [[$object findITerm SI] getNet]
    }
    lappend order $object
    set net [[$object findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "$in_port: the chain does not end"
    }
  }
  if {[llength $order] == 0} {
    error "$in_port: an empty chain"
  }
  set old_last [lindex $order end]

  # the new order: the chain's flops by x, the west half south and the east half north
  set placed {}
  set y_min 1e12
  set y_max -1e12
  foreach flop $order {
    lassign [center $flop] x y
    lappend placed [list $flop $x $y]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set side [dict create]
  set index 0
  foreach item $placed {
    dict set side [lindex $item 0] [expr {$index < $half ? "west" : "east"}]
    incr index
  }
  # each leaf's flops follow the half that holds most of them
  set members [dict create]
  foreach item $placed {
    dict lappend members [leaf_of [lindex $item 0]] $item
  }
  set span [expr {$y_max - $y_min}]
  set groups {}
  dict for {leaf items} $members {
    set west 0
    foreach item $items {
      if {[dict get $side [lindex $item 0]] eq "west"} {
        incr west
      }
    }
    set group_side [expr {2 * $west >= [llength $items] ? "west" : "east"}]
    set keyed {}
    set sum 0.0
    foreach item $items {
      lassign $item flop x y
      set t [expr {$group_side eq "west" ? $y_max - $y : $span + $y - $y_min}]
      lappend keyed [list $flop $t]
      set sum [expr {$sum + $t}]
    }
    lappend groups [list [lsort -real -index 1 $keyed] [expr {$sum / [llength $items]}]]
  }
  set new_order {}
  foreach group [lsort -real -index 1 $groups] {
    foreach item [lindex $group 0] {
      lappend new_order [lindex $item 0]
    }
  }
  if {[llength $new_order] != [llength $order]} {
    error "$in_port: reordering lost flops"
  }

  set before [count_leaf_changes $order]
  set after [count_leaf_changes $new_order]
  incr before_total $before
  incr after_total $after
  incr flops_total [llength $order]

  # restitch: every SI comes off, then the head net feeds the first flop and each QN the next SI
  set freed {}
  foreach flop $order {
    set si [$flop findITerm SI]
    set net [$si getNet]
    $si disconnect
    lappend freed [$net getName]
  }
  [[lindex $new_order 0] findITerm SI] connect $head
  for {set i 1} {$i < [llength $new_order]} {incr i} {
    set previous [[lindex $new_order [expr {$i - 1}]] findITerm QN]
    [[lindex $new_order $i] findITerm SI] connect [$previous getNet]
  }

  # the scan output: the port, or the first buffer before it, moves to the new last flop's QN
  set new_last [lindex $new_order end]
  if {$new_last ne $old_last} {
    set old_net [[$old_last findITerm QN] getNet]
    set new_net [[$new_last findITerm QN] getNet]
    set moved 0
    foreach bterm [$old_net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        $bterm disconnect
        $bterm connect $new_net
        set moved 1
      }
    }
    if {!$moved} {
      foreach iterm [$old_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set reached [scan_loads [[$inst findITerm Y] getNet] $out_port]
        if {[llength $reached] == 1 && [lindex $reached 0 0] eq "port"} {
          $iterm disconnect
          $iterm connect $new_net
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      error "$out_port: its driver is not found after [$old_last getName]"
    }
  }

  # buffers that fed only the old hops drive nothing now
  set removed 0
  set queue $freed
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend queue $input
  }

  puts [format "chain %d: %d flops, leaf changes %d before, %d after, %d hop buffers removed" \
    $chain [llength $order] $before $after $removed]
}
puts [format "scan chains restitched: %d flops, leaf changes %d before, %d after" $flops_total $before_total $after_total]
