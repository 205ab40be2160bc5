# hold buffers of a routed top by the boundary that they serve
# openroad -no_init -exit scripts/hold_classes_top.tcl with HOLD_DB set to the database
# Each buffer that a hold repair inserted (named hold*) is traced back through buffers to the cell,
# port or slice pin that drives its net, and forward through buffers to the pins that it reaches.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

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

# where a pin lies: a slice, a link, or the north region
proc place_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return slice
  }
  if {[string match u_link* [$inst getName]]} {
    return link
  }
  return north
}

set classes {scan_hop ingress credit other_input link_to_slice slice_to_link output_port link_to_north
  north_to_link north_region}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total

  set source [driver_of [[$inst findITerm A] getNet]]
  while {$source ne "" && [lindex $source 0] eq "cell" && [is_buffer [[lindex $source 1] getInst]]} {
    set source [driver_of [[[[lindex $source 1] getInst] findITerm A] getNet]]
  }
  if {$source eq ""} {
    error "[$inst getName] has no driver"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    set from port
    set from_name [$object getName]
  } else {
    set from [place_of $object]
    set from_name [[$object getMTerm] getName]
  }

  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] in {SI scan_in}} {
        lappend sinks scan
      } else {
        lappend sinks [place_of $iterm]
      }
    }
  }

  if {"scan" in $sinks || [string match scan_out* $from_name]} {
    set class scan_hop
  } elseif {$from eq "port" && [string match ingress* $from_name]} {
    set class ingress
  } elseif {$from eq "port" && [string match client*_credit $from_name]} {
    set class credit
  } elseif {$from eq "port"} {
    set class other_input
  } elseif {"port" in $sinks} {
    set class output_port
  } elseif {$from eq "link" && "slice" in $sinks} {
    set class link_to_slice
  } elseif {$from eq "slice" && "link" in $sinks} {
    set class slice_to_link
  } elseif {$from eq "link"} {
    set class link_to_north
  } elseif {"link" in $sinks} {
    set class north_to_link
  } else {
    set class north_region
  }
  dict incr counts $class
}

puts "hold buffers: $total"
dict for {class count} $counts {
  puts [format "  %-14s %5d" $class $count]
}
