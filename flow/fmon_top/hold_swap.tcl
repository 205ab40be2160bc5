source [file dirname [info script]]/setup.tcl
set mode $::env(SWAP_MODE)
load_clocked $flow_out/6_final.new.odb $flow_out/6_final.spef $mode

# Hold by threshold voltage, with extracted parasitics
# As in the slice, a cell of another flavour has the same outline and pins, so wires and parasitics
# stay. On a path with less than 5 ps of hold, the top's own cells are slowed one flavour at a time
# from the endpoint back while setup keeps 20 ps. A slice is a macro and is never swapped.
set hold_margin 5
set setup_margin 20
set slower {SL L L R}
set swapped {}
foreach corner {fast slow} {
  # the paths are read out first, because a swap invalidates every path that the timer returned
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
          lappend cells [get_full_name $cell]
        }
      }
    }
    lappend paths [list [get_full_name [get_property $path endpoint]] $cells]
  }

  foreach path $paths {
    lassign $path endpoint_name cells
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
      puts "not swapped: $endpoint_name is a port"
      continue
    }
    foreach name [lreverse $cells] {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $hold_margin} break
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour] || $flavour eq "R"} continue
      set other $base[dict get $slower $flavour]
      replace_cell $cell [lindex [get_lib_cells */$other] 0]
      if {[sta::worst_slack -max -corner slow] < $setup_margin || [get_property $endpoint slack_min] <= $slack} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend swapped "$name $master to $other"
    }
  }
}
foreach line $swapped {
  puts "swapped $line"
}
puts "$mode mode: [llength $swapped] cells swapped"
foreach corner {fast slow} {
  puts [format "hold WNS %.1f ps at the %s corner" [sta::worst_slack -min -corner $corner] $corner]
}
puts [format "setup WNS %.1f ps at the slow corner" [sta::worst_slack -max -corner slow]]
write_db $flow_out/6_final.new.odb

# the shift mode comes last and writes the final views
if {$mode eq "shift"} {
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
}
