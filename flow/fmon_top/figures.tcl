# slack of each group: setup at the slow corner, hold at the fast one
proc group_slack {group side corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $paths]} {
    return [list none 0 0 0]
  }
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $paths]]
}

# utilization of the regions: cells over the free rows in each
proc region_use {name x0 y0 x1 y1} {
  global block dbu
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set width [expr {min([$r xMax], [lindex $box 2]) - max([$r xMin], [lindex $box 0])}]
    set height [expr {min([$r yMax], [lindex $box 3]) - max([$r yMin], [lindex $box 1])}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    if {$cx < [lindex $box 0] || $cx >= [lindex $box 2] || $cy < [lindex $box 1] || $cy >= [lindex $box 3]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
  puts [format "FIGURE utilization %s: %d cells, %.1f um2 of %.1f um2 of rows, %.1f%%" $name $count \
    [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}

proc report_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set slice0 [$block findInst u_slice0]
  set slice_x [expr {[lindex [$slice0 getLocation] 0] / double($dbu)}]
  set slice_width [expr {[[$slice0 getMaster] getWidth] / double($dbu)}]
  set slice_height [expr {[[$slice0 getMaster] getHeight] / double($dbu)}]
  set slice_pitch [expr {[lindex [[$block findInst u_slice1] getLocation] 1] / double($dbu)}]
  set north_y [expr {8 * $slice_pitch}]
  region_use north 0 $north_y $die_width $die_height
  for {set k 0} {$k < 8} {incr k} {
    region_use channel$k 0 [expr {$k * $slice_pitch + $slice_height}] $die_width [expr {($k + 1) * $slice_pitch}]
  }
  region_use west_strip 0 0 $slice_x $north_y
  region_use east_strip [expr {$slice_x + $slice_width}] 0 $die_width $north_y
}

# picture: one box a cell, drawn by KLayout
proc draw_cells {png} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  file mkdir [file dirname $png]
  set listing [file rootname $png].txt
  set boxes [open $listing w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind slice
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set kind tap
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
      set kind clock
    } elseif {[string match u_link* $name]} {
      set kind link
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set kind port
    } elseif {[$inst getGroup] eq "NULL" || [string match channel* [[$inst getGroup] getName]]} {
      set kind repeater
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  close $boxes
  exec $::env(PYTHON_EXE) [file dirname [info script]]/image.py $listing $png 240 1000
}
