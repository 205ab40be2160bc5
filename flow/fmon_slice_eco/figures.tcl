source $::env(PROJECT_ROOT)/flow/fmon_slice/setup.tcl
source $::env(PROJECT_ROOT)/flow/fmon_slice/clocked.tcl

proc register_name {name} {
  regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} $name] {} name
  return $name
}

# the changed pins of the plan, as timing pins of the database that is loaded
proc changed_pins {} {
  global flow_out
  set block [ord::get_db_block]
  set wanted [dict create]
  set file [open $flow_out/3_cones.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "endpoint"} {
      dict set wanted [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  set pins {}
  foreach inst [$block getInsts] {
    set name [register_name [$inst getName]]
    if {[dict exists $wanted $name]} {
      lappend pins [get_pins "[$inst getName]/[dict get $wanted $name]"]
    }
  }
  if {[llength $pins] != [dict size $wanted]} {
    error "[dict size $wanted] changed pins in the plan, [llength $pins] found"
  }
  return $pins
}

# Slack figures as the slice's final report takes them, the cycle-6 loop as the worst setup slack into
# the flow-table registers, and the worst slack at the changed pins.
proc eco_figures {label} {
  set lines {}
  lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow)" $label [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow]]
  foreach corner {fast slow} {
    lappend lines [format "%s: hold WNS %.1f ps, TNS %.1f ps (%s)" $label [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner] $corner]
  }
  set loop_slack 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 1111] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match u_flow_table.* $endpoint] && ![string match *u_macro* $endpoint]} {
      set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
    }
  }
  lappend lines [format "%s: flow-table registers: worst setup slack %.1f ps (slow)" $label $loop_slack]
  foreach pin [changed_pins] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    set fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] slack]
    set slow [get_property [lindex [find_timing_paths -path_delay min -corner slow -to $pin] 0] slack]
    lappend lines [format "%s: changed pin %s: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" $label \
      [get_full_name $pin] $setup $fast $slow]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}
