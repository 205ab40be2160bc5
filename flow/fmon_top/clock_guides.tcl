# Guides of the clock distribution, written in place of the global router's. The router puts the
# strip's long vertical runs on M5 at the default width, in whatever column has room, and there the
# spine and the north region's branch lay beside the tree's upper arms (quarter_1_out took 28.3 fF
# against quarter_0_out's 20.2 fF in a route of the clock nets alone). Each net instead runs up and
# down on M7, at its wide rule, in a gcell column of its own: the middle, quarter and pair levels
# side by side east of the strip's supply straps, the root and spine, and the north region's feed
# and lift, west of them. A pin in another column is reached along its own row on M6.
proc pin_cell {iterm gcell} {
  set box [$iterm getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell}] [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell}]]
}

proc guide {gcell c0 r0 c1 r1 layer} {
  return [format "%d %d %d %d %s" [expr {min($c0, $c1) * $gcell}] [expr {min($r0, $r1) * $gcell}] \
    [expr {(max($c0, $c1) + 1) * $gcell}] [expr {(max($r0, $r1) + 1) * $gcell}] $layer]
}

proc write_distribution_guides {file} {
  set block [ord::get_db_block]
  write_guides $file.router

  # the gcell, the smallest box of the router's guides
  set in [open $file.router]
  set gcell 0
  set count 0
  while {[gets $in line] >= 0 && $count < 1000} {
    if {[regexp {^(\d+) (\d+) (\d+) (\d+) M\d+$} $line -> x0 y0 x1 y1]} {
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$gcell == 0 || $size < $gcell} {
        set gcell $size
      }
      incr count
    }
  }
  close $in
  if {$gcell <= 0} {
    error "no gcell size in the router's guides"
  }

  # the strip's M7 supply straps, between the two groups of columns
  set dbu [$block getDbUnitsPerMicron]
  set strip [[[$block findInst u_slice0] getBBox] xMin]
  set west $strip
  set east 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box xMax] > $strip} continue
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
      }
    }
  }
  set margin [expr {round(0.1 * $dbu)}]
  set tree [expr {($east + $margin + $gcell - 1) / $gcell}]
  set side [expr {($west - $margin) / $gcell - 1}]
  if {$side < 1 || ($tree + 3) * $gcell > $strip} {
    error "distribution guides: the strip's straps at [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um leave no columns"
  }
  set columns [list clk_root_out $side clk_spine_out $side clk_north_feed_out [expr {$side - 1}] \
    clk_north_lift_out [expr {$side - 1}] clk_middle_out $tree]
  foreach name {quarter_0 quarter_1} {
    lappend columns clk_${name}_out [expr {$tree + 1}]
  }
  foreach name {pair_0 pair_1 pair_2 pair_3} {
    lappend columns clk_${name}_out [expr {$tree + 2}]
  }

  set guides {}
  foreach {name column} $columns {
    set net [$block findNet $name]
    set boxes {}
    set rows {}
    foreach iterm [$net getITerms] {
      lassign [pin_cell $iterm $gcell] c r
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend boxes [guide $gcell $c $r $c $r $layer]
      }
      if {$c != $column} {
        lappend boxes [guide $gcell $c $r $column $r M6]
        lappend boxes [guide $gcell $column $r $column $r M7]
      }
      lappend rows $r
    }
    lappend boxes [guide $gcell $column [tcl::mathfunc::min {*}$rows] $column [tcl::mathfunc::max {*}$rows] M7]
    dict set guides $name $boxes
    puts "distribution guide $name: M7 in column $column, rows [tcl::mathfunc::min {*}$rows] to [tcl::mathfunc::max {*}$rows]"
  }

  # the router's guides with the distribution's replaced
  set in [open $file.router]
  set out [open $file w]
  set skip 0
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[dict exists $guides $line]} {
      puts $out "$line\n("
      puts $out [join [dict get $guides $line] \n]
      puts $out ")"
      set skip 1
      incr replaced
    } elseif {$skip} {
      if {$line eq ")"} {
        set skip 0
      }
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$replaced != [dict size $guides]} {
    error "distribution guides: $replaced of [dict size $guides] nets found in the router's guides"
  }
  read_guides $file
}
