source $::env(PROJECT_ROOT)/flow/fmon_slice/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports/eco
file mkdir $reports

proc register_name {name} {
  regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} $name] {} name
  return $name
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $data ,]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the base as it stands
set before_cells [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set instances [register_name [$inst getName]] $inst
}
set before_nets [dict create]
set before_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
  dict set before_wires [$net getName] [wire_print $net]
}

# the plan from the resynthesized netlist
set endpoints {}
set registers {}
set cells {}
set leaves [dict create]
set file [open $flow_out/3_cones.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    endpoint { lappend endpoints [lrange $line 1 end] }
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
  }
}
close $file
set removed_registers {}
set file [open $flow_out/2_changed.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "removed"} {
    lappend removed_registers [lindex $line 1]
  }
}
close $file

remove_fillers
global_route -start_incremental

# The cells of a cone take new names, and the nets between them too. A leaf net is the base's net on
# the same pin of the same register, clock gate or memory, or on the same port.
set added {}
set nets [dict create]
set net_count 0
set cell_count 0
proc eco_net {key} {
  global nets block net_count
  if {![dict exists $nets $key]} {
    dict set nets $key [odb::dbNet_create $block eco_net_[incr net_count]]
  }
  return [dict get $nets $key]
}

foreach register $registers {
  lassign $register name master
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "added register $name has no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] eco_[string map {. _ [ _ ] _} $name]]
  dict set instances $name $inst
  lappend added $inst
}

proc leaf_net {key} {
  global leaves instances block nets
  if {[dict exists $nets $key]} {
    return [dict get $nets $key]
  }
  set leaf [dict get $leaves $key]
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} {
      error "port [lindex $leaf 1] is not in the base"
    }
    set net [$bterm getNet]
    # an input port drives its input buffer only, so the cone takes the buffer's output
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  } else {
    lassign $leaf kind name pin
    if {![dict exists $instances $name]} {
      error "$name of the new netlist is not in the base"
    }
    set iterm [[dict get $instances $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [eco_net $key]
      $iterm connect $net
    }
  }
  dict set nets $key $net
  return $net
}

foreach cell $cells {
  set name [lindex $cell 0]
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $cell 1] for $name"
  }
  set inst [odb::dbInst_create $block $master eco_[incr cell_count]]
  lappend added $inst
  foreach {pin key} [lrange $cell 2 end] {
    set iterm [$inst findITerm $pin]
    if {[dict exists $leaves $key]} {
      $iterm connect [leaf_net $key]
    } else {
      $iterm connect [eco_net $key]
    }
  }
}

# each changed pin leaves its old net for its new cone; the old nets are swept below
set detached {}
foreach endpoint $endpoints {
  lassign $endpoint name pin key
  if {![dict exists $instances $name]} {
    error "$name is not in the base"
  }
  set inst [dict get $instances $name]
  set iterm [$inst findITerm $pin]
  if {$pin eq "CLK"} {
    if {$inst ni $added} {
      error "the clock of $name changes, and the clock tree is frozen"
    }
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend detached $old
  }
  if {[dict exists $leaves $key]} {
    $iterm connect [leaf_net $key]
  } elseif {[dict exists $nets $key]} {
    $iterm connect [dict get $nets $key]
  } else {
    error "$name/$pin: net $key of the plan has no driver"
  }
}

# removed registers leave their scan chain, which closes over them
set removed {}
foreach name $removed_registers {
  set inst [dict get $instances $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      lappend detached $net
    }
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Dead logic is swept from the old nets back: a cell whose outputs drive nothing goes, and so on
# back to the registers, clock gates, memories and ports.
set queue {}
foreach net $detached {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {[is_boundary $driver] || [is_physical $driver]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {![$iterm isOutputSignal] || $output eq "NULL" || $output eq $net} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      set live 1
    }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
      lappend inputs [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}

# Each new cell starts at the mean of the cells that it connects to, the driver of each input and the
# loads of each output, the cone's own cells counted at their current estimate. It is then legalized
# with every other cell locked.
proc peers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set core [$block getCoreArea]
set positions [dict create]
foreach inst $added {
  dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach peer [peers $inst] {
      if {$peer in $added} {
        lassign [dict get $positions $peer] x y
      } else {
        lassign [center $peer] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $positions $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A new flop takes the clock leaf of the nearest flop with the same clock in the new netlist, and joins
# that flop's scan chain right before it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return "pin [register_name [$driver getName]] GCLK"
    }
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return ""
}
foreach register $registers {
  set name [lindex $register 0]
  set inst [dict get $instances $name]
  set source ""
  foreach endpoint $endpoints {
    if {[lindex $endpoint 0] eq $name && [lindex $endpoint 1] eq "CLK"} {
      set source [dict get $leaves [lindex $endpoint 2]]
    }
  }
  lassign [dict get $positions $inst] x y
  set nearest ""
  set best 1e30
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best && [clock_source [$other findITerm CLK]] eq $source} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "no flop on the clock of $name ($source) in the base"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_in [$nearest findITerm SI]
  set chain [$scan_in getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [eco_net scan_$name]
    [$inst findITerm QN] connect $output
  }
  $scan_in disconnect
  $scan_in connect $output
  [$inst findITerm SI] connect $chain
  puts "added register $name on the clock net [[[$nearest findITerm CLK] getNet] getName], in the chain before [$nearest getName]"
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "placement after the ECO is not legal"
}

# what moved, and how far the new cells went from their start
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] location master
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/cells.txt w]
foreach inst $added {
  lassign [dict get $positions $inst] x y
  lassign [center $inst] cx cy
  puts $report [format "added %s %s at %.3f %.3f um, %.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]]
}
foreach name $removed {
  puts $report "removed $name"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report

# every net whose pins changed or moved is routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in $moved} {
        set redo 1
      }
    }
  }
  if {$redo} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
utl::teeStringBegin
check_placement -verbose
set report [utl::teeStringEnd]
if {[regexp {violation|ERROR} $report]} {
  error "placement with fill after the ECO is not legal"
}

# The base's keep-out along the north edge of the memory block, for the same spacing marker against a
# memory's M3 obstruction, goes in for the route and out after it.
set tech [$db getTech]
set north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north [expr {max($north, [[$inst getBBox] yMax])}]
  }
}
set keepouts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMax] != $north} continue
  foreach layer {M2 M3} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $north [$box xMax] [expr {$north + 100}]]
  }
}

# A routed block's ECO route can stop with DRT-1231 on a pin without access point, on a net that was
# not touched. That net's wires are destroyed too, and the route is run again.
set_routing_layers -signal M2-M6 -clock M4-M6
set rerouted $touched
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "detailed route: $message"
  }
  regexp {^(.*)/([^/]+)$} $pin -> name term
  set inst "NULL"
  foreach other [$block getInsts] {
    if {[string map {\\ {}} [$other getName]] eq [string map {\\ {}} $name]} {
      set inst $other
    }
  }
  set net [[$inst findITerm $term] getNet]
  puts "DRT-1231 on $pin: the wires of [$net getName] are routed again"
  lappend rerouted [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
# A marker between a wire and the keep-out itself, starting at the keep-out's top edge, is gone with the
# keep-out and is listed but not counted. Any other marker is a violation.
set dbu [$block getDbUnitsPerMicron]
set band_low [expr {double($north + 100) / $dbu - 0.001}]
set band_high [expr {double($north + 100) / $dbu + 0.1}]
set drc [open $reports/route_drc.rpt]
set markers [read $drc]
close $drc
set violations 0
set excused {}
foreach marker [lrange [split [string map [list "violation type:" \x01] $markers] \x01] 1 end] {
  if {[regexp {srcs:[^\n]*obstruction} $marker] && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (M2|M3)} $marker -> x1 y1 x2 y2 layer] \
      && $y1 >= $band_low && $y2 <= $band_high} {
    lappend excused [string trim [lindex [split $marker \n] 0]]
    continue
  }
  incr violations
}
foreach marker $excused {
  puts "marker against the removed keep-out, not counted: $marker"
}

# The router also rips up neighbours of the new wires, so every net whose wires differ from the base's
# is counted and listed.
set rewired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne [wire_print $net]} {
    lappend rewired $name
  }
}
set touched [lsort -unique $touched]
set rerouted [lsort -unique $rerouted]
set summary [open $reports/summary.txt w]
foreach output [list stdout $summary] {
  puts $output "cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized]"
  puts $output "nets with new wires [llength $rewired]: [llength $touched] whose pins changed, [expr {[llength $rerouted] - [llength $touched]}] more after DRT-1231, the rest moved by the router"
  puts $output "routing violations $violations, nets without wires [llength $unrouted], markers against the removed keep-out [llength $excused]"
}
close $summary
set file [open $reports/nets.txt w]
foreach name $rewired {
  puts $file $name
}
close $file

if {$violations || [llength $unrouted]} {
  write_db $flow_out/5_eco.failed.odb
  error "$violations routing violations and [llength $unrouted] nets without wires ([lindex $unrouted 0])"
}
if {[llength $added] + [llength $moved] > 250} {
  error "[llength $added] cells added and [llength $moved] moved, more than 250"
}

# For sign-off's frozen check, the changes that its placement and clock tree items see: the base cells
# that the ECO removed, and the flops that it added. Every name listed must match a change.
set file [open $flow_out/frozen.toml w]
puts $file "\[frozen\]"
set names {}
foreach name $removed {
  lappend names "\"[string map {\\ {}} $name]\""
}
foreach register $registers {
  lappend names "\"[string map {\\ {}} [[dict get $instances [lindex $register 0]] getName]]\""
}
if {[llength $names]} {
  puts $file "except = \[[join $names {, }]\]"
}
close $file

write_db $flow_out/5_eco.odb
