source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/chain_fix.tcl
source [file dirname [info script]]/chain_bound.tcl
source [file dirname [info script]]/slice_sdf.tcl
load_clocked $flow_out/6_final.odb $flow_out/6_final.spef
set block [ord::get_db_block]

# The stages after the hold fix route only their own nets, some beside the clock's, so the chains
# are set once more by flavour on the final routes, before any data cell is swapped, against the north
# region's flops and the specification's bound (chain_bound.tcl).
report_slice_clocks
report_bound
puts "FIGURE chain cells swapped on the final routes: [trim_to_bound]"
report_branches
report_slice_clocks
report_bound

# Hold by threshold voltage, with extracted parasitics and the slices' views corrected pin by pin to
# flat timing on the final routes (slice_sdf.tcl). A flavour swap moves no wire of the top and no
# pin of a slice, so the correction holds through the swaps.
read_slice_calibration $flow_out/calibration/6_final
# A cell of another flavour has the same outline and pins, and differs only in its implant layers,
# so the wires and the parasitics stay as they are. On a path that misses hold, the cells are
# slowed one flavour at a time (SLVT to LVT, LVT to RVT) from the endpoint back, until hold has 3 ps
# and while setup keeps 20. The hold fix's reroute left a few endpoints short of its 10 ps.
set hold_margin 3
set setup_margin 20
set slower {SL L L R}
set swapped {}
foreach corner {fast slow} {
  # the paths are read out first, because a swap invalidates every path that the timer returned
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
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
foreach corner {fast slow} {
  puts [format "hold WNS %.1f ps at the %s corner" [sta::worst_slack -min -corner $corner] $corner]
}
puts [format "setup WNS %.1f ps at the slow corner" [sta::worst_slack -max -corner slow]]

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
