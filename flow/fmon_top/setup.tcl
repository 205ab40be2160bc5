set project_root $::env(PROJECT_ROOT)
set flow_out $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set slice_views $::env(SLICE_VIEWS)

# cells the flow never picks: no scan twin for DFFHQx4, and the top has no clock gates
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}

# kit libraries of one corner, with the slice view when one is given
proc read_corner_libraries {corner suffix {slice_view ""}} {
  global lib_dir
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  if {$slice_view ne ""} {
    read_liberty -corner $corner $slice_view
  }
}

# the kit's fast and slow views differ in arcs of cells the flow never uses
proc read_libraries {} {
  global slice_views
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners slow fast
  read_corner_libraries slow SS $slice_views/fmon_slice_slow.lib
  read_corner_libraries fast FF $slice_views/fmon_slice_fast.lib
}

# every constraint must match an object, so any STA warning while reading fails the stage
proc read_constraints {mode} {
  global project_root
  utl::teeStringBegin
  set failed [catch {read_sdc $project_root/constraints/fmon_top.$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints/fmon_top.$mode.sdc: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log found]} {
    error "constraints/fmon_top.$mode.sdc: $found"
  }
  # every timing session of the flow runs with common-path pessimism removal, OpenSTA's default
  if {![sta::crpr_enabled]} {
    error "common path pessimism removal is off"
  }
  puts "common path pessimism removal on, [sta::crpr_mode]"
}

proc load_stage {odb {mode func}} {
  global platform_dir dont_use
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  read_constraints $mode
}

# Repair, clock and port buffers join no group, and the legalizer keeps cells of no group out of
# every region. So a new cell inside a region joins that region's group, and one over a slice joins
# the channel nearest to it, unless a strip is nearer. Cells in the strips stay free.
proc join_groups {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    lappend regions [list $group [lindex [$region getBoundaries] 0]]
  }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} continue
    # port buffers stand on their pins and the resizer may put a cell beyond the die, so the cell's
    # origin, moved into the core, decides
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    set target ""
    foreach entry $regions {
      lassign $entry group area
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
        set target $group
      }
    }
    if {$target eq ""} {
      foreach slice $slices {
        if {$x < [$slice xMin] || $x >= [$slice xMax] || $y < [$slice yMin] || $y >= [$slice yMax]} continue
        set nearest [expr {min($x - [$slice xMin], [$slice xMax] - $x)}]
        foreach entry $regions {
          lassign $entry group area
          if {![string match channel* [$group getName]]} continue
          set distance [expr {min(abs($y - [$area yMin]), abs($y - [$area yMax]))}]
          if {$distance < $nearest} {
            set nearest $distance
            set target $group
          }
        }
      }
    }
    if {$target ne ""} {
      $target addInst $inst
      incr joined
    }
  }
  puts "$joined new cells joined a group"
}

# Loads a stage after the clock tree. The port budgets count from the register nearest the mean
# clock arrival, which the constraints pick as they are read, so the parasitics come first. Stand-in
# clocks let the estimate tell clock nets from signal nets.
proc load_clocked {odb parasitics {mode func}} {
  global platform_dir dont_use
  set ::clock_tree_built 1
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
  read_constraints $mode
}

# placement must be legal after every legalization
proc check_legal {what} {
  utl::teeStringBegin
  check_placement -verbose
  set report [utl::teeStringEnd]
  if {[regexp {violation|ERROR} $report]} {
    error "$what is not legal"
  }
}
