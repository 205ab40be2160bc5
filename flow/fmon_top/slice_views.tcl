source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set source_db $::env(SLICE_DB)

# one corner a session: with several loaded, every view gets the slow clock-to-output
read_db $source_db
suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
read_corner_libraries $corner $suffix
source $platform_dir/setRC.tcl

# From the tree on the clock is propagated, with the slice flow's clock wire on M5, and the final
# database comes with its extracted parasitics. Before the tree the clock nets are unbuffered and get
# no wire RC, so the views' clock tree paths hold only the delay of the slice's clock gates into their
# unbuffered loads (about 2.7 ns at SS), which the top must not take for the built tree.
set spef [file rootname $source_db].spef
if {[regexp {^([0-9])_} [file tail $source_db] -> stage] && $stage >= 4} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
} else {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
if {$stage >= 6} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model adds the clock port's driving cell to every arc, so the slice's constraints are
# read with the clock port left out of set_driving_cell
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
read_sdc $project_root/constraints/fmon_slice.func.sdc
rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
set_clock_latency -source 0 [all_clocks]

file mkdir $slice_views
write_timing_model -library_name fmon_slice_$corner -cell_name fmon_slice $slice_views/fmon_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $slice_views/fmon_slice.lef
}
report_clock_latency -include_internal_latency
puts "fmon_slice $corner view from [file tail $source_db]"
