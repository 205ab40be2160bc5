# The changed pins' fan-in cones in the resynthesized netlist, back to flops, clock gates, memories
# and ports, written as a plan for the ECO on the routed base
set flow_out $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $flow_out/1_synth.v
link_design fmon_slice
set block [ord::get_db_block]

proc register_name {name} {
  regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} $name] {} name
  return $name
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers from the new netlist are left out, so that a cone holds only its logic. Repair buffers the
# copied cells where their loads need it.
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [register_name [$inst getName]] $inst
}

# the changed pins, and registers that only the new netlist has
set endpoints {}
set added {}
set file [open $flow_out/2_changed.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    endpoint { lappend endpoints [lrange $line 1 2] }
    added { lappend added [lindex $line 1] }
    removed { }
    default { error "the ECO can't change $line" }
  }
}
close $file
foreach name $added {
  set inst [dict get $instances $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend endpoints [list $name [[$iterm getMTerm] getName]]
    }
  }
}

# A net's key is its name in the new netlist. A leaf net is driven by a boundary cell or a port,
# and maps to the base's net of that pin; every other net of a cone is new.
set cells [dict create]
set leaves [dict create]
set queue {}
set plan {}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  if {![dict exists $instances $name]} {
    error "$name is not in the new netlist"
  }
  set iterm [[dict get $instances $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin is not connected in the new netlist"
  }
  set net [unbuffered [$iterm getNet]]
  lappend plan "endpoint $name $pin [$net getName]"
  lappend queue $net
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set key [$net getName]
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      error "net $key of a cone has no driver"
    }
    dict set leaves $key "port $port"
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set leaves $key "pin [register_name [$inst getName]] [[$driver getMTerm] getName]"
    continue
  }
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [unbuffered [$iterm getNet]]
    }
  }
}

foreach name $added {
  set inst [dict get $instances $name]
  set line "register $name [[$inst getMaster] getName]"
  lappend plan $line
}
dict for {name inst} $cells {
  set line "cell $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        set net [unbuffered $net]
      }
      append line " [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  lappend plan $line
}
dict for {key leaf} $leaves {
  lappend plan "leaf $key $leaf"
}

set file [open $flow_out/3_cones.txt w]
foreach line $plan {
  puts $file $line
}
close $file
puts "cones: [llength $endpoints] pins, [dict size $cells] cells, [dict size $leaves] leaf nets, [llength $added] added registers"
