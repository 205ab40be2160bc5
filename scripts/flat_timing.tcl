set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

# kit libraries of one corner; the SRAM has its typical view at every corner
# the kit's fast and slow views differ in arcs of cells the flow never uses
suppress_msg 1111 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$level eq "top"} {
  read_liberty $slice_view
}

# netlists
switch $level {
  slice {
    read_verilog $slice_netlist
    link_design -no_black_boxes fmon_slice
  }
  top {
    read_verilog $top_netlist
    link_design -no_black_boxes fmon_top
  }
  flat {
    read_verilog $top_netlist
    read_verilog $slice_netlist
    link_design -no_black_boxes fmon_top
  }
}

# parasitics, before the constraints pick their reference register
if {$level eq "slice"} {
  read_spef $slice_spef
} else {
  read_spef $top_spef
}
if {$level eq "flat"} {
  dict for {instance spef} $slice_spefs {
    read_spef -path $instance $spef
  }
}

# Ports that drive no pin have no net in the SPEF and need none. Every other driver must be
# annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $report_dir/annotation.txt w]
puts -nonewline $file $annotation
close $file
set section ""
set counts {unannotated 0 partial 0 unloaded 0}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> found]} {
    set section unannotated
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    puts "partially annotated driver: $driver"
    dict incr counts partial
  } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    # a load of the driver above
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    set net [get_nets -quiet $driver]
    if {[llength [get_ports -quiet $driver]] && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
      puts "unloaded port: $driver"
      dict incr counts unloaded
    } else {
      puts "unannotated driver: $driver"
      dict incr counts unannotated
    }
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {![info exists partial] || $found != [dict get $counts unannotated] + [dict get $counts unloaded]
    || $partial != [dict get $counts partial]} {
  error "report_parasitic_annotation gave an incomplete report"
}
puts "annotation: [dict get $counts unannotated] unannotated drivers, $partial partially annotated,\
  [dict get $counts unloaded] unloaded ports"

# constraints, with the slice's SRAM derate where the top's SDC does not reach it
set ::clock_tree_built 1
if {$level eq "slice"} {
  read_sdc $project_root/constraints/fmon_slice.$mode.sdc
} else {
  read_sdc $project_root/constraints/fmon_top.$mode.sdc
}
if {$level eq "flat"} {
  set rams [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $rams
  set_timing_derate -late 1.10 -cell_delay $rams
}

# setup and hold over the whole hierarchy
# Each search frees the paths of the one before, so every list is used before the next search.
if {$level eq "flat"} {
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    set failing 0
    set violators [open $report_dir/${check}_violators.txt w]
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        puts $violators [format "%.1f %s %s" [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        incr failing
      }
    }
    close $violators
    puts [format "%s: wns %.1f ps, tns %.1f ps, failing endpoints %d" $check $wns $tns $failing]
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
      lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
      puts [format "%s path: slack %.1f ps, from %s to %s" $check {*}$path]
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {net cap slew} \
      -digits 1 > $report_dir/${check}_paths.rpt
  }
}

# insertion delay at the port registers; the raw resets have no budget against a clock
if {$mode eq "func" && $corner in {slow fast}} {
  source $project_root/scripts/port_clocks.tcl
  switch $level {
    slice {
      report_port_clocks [all_inputs -no_clocks] [all_outputs]
    }
    top {
      set inputs {}
      foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {rst_n hresetn}} {
          lappend inputs $port
        }
      }
      report_port_clocks $inputs [all_outputs]
    }
    flat {
      report_port_clocks [get_ports {ingress* client*_credit hsel haddr* htrans* hwrite hsize* hwdata* hready}] \
        [get_ports {egress* client*_tvalid client*_tdata* client*_tkeep* client*_tlast client*_tuser hreadyout hrdata* hresp}]
    }
  }
}
puts "done"
