source [file dirname [info script]]/setup.tcl
set mode $::env(REPORT_MODE)
load_stage $flow_out/3_2_detail_place.odb $mode
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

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
foreach group [sta::path_group_names] {
  foreach {side corner} {max slow min fast} {
    lassign [group_slack $group $side $corner] worst total failing endpoints
    if {$worst eq "none"} continue
    puts [format "FIGURE %s %s %s %s: worst %.1f ps, total %.1f ps, %d of %d endpoints failing" \
      $mode $group [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing $endpoints]
  }
}

# worst paths
foreach group [sta::path_group_names] {
  puts "worst $group paths ($mode, slow)"
  report_checks -path_delay max -scenes slow -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -path_group [list $group] -format full_clock_expanded -fields {fanout cap slew} -digits 1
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
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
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

# where the links landed
for {set k 0} {$k < 8} {incr k} {
  set low 1e9
  set high -1e9
  foreach inst [$block getInsts] {
    if {![string match u_link$k/* [$inst getName]]} continue
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  puts [format "link %d cells from y %.2f to %.2f um" $k $low $high]
}

# ports on their slice pins' tracks, legal placement, supplies
source [file dirname [info script]]/tracks.tcl
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_design_area

# picture of the placed top
if {$mode eq "func"} {
  set reports $flow_out/reports
  file mkdir $reports
  set boxes [open $reports/cells.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind slice
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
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
  exec $::env(PYTHON_EXE) [file dirname [info script]]/image.py $reports/cells.txt $reports/placed.png 240 1000
}
