source [file dirname [info script]]/setup.tcl
set mode $::env(CHECK_MODE)
set database $flow_out/3_1_global_place.unchecked.odb
set sdc ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
load_stage $database $mode $sdc

set block [ord::get_db_block]
set failures {}

# Shift mode leaves the scan enable free, so its tree to every SE pin is among the endpoints checked
# here, and the clock passes the clock gates as in func mode.

# every endpoint constrained, every input and output delayed, every register clocked, no loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
if {$report ne ""} {
  lappend failures "check_setup in $mode mode: [lindex [split $report \n] 0]"
}

# every cell drives something
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr loaded
    }
  }
  if {$outputs && !$loaded} {
    lappend failures "[$inst getName] drives nothing"
  }
}

# memories placed, fixed, on the grid, inside the core, clear of rows, taps and each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
      lappend failures "$name stands on row [$row getName]"
      break
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    if {![[$other getMaster] isBlock] && ![string match TAPCELL* [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  error "[llength $failures] flow checks failed in $mode mode"
}
puts "flow checks passed in $mode mode"
