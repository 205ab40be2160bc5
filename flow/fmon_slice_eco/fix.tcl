source [file dirname [info script]]/figures.tcl
load_clocked $flow_out/6_final.new.odb $flow_out/6_final.spef
set block [ord::get_db_block]
set reports $flow_out/reports/eco
set routed [eco_figures routed]

# a path is the ECO's when it passes a new cell or a net that was routed again
set touched [dict create]
set file [open $reports/nets.txt]
while {[gets $file name] >= 0} {
  dict set touched $name 1
}
close $file
proc touched_path {path} {
  global touched
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [string match eco_* [get_full_name $cell]]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [dict exists $touched [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

# Repair by threshold voltage on the ECO's paths only. A flavour keeps outline and pins, so the wires
# and parasitics stay. Hold is mended from the endpoint back with slower flavours up to the base's
# 6 ps, while setup keeps 20 ps; setup with faster ones, while hold keeps 6 ps.
set hold_margin 6
set setup_margin 20
set slower {SL L L R}
set faster {R L L SL}
set swapped {}
set untouched {}
proc swap_paths {kind corner} {
  global hold_margin setup_margin slower faster swapped untouched
  if {$kind eq "hold"} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
    set steps $slower
    set stop {R}
  } else {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
    set steps $faster
    set stop {SL}
  }
  set work {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![touched_path $path]} {
      lappend untouched "$kind $corner $endpoint"
      continue
    }
    lappend work [list $endpoint [path_cells $path]]
  }
  foreach item $work {
    lassign $item endpoint_name cells
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} continue
    foreach name [lreverse $cells] {
      if {$kind eq "hold"} {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $hold_margin} break
      } else {
        set slack [get_property $endpoint slack_max]
        if {$slack >= $setup_margin} break
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour] || $flavour in $stop} continue
      set other $base[dict get $steps $flavour]
      replace_cell $cell [lindex [get_lib_cells */$other] 0]
      if {$kind eq "hold"} {
        set keep [expr {[sta::worst_slack -max -corner slow] >= $setup_margin && [get_property $endpoint slack_min] > $slack}]
      } else {
        set keep [expr {[sta::worst_slack -min -corner fast] >= $hold_margin && [get_property $endpoint slack_max] > $slack}]
      }
      if {!$keep} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend swapped "$name $master to $other"
    }
  }
}
swap_paths hold fast
swap_paths hold slow
swap_paths setup slow
foreach line $swapped {
  puts "swapped $line"
}
foreach line [lsort -unique $untouched] {
  puts "not the ECO's path, left as it is: $line"
}
set final [eco_figures final]

# the ECO's figures, from the routed database and the swaps here
set resized [llength $swapped]
set file [open $reports/summary.txt]
set routing [read $file]
close $file
set summary [open $reports/final.txt w]
puts -nonewline $summary $routing
puts $summary "cells swapped to another flavour here $resized"
foreach line [concat [split [string trim [read [set before [open $reports/before.txt]]]] "\n"] $routed $final] {
  puts $summary $line
}
close $before
close $summary

if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0 || [sta::worst_slack -min -corner slow] < 0} {
  write_db $flow_out/6_final.failed.odb
  error "negative slack after the ECO"
}

write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_out/6_final.v
file delete $flow_out/6_final.new.odb

