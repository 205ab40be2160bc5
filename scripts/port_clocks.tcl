if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Registers that take a port's data or drive a port, through combinational logic only, are the
# end or start points of the port's paths.
proc port_registers {inputs outputs} {
  set registers {}
  foreach {ports end} [list $inputs endpoint $outputs startpoint] {
    if {![llength $ports]} continue
    set direction [expr {$end eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction $ports -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} continue
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $registers]
}

# The insertion delay is the one the port budgets count: the register's active edge, midway
# between early and late, in the session's only corner. The reference is the mean over every
# register of the clock. One line each clock and group of registers.
proc report_port_clocks {inputs outputs} {
  set ports [dict create]
  foreach name [port_registers $inputs $outputs] {
    dict set ports $name 1
  }
  # sta has no database to tell macros from cells, so the SRAM and the slice view are skipped by
  # name, as sign-off skips every block master
  dict for {clock pins} [::clock_arrival::latencies {fakeregfile_128x64 fmon_slice}] {
    set all {}
    set groups [dict create]
    dict for {pin corners} $pins {
      set time [expr {[lindex [dict values $corners] 0] * 1e12}]
      lappend all $time
      set name [get_full_name [$pin instance]]
      if {![dict exists $ports $name]} continue
      set group top
      regexp {^(u_slice[0-9]+)/} $name -> group
      dict lappend groups $group [list $time [get_full_name $pin]]
    }
    set reference [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set period [get_property [get_clocks $clock] period]
    puts [format "clock %s: period %.1f ps, registers %d, mean %.1f ps" $clock $period [llength $all] $reference]
    foreach group [lsort -dictionary [dict keys $groups]] {
      set times {}
      set farthest {0.0 ""}
      foreach entry [dict get $groups $group] {
        lassign $entry time pin
        lappend times $time
        if {abs($time - $reference) >= [lindex $farthest 0]} {
          set farthest [list [expr {abs($time - $reference)}] $pin]
        }
      }
      puts [format "port clock %s %s: registers %d, min %.1f, max %.1f, mean %.1f, farthest %.1f ps at %s" \
        $clock $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] {*}$farthest]
    }
  }
}
