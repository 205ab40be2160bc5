set script [file normalize [info script]]
set flow_dir [file dirname $script]
if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) [file dirname [file dirname $flow_dir]]
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(ASAP7_USE_VT)]} {
  set ::env(ASAP7_USE_VT) "LVT RVT SLVT"
}
foreach name {CALIBRATION_CORNER CALIBRATION_DIR TOP_NETLIST TOP_SPEF SLICE_VIEWS} {
  if {![info exists ::env($name)]} {
    error "slice calibration: $name is not set"
  }
}
set corner $::env(CALIBRATION_CORNER)
if {$corner ni {slow fast}} {
  error "slice calibration: corner '$corner', slow or fast expected"
}
set suffix [dict get {slow SS fast FF} $corner]
set out [file normalize $::env(CALIBRATION_DIR)]
set ::env(FLOW_OUT) $out
set project_root $::env(PROJECT_ROOT)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_views $::env(SLICE_VIEWS)
set step [expr {[info exists ::env(CALIBRATION_STEP)] ? $::env(CALIBRATION_STEP) : "run"}]

set flat_table $out/flat_$corner.pins
set pin_table $out/slice_calibration_$corner.pins
set report $out/slice_calibration_$corner.rpt
if {[info exists ::env(CALIBRATION_SDF)]} {
  set sdf [file normalize $::env(CALIBRATION_SDF)]
  set check_name [file rootname [file tail $sdf]]_check
} else {
  set sdf $out/slice_calibration_$corner.sdf
  set check_name check_$corner
}
set threads 4

# Pins whose hold slack is above this bound in both sessions are left out, because no hold repair
# reaches them.
set slack_bound 200.0
set residual_limit 0.5

# the SDC's early cell derate, which scales an annotated delay as it scales a computed one
set early_cell_derate 0.95

set started [clock milliseconds]

proc finite {slack} {
  return [string is double -strict $slack]
}

proc worst_slack_min {objects} {
  set worst INF
  foreach object $objects {
    set slack [get_property $object slack_min]
    if {[finite $slack] && (![finite $worst] || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# leaf loads of a net at the top level, the slices' pins left out, and the output ports it drives
proc top_side_loads {net} {
  set loads {}
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_leaf] || ![$pin is_load]} continue
    if {[[[$pin instance] cell] name] eq "fmon_slice"} continue
    lappend loads $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

proc slice_instances {} {
  set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == fmon_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    error "slice calibration: [llength $slices] instances of fmon_slice, 8 expected"
  }
  return $slices
}

# Every driver must be annotated. Ports that drive nothing have no net in a SPEF and need none.
proc check_annotation {what} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  set partial {}
  set counted 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> found]} {
      set section unannotated
      incr counted
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> found]} {
      set section partial
      incr counted
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend partial $driver
    } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      set net [get_nets -quiet $driver]
      if {![llength [get_ports -quiet $driver]] || ($net ne "" && [llength [get_pins -quiet -of_objects $net]])} {
        lappend missing $driver
      }
    } elseif {[string trim $line] ne ""} {
      error "$what: report_parasitic_annotation: unexpected line '$line'"
    }
  }
  if {$counted != 2} {
    error "$what: report_parasitic_annotation gave an incomplete report"
  }
  if {[llength $missing] || [llength $partial]} {
    error "$what: [llength $missing] unannotated and [llength $partial] partially annotated drivers,\
      first [lindex [concat $missing $partial] 0]"
  }
  puts "$what: every driver annotated"
}

proc report_references {} {
  foreach clock {clk hclk} {
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      puts "reference register of $clock: [lindex [split $key ,] 1]"
    }
  }
}

# openroad sessions, top netlist with the views
proc load_top {corners} {
  global flow_dir platform_dir slice_views top_netlist top_spef
  uplevel #0 [list source $flow_dir/setup.tcl]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $slice_views/fmon_slice.lef
  if {[llength $corners] == 2} {
    read_libraries
  } else {
    suppress_message STA 1111
    suppress_message STA 1212
    define_corners $corners
    read_corner_libraries $corners [dict get {slow SS fast FF} $corners] $slice_views/fmon_slice_$corners.lib
  }
  read_verilog $top_netlist
  link_design fmon_top
  foreach corner $corners {
    read_spef -corner $corner $top_spef
  }
  check_annotation "top"
  set ::clock_tree_built 1
  read_constraints func
  report_references
}

# the pins of the view: inputs with a hold check, outputs launched by the clock
proc view_pins {slice} {
  set inputs {}
  set outputs {}
  set clocks {}
  set combinational 0
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $slice]]] {
    set to [get_property [$edge to_pin] name]
    switch -- [$edge role] {
      hold {
        lappend inputs $to
        dict set clocks [get_property [$edge from_pin] name] 1
      }
      "Reg Clk to Q" {
        lappend outputs $to
        dict set clocks [get_property [$edge from_pin] name] 1
      }
      combinational {
        incr combinational
      }
    }
  }
  if {[dict size $clocks] != 1} {
    error "slice calibration: $slice has the clock pins [dict keys $clocks], one expected"
  }
  return [list [lsort -unique $inputs] [lsort -unique $outputs] [dict keys $clocks] $combinational]
}

# The worst hold slack of one corner, from the arrivals at each pin. A tag begins with its index
# and its corner. The property slack_min gives the worst of both corners, and a search through
# each pin takes far longer.
proc scene_slack_min {objects scene} {
  set worst INF
  foreach object $objects {
    get_property $object slack_min
    set pin [expr {[sta::object_type $object] eq "Port" ? [sta::get_port_pin $object] : $object}]
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition min]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^[0-9]+ (\S+) [v^]min } [$path tag] -> path_scene]} {
            error "slice calibration: unparsed tag '[$path tag]' at [get_full_name $pin]"
          }
          if {$path_scene ne $scene} continue
          set slack [sta::time_sta_ui [$path slack]]
          if {$slack < 1e20 && (![finite $worst] || $slack < $worst)} {
            set worst $slack
          }
        }
        $paths finish
      }
    }
  }
  return $worst
}

proc pin_slacks {rows scene} {
  set slacks {}
  foreach row $rows {
    lassign $row slice direction pin
    if {$direction eq "input"} {
      lappend slacks [scene_slack_min [get_pins $slice/$pin] $scene]
    } else {
      lappend slacks [scene_slack_min [top_side_loads [[get_pins $slice/$pin] net]] $scene]
    }
  }
  return $slacks
}

proc session_done {name} {
  global started out
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+([0-9]+) kB} $line -> peak
  }
  close $status
  set line [format "%s session: %.0f s, peak memory %.2f GB" $name \
    [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$peak / 1048576.0}]]
  puts $line
  set file [open $out/$name.session w]
  puts $file $line
  close $file
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Flat timing runs in sta. The top runs in openroad, because the SDC picks its reference registers
# without the block masters only where a database tells them apart, as in the hold repair.
switch $step {
  run {
    file mkdir $out
    set steps {}
    if {![info exists ::env(CALIBRATION_SDF)]} {
      lappend steps flat flat_$corner sta top top_$corner openroad
    }
    lappend steps check $check_name openroad
    file delete $out/$check_name.rpt
    foreach {session name tool} $steps {
      set ::env(CALIBRATION_STEP) $session
      set log $out/$name.log
      file delete $out/$name.session
      puts "$session session, log in $log"
      if {[catch {exec $tool -no_init -no_splash -threads $threads -exit $script >& $log}]} {
        if {[file exists $out/$check_name.rpt]} {
          puts [exec cat $out/$check_name.rpt]
        }
        set last [lmap line [split [exec tail -n 2 $log] \n] {string range $line 0 300}]
        error "slice calibration: the $session session failed: [join $last { / }]"
      }
      if {![file exists $out/$name.session]} {
        error "slice calibration: the $session session ended without finishing, see $log"
      }
    }
    if {[info exists ::env(CALIBRATION_SDF)]} {
      set report $out/$check_name.rpt
    } else {
      set file [open $report a]
      puts -nonewline $file [exec cat $out/$check_name.rpt]
      close $file
    }
    set file [open $report a]
    puts $file ""
    foreach {session name tool} $steps {
      puts $file "[exec cat $out/$name.session] ($tool)"
    }
    close $file
    puts [exec cat $report]
  }

  flat {
    foreach name {SLICE_NETLIST SLICE_SPEF} {
      if {![info exists ::env($name)]} {
        error "slice calibration: $name is not set"
      }
    }
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # kit libraries of the corner, as flat timing reads them
    suppress_msg 1111 1212
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib.gz
      }
      read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib

    read_verilog $top_netlist
    read_verilog $::env(SLICE_NETLIST)
    link_design -no_black_boxes fmon_top
    set slices [slice_instances]

    # parasitics, before the constraints pick their reference register
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
    check_annotation "flat"

    set ::clock_tree_built 1
    read_sdc $project_root/constraints/fmon_top.func.sdc
    set rams [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early 0.90 -cell_delay $rams
    set_timing_derate -late 1.10 -cell_delay $rams
    report_references

    # Inputs take the loads inside the slice, on the net of the slice's own port, and outputs the
    # loads at the top level.
    set file [open $flat_table.tmp w]
    foreach slice $slices {
      foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        switch [get_property $pin direction] {
          input {
            set term [$pin term]
            set loads {}
            if {$term ne "NULL"} {
              foreach load [get_pins -quiet -of_objects [$term net]] {
                if {[$load is_leaf] && [$load is_load]} {
                  lappend loads $load
                }
              }
            }
            puts $file [list input $name [worst_slack_min $loads] [llength $loads]]
          }
          output {
            set loads [top_side_loads [$pin net]]
            puts $file [list output $name [worst_slack_min $loads] [lsort [lmap load $loads {get_full_name $load}]]]
          }
        }
      }
    }
    close $file
    file rename -force $flat_table.tmp $flat_table
    session_done flat_$corner
  }

  top {
    if {![file exists $flat_table]} {
      error "slice calibration: no flat table $flat_table"
    }
    set flat {}
    set file [open $flat_table]
    while {[gets $file line] >= 0} {
      lassign $line direction name slack loads
      dict set flat $name [list $direction $slack $loads]
    }
    close $file

    load_top $corner
    set slices [slice_instances]
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
      error "slice calibration: the session's time unit is not 1 ps"
    }
    set view [view_pins [lindex $slices 0]]
    lassign $view inputs outputs clocks combinational
    set clock_pin [lindex $clocks 0]
    foreach slice $slices {
      if {[view_pins $slice] ne $view} {
        error "slice calibration: $slice has other pins in its view than [lindex $slices 0]"
      }
    }

    # top and flat slack of every pin, matched by name
    set rows {}
    set unmatched {}
    foreach slice $slices {
      foreach direction {input output} pins [list $inputs $outputs] {
        foreach pin $pins {
          set name $slice/$pin
          if {![dict exists $flat $name]} {
            lappend unmatched "$name (not in flat timing)"
            continue
          }
          lassign [dict get $flat $name] flat_direction flat_slack flat_loads
          if {$flat_direction ne $direction} {
            lappend unmatched "$name ($flat_direction in flat timing)"
            continue
          }
          if {$direction eq "input"} {
            set top_slack [get_property [get_pins $name] slack_min]
            set loaded [expr {$flat_loads > 0}]
          } else {
            set loads [top_side_loads [[get_pins $name] net]]
            set load_names [lsort [lmap load $loads {get_full_name $load}]]
            if {$load_names ne $flat_loads} {
              lappend unmatched "$name (top-side loads {$load_names}, in flat timing {$flat_loads})"
              continue
            }
            set top_slack [worst_slack_min $loads]
            set loaded [llength $loads]
          }
          if {!$loaded} {
            set status "no load"
          } elseif {![finite $top_slack] && ![finite $flat_slack]} {
            set status "no hold path"
          } elseif {![finite $flat_slack]} {
            set status "no hold path in flat timing"
          } elseif {![finite $top_slack]} {
            set status "no hold path in the top"
          } elseif {$top_slack > $slack_bound && $flat_slack > $slack_bound} {
            set status "above bound"
          } else {
            set status calibrated
          }
          set increment ""
          if {$status eq "calibrated"} {
            if {$direction eq "input"} {
              set increment [expr {$top_slack - $flat_slack}]
            } else {
              set increment [expr {($flat_slack - $top_slack) / $early_cell_derate}]
            }
          }
          lappend rows [list $slice $direction $pin $status $top_slack $flat_slack $increment]
        }
      }
    }
    if {[llength $unmatched]} {
      error "slice calibration: [llength $unmatched] pins not matched between the top and flat timing, first\
        [join [lrange $unmatched 0 4] {; }]"
    }

    # a hold path that only flat timing sees can't be calibrated, and the hold repair would miss it
    set hidden {}
    foreach row [lsearch -all -inline -index 3 $rows "no hold path in the top"] {
      if {[lindex $row 5] <= $slack_bound} {
        lappend hidden $row
      }
    }
    if {[llength $hidden]} {
      error "slice calibration: [llength $hidden] pins have a hold path in flat timing only, first\
        [join [lrange [lmap row $hidden {format "%s/%s (%.1f ps)" {*}[lrange $row 0 2] [lindex $row 5]}] 0 4] {; }]"
    }

    set file [open $pin_table w]
    foreach row $rows {
      puts $file $row
    }
    close $file

    # OpenSTA takes a TIMINGCHECK entry as an increment only after a DELAY (INCREMENT) entry, and
    # as an absolute value otherwise, so every cell opens with one, empty where no output is calibrated.
    # The max delays are left empty and keep their computed values.
    set file [open $sdf w]
    puts $file "(DELAYFILE"
    puts $file " (SDFVERSION \"3.0\")"
    puts $file " (DESIGN \"fmon_top\")"
    puts $file " (PROGRAM \"flow/fmon_top/slice_calibration.tcl\")"
    puts $file " (DIVIDER /)"
    puts $file " (TIMESCALE 1ps)"
    foreach slice $slices {
      set calibrated [lsearch -all -inline -index 0 [lsearch -all -inline -index 3 $rows calibrated] $slice]
      if {![llength $calibrated]} continue
      puts $file " (CELL"
      puts $file "  (CELLTYPE \"fmon_slice\")"
      puts $file "  (INSTANCE $slice)"
      puts $file "  (DELAY"
      puts $file "   (INCREMENT"
      foreach row [lsearch -all -inline -index 1 $calibrated output] {
        set value [format %.3f [lindex $row 6]]
        puts $file "    (IOPATH (posedge $clock_pin) [lindex $row 2] (${value}::) (${value}::))"
      }
      puts $file "   )"
      puts $file "  )"
      set checks [lsearch -all -inline -index 1 $calibrated input]
      if {[llength $checks]} {
        puts $file "  (TIMINGCHECK"
        foreach row $checks {
          set value [format %.3f [lindex $row 6]]
          puts $file "   (HOLD [lindex $row 2] (posedge $clock_pin) ($value:$value:$value))"
        }
        puts $file "  )"
      }
      puts $file " )"
    }
    puts $file ")"
    close $file

    # report
    set file [open $report w]
    puts $file "fmon_slice view calibration against flat timing, $corner corner ($suffix), func mode"
    puts $file ""
    puts $file "top netlist     $top_netlist"
    puts $file "top SPEF        $top_spef"
    puts $file "slice netlist   $::env(SLICE_NETLIST)"
    puts $file "slice SPEF      $::env(SLICE_SPEF)"
    puts $file "slice view      $slice_views/fmon_slice_$corner.lib"
    puts $file "SDF             $sdf"
    puts $file ""
    puts $file "The view has [llength $inputs] inputs with a hold check, [llength $outputs] outputs launched by\
      $clock_pin and $combinational combinational arcs, which get no entry. Pins with more than\
      [format %.0f $slack_bound] ps of hold slack in both sessions are left out."
    puts $file ""
    puts $file [format "%-10s %8s %8s" instance inputs outputs]
    foreach slice $slices {
      set calibrated [lsearch -all -inline -index 0 [lsearch -all -inline -index 3 $rows calibrated] $slice]
      puts $file [format "%-10s %8d %8d" $slice [llength [lsearch -all -index 1 $calibrated input]] \
        [llength [lsearch -all -index 1 $calibrated output]]]
    }
    set calibrated [lsearch -all -inline -index 3 $rows calibrated]
    puts $file [format "%-10s %8d %8d" total [llength [lsearch -all -index 1 $calibrated input]] \
      [llength [lsearch -all -index 1 $calibrated output]]]
    puts $file ""
    puts $file [format "%-28s %8s %8s" "pins left out" inputs outputs]
    foreach status {"above bound" "no hold path" "no hold path in flat timing" "no hold path in the top" "no load"} {
      set matching [lsearch -all -inline -index 3 $rows $status]
      puts $file [format "%-28s %8d %8d" $status [llength [lsearch -all -index 1 $matching input]] \
        [llength [lsearch -all -index 1 $matching output]]]
    }
    puts $file ""
    puts $file [format "%-28s %6s %8s %8s %8s" "increments, ps" pins min median max]
    foreach direction {input output} label {"hold checks (inputs)" "clock-to-output (outputs)"} {
      set values [lmap row [lsearch -all -inline -index 1 $calibrated $direction] {lindex $row 6}]
      if {[llength $values]} {
        puts $file [format "%-28s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
          [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
      } else {
        puts $file [format "%-28s %6d" $label 0]
      }
    }
    close $file
    session_done top_$corner
  }

  check {
    foreach path [list $pin_table $flat_table $sdf] {
      if {![file exists $path]} {
        error "slice calibration: $path is missing"
      }
    }
    set rows {}
    set file [open $pin_table]
    while {[gets $file line] >= 0} {
      if {[lindex $line 3] eq "calibrated"} {
        lappend rows $line
      }
    }
    close $file
    if {![llength $rows]} {
      error "slice calibration: no calibrated pin in $pin_table"
    }

    # both corners, as the hold repair loads them
    load_top {slow fast}
    set slices [slice_instances]

    # an increment adds to the delay that the graph holds when the SDF is read, so delays come first
    sta::worst_slack -min
    set before [pin_slacks $rows $corner]

    utl::teeStringBegin
    set failed [catch {read_sdf -scene $corner $sdf} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      error "slice calibration: read_sdf: $message"
    }
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log found]} {
      error "slice calibration: read_sdf: $found"
    }

    # Every entry must be annotated at the calibrated corner alone, and no max delay at all.
    # report_annotated_delay counts an arc only with its max delay annotated, so the delays are
    # counted on the edges.
    set clock_pin [lindex [view_pins [lindex $slices 0]] 2]
    set inputs [llength [lsearch -all -index 1 $rows input]]
    set outputs [lsearch -all -inline -index 1 $rows output]
    foreach scene {slow fast} {
      sta::redirect_string_begin
      report_annotated_check -hold -scene $scene
      set check_report [sta::redirect_string_end]
      if {![regexp -line {^cell hold arcs\s+[0-9]+\s+([0-9]+)\s+[0-9]+$} $check_report -> holds]} {
        error "slice calibration: report_annotated_check gave no count at $scene"
      }
      set delays 0
      set max_delays 0
      foreach row $outputs {
        lassign $row slice direction pin
        set edges [concat {*}[get_timing_edges -from [get_pins $slice/$clock_pin] -to [get_pins $slice/$pin]]]
        if {[llength $edges] != 1} {
          error "slice calibration: [llength $edges] edges from $slice/$clock_pin to $slice/$pin"
        }
        foreach arc [$edges timing_arcs] {
          incr delays [$edges delay_annotated $arc [sta::find_scene $scene] min]
          incr max_delays [$edges delay_annotated $arc [sta::find_scene $scene] max]
        }
      }
      set want [expr {$scene eq $corner ? [list $inputs [expr {2 * [llength $outputs]}]] : {0 0}}]
      if {$holds != [lindex $want 0] || $delays != [lindex $want 1] || $max_delays} {
        error "slice calibration: $holds hold checks, $delays min and $max_delays max delays annotated at\
          $scene, [lindex $want 0], [lindex $want 1] and 0 expected"
      }
      puts "annotated at $scene: $holds hold checks, $delays min delays"
    }

    set after [pin_slacks $rows $corner]

    # residuals against flat timing
    set worst_before 0.0
    set worst 0.0
    set worst_pin ""
    set failing 0
    set file [open $out/$check_name.pins w]
    foreach row $rows top_before $before top_after $after {
      lassign $row slice direction pin status top flat
      if {![finite $top_after] || ![finite $top_before]} {
        error "slice calibration: $slice/$pin has no hold path in the check session"
      }
      set residual [expr {$top_after - $flat}]
      set deviation [expr {$top_before - $top}]
      puts $file [list $slice $direction $pin $flat $top_before $top_after $residual]
      if {abs($deviation) > abs($worst_before)} {
        set worst_before $deviation
      }
      if {abs($residual) > $residual_limit} {
        incr failing
      }
      if {abs($residual) >= abs($worst)} {
        set worst $residual
        set worst_pin "$slice/$pin"
      }
    }
    close $file

    set file [open $out/$check_name.rpt w]
    puts $file ""
    puts $file "check: [file tail $sdf] read with -scene $corner in a session with both corners"
    puts $file "annotated at $corner: $inputs hold checks, [expr {2 * [llength $outputs]}] min delays (rise and fall);\
      nothing at the other corner and no max delay"
    puts $file [format "before the SDF, worst difference to the one-corner top session: %+.3f ps" $worst_before]
    puts $file [format "after the SDF, worst residual to flat timing: %+.3f ps at %s (limit %.1f ps), %d of %d pins over" \
      $worst $worst_pin $residual_limit $failing [llength $rows]]
    puts $file [expr {$failing ? "FAIL" : "PASS"}]
    close $file
    if {$failing} {
      error "slice calibration: $failing pins differ from flat timing by more than $residual_limit ps, worst\
        [format %+.3f $worst] ps at $worst_pin"
    }
    session_done $check_name
  }

  default {
    error "slice calibration: unknown step '$step'"
  }
}
