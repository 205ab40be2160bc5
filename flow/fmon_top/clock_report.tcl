# clock alignment of the slices
# A slice's flops see its clock pin's arrival plus the slice's own tree, which its view gives as the
# clock tree path. Both are set against the mean arrival at the top's registers, from which the port
# budgets count.
proc view_tree_path {corner} {
  global slice_views
  set view [open $slice_views/fmon_slice_$corner.lib]
  set text [read $view]
  close $view
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "the $corner view has no ${side}_clock_tree_path"
    }
    lappend found $value
  }
  return $found
}

proc report_slice_clocks {} {
  set block [ord::get_db_block]
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name latencies means
    foreach corner {slow fast} {
      set low 1.0
      set high 0.0
      dict for {pin corners} $latencies {
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      puts [format "FIGURE clock %s %s: top registers %.1f to %.1f ps, mean %.1f ps" $clock $corner \
        [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
    }
  }
  lassign [::clock_arrival::measure clk] name latencies means
  foreach corner {slow fast} {
    lassign [view_tree_path $corner] tree_min tree_max
    set mean [expr {[dict get $means $corner] * 1e12}]
    for {set k 0} {$k < 8} {incr k} {
      set pin [sta::find_pin u_slice$k/clk]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
      set arrival [expr {$arrival * 1e12}]
      set flops [expr {$arrival + ($tree_min + $tree_max) / 2.0}]
      puts [format "FIGURE clock slice %d %s: pin %.1f ps, tree %.1f to %.1f ps, flops %.1f ps, %+.1f ps from the mean" \
        $k $corner $arrival $tree_min $tree_max $flops [expr {$flops - $mean}]]
    }
  }
}

# the distribution's buffers, where they stand and when the edge reaches them
proc report_distribution {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {clk_root clk_spine clk_middle clk_north_feed clk_north_lift clk_quarter_0 clk_quarter_1}
  for {set j 0} {$j < 4} {incr j} {
    lappend names clk_pair_$j
  }
  for {set k 0} {$k < 8} {incr k} {
    lappend names clk_slice_$k
  }
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu)}]
    puts [format "FIGURE distribution %s %s at %.3f %.3f um: input %.1f ps fast, %.1f ps slow; output %.1f ps fast, %.1f ps slow" \
      $name [[$inst getMaster] getName] $x $y [pin_arrival $name/A fast] [pin_arrival $name/A slow] \
      [pin_arrival $name/Y fast] [pin_arrival $name/Y slow]]
  }
}
