source [file dirname [info script]]/setup.tcl
load_stage $flow_out/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice outline from its abstract
set slice_master [$db findMaster fmon_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slices {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_slice$k]
  if {$inst eq "NULL" || [$inst getMaster] ne $slice_master} {
    error "u_slice$k is not an fmon_slice"
  }
  lappend slices $inst
}

# the top's own synthesized area, links apart
set own_area 0.0
set link_area 0.0
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match u_link* [$inst getName]]} {
    set link_area [expr {$link_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
  incr own_cells
}
puts [format "top's own cells %d, %.1f um2 in the north region and %.1f um2 in the links" $own_cells $own_area $link_area]

# grid
# a slice sits on the sites and on the M4 and M5 tracks, so that every top port lands on the track of
# its slice pin: 0.432 um across and 0.048 um up. The rows around it are cut at its keep-out.
set site_width 0.054
set row_height 0.270
set grid_x 0.432
set grid_y 0.048
proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# stack: port strips of about 8 um west and east, a channel of about 6 um north of each slice, and
# a north region sized for the top's own cells at 1.3 times their synthesized area and 53%
set strip [expr {$grid_x * round(8.0 / $grid_x)}]
set slice_pitch [snap_up [expr {$slice_height + 6.0}] $grid_y]
set channel [expr {$slice_pitch - $slice_height}]
set die_width [snap_up [expr {2 * $strip + $slice_width}] $site_width]
set north_y [expr {8 * $slice_pitch}]
set die_height [snap_up [expr {$north_y + 1.3 * $own_area / 0.53 / $die_width}] $row_height]
set north_height [expr {$die_height - $north_y}]
puts [format "slice %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" $slice_width $slice_height $slice_pitch $channel]
puts [format "strips %.3f um, north region %.3f um, die %.3f x %.3f um" $strip $north_height $die_width $die_height]
if {$channel > 12.0} {
  error "a channel of $channel um is over the 12 um limit"
}

# the rows stop two rows short of the south and north edges, since pdngen drops the vias of a rail
# that lies on the die edge
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# slices, u_slice0 at the south edge of the die
foreach inst $slices k {0 1 2 3 4 5 6 7} {
  $inst setOrient R0
  $inst setLocation [expr {round($strip * $dbu)}] [expr {round($k * $slice_pitch * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s R0 at %.3f %.3f" [$inst getName] $strip [expr {$k * $slice_pitch}]]
}

# rows, taps and end caps
# a keep-out of 1 um beside each slice leaves room for the pin access and the first vias
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.08

# regions
# each link stays in the channel north of its slice, and the rest of the top's logic in the north
# region. Port buffers and repeaters are placed freely and join a group only before legalization.
proc fence {name x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}
set north [fence north 0 $north_y $die_width $die_height]
for {set k 0} {$k < 8} {incr k} {
  set bottom [expr {$k * $slice_pitch + $slice_height}]
  set link($k) [fence channel$k 0 $bottom $die_width [expr {$bottom + $channel}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^u_link([0-7])/} [$inst getName] -> k]} {
    $link($k) addInst $inst
  } else {
    $north addInst $inst
  }
}

# pins
# ingress on the west, egress, client and credit on the east, each port on its slice pin's M4 track
proc pin_centre {mterm} {
  global dbu
  set mpin [lindex [$mterm getMPins] 0]
  set box [$mpin getBBox]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $layer]
}
set edge_pins 0
foreach mterm [$slice_master getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(ingress|egress|client)_(.*)$} $name -> group rest]} continue
  lassign [pin_centre $mterm] x y layer
  set side [expr {$group eq "ingress" ? "west" : "east"}]
  set edge [expr {$side eq "west" ? 0.0 : $slice_width}]
  if {$layer ne "M4" || abs($x - $edge) > 0.1} {
    error "slice pin $name is not on the $side edge in M4"
  }
  set edge_x [expr {$side eq "west" ? 0.042 : $die_width - 0.042}]
  for {set k 0} {$k < 8} {incr k} {
    place_pin -pin_name "${group}${k}_$rest" -layer M4 -location [list $edge_x [expr {$k * $slice_pitch + $y}]] \
      -pin_size {0.084 0.024}
    incr edge_pins
  }
}
puts "$edge_pins ports on the slice tracks"

# north edge, on M5: each slice scan port above its slice pin, clk above the slices' clk pins, and
# the AHB-Lite, resets, hclk and the top chains spread over the middle
set taken {}
proc north_pin {name x} {
  global die_height taken
  set track [expr {round(($x - 0.012) / 0.048)}]
  while {[lsearch -exact $taken $track] >= 0 || [lsearch -exact $taken [expr {$track - 1}]] >= 0 \
      || [lsearch -exact $taken [expr {$track + 1}]] >= 0} {
    incr track 2
  }
  lappend taken $track
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * $track}] [expr {$die_height - 0.042}]] \
    -pin_size {0.024 0.084}
}
foreach mterm [$slice_master getMTerms] {
  set name [$mterm getName]
  if {$name ne "clk" && ![regexp {^scan_(in|out)\[[0-7]\]$} $name]} continue
  lassign [pin_centre $mterm] x y layer
  north_pin $name [expr {$strip + $x}]
}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  if {[regexp {^(ingress|egress|client)[0-7]_} $name]} continue
  lappend north_ports $name
}
set north_ports [lsort -dictionary $north_ports]
set first [expr {0.2 * $die_width}]
set span [expr {0.6 * $die_width}]
foreach name $north_ports index [lsearch -all $north_ports *] {
  north_pin $name [expr {$first + ($index + 0.5) * $span / [llength $north_ports]}]
}
puts "[expr {[llength $north_ports] + 17}] ports on the north edge"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# ties, one for each load
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $master -> kind]} {
    dict set ties $master [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$master/$pin]
}

source [file dirname [info script]]/tracks.tcl

report_design_area
write_db $flow_out/2_1_floorplan.odb
