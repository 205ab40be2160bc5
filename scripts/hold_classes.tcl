# hold buffers of a routed slice by what they serve
# openroad -no_init -exit scripts/hold_classes.tcl with HOLD_DB set to the database
# Each buffer that the hold repair inserted (named hold*) is traced back through other hold buffers to
# the cell or port that drives its chain, and forward through buffers to the pins that its chain
# reaches. A chain that reaches a scan input is a scan hop, one that reaches a memory pin serves the
# memory, one that starts at an input port serves the port, and the rest are functional paths.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return ""
}

set counts [dict create scan_hop 0 memory_pin 0 input_port 0 functional 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total

  set source [driver_of [[$inst findITerm A] getNet]]
  while {$source ne "" && [lindex $source 0] eq "cell" && [string match hold* [[[lindex $source 1] getInst] getName]]} {
    set source [driver_of [[[[lindex $source 1] getInst] findITerm A] getNet]]
  }
  if {$source eq ""} {
    error "[$inst getName] has no driver"
  }

  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend sinks memory
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks scan
      } else {
        lappend sinks other
      }
    }
  }

  if {"scan" in $sinks} {
    dict incr counts scan_hop
  } elseif {"memory" in $sinks} {
    dict incr counts memory_pin
  } elseif {[lindex $source 0] eq "port"} {
    dict incr counts input_port
  } else {
    dict incr counts functional
  }
}

puts "hold buffers: $total"
dict for {class count} $counts {
  puts [format "  %-12s %5d" $class $count]
}
