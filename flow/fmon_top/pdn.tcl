source [file dirname [info script]]/setup.tcl
load_stage $flow_out/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slice pins' midpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set midpoints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fmon_slice"} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not in R0"
  }
  lassign [$inst getLocation] slice_x slice_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend midpoints [expr {$slice_x + ([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {[llength [lsort -unique $midpoints]] != 1} {
  error "the slices' M6 supply pins do not share one midpoint: [lsort -unique $midpoints]"
}
set centre [expr {[lindex $midpoints 0] / double($dbu)}]

# The IR analysis puts all of a slice's current on the midpoint of each of its M6 pins, so one VSS
# and VDD pair of M7 straps straddles the line through those midpoints. The pitch puts the eighth
# pair on either side of that line over the port buffer strips, whose rails no other strap crosses.
set strap_width 0.544
set strap_spacing 0.128
set strap_pitch 10.4
set half_pair [expr {($strap_width + $strap_spacing) / 2}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [format %.3f [expr {fmod($centre - $half_pair - $core_x, $strap_pitch)}]]

# top grid: M1 and M2 rails in the strips, channels and north region, M7 straps over the whole die,
# which are the top's supply pins
# pdngen's default V6 arrays break the via spacing rule, so every connection up to M7 gets a cut pitch.
# The stacks are two cuts wide. Full-width ones (seven cuts, 0.5 um pads on M3 to M5) left the router
# with shorts and spacing markers beside them in the north region and at the east edge's port pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# slices: their M6 straps join the M7 straps that cross them, with 4 x 7 cuts at each crossing
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fmon_slice -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# centre pair in place
set die [$block getDieArea]
foreach {name side} {VSS -1 VDD 1} {
  set wanted [expr {round(($centre + $side * $half_pair) * $dbu)}]
  set found 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {([$box xMin] + [$box xMax]) / 2 == $wanted && [$box yMax] - [$box yMin] > [$die dy] * 0.9} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "no full-height $name strap on M7 at x = [expr {$wanted / double($dbu)}] um"
  }
}
puts [format "M7 pairs at %.3f um pitch, VSS and VDD at %.3f um either side of the slice pins' midpoint at %.3f um" \
  $strap_pitch $half_pair $centre]

write_db $flow_out/2_2_pdn.odb
