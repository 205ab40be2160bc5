source [file dirname [info script]]/setup.tcl
load_stage $flow_out/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $rams] != 8} {
  error "the floorplan holds eight way memories, the netlist has [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_area [expr {8 * $ram_width * $ram_height}]

# core from the synthesized area, so that the routed slice stands at 53%. The first placed slice had
# grown 1.19 times (scan flops, port buffers, the scan enable tree, repair), and the tree and the hold
# buffers add about 420 um2 more, so the cells are taken to grow 1.4 times.
set growth 1.4
set utilization 0.53
set site_width 0.054
set row_height 0.270
set core_area [expr {($growth * $cell_area + $ram_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt(2.0 * $core_area) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_width / 2.0 / (2 * $row_height))}]

# the rails must end inside the die, or they become supply pins on M1 and M2. South and north the core
# edge also sits on the row grid and the M4 track grid at once, so that the pins of the memories flush
# with it land on tracks.
set side_margin 1.08
set margin 2.16
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "synthesized cell area %.1f um2, memories %.1f um2" $cell_area $ram_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
if {2 * $ram_height + 4.0 > $core_height} {
  error "a core $core_height um tall can't hold two memories stacked"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# way memories
# four columns, A (MY), B (R0), C (MY) and D (R0), with a pin channel between A and B and another between
# C and D, so that each pair faces its channel. B and C stand back to back, and the block is centred and
# flush with the south edge.
set channel 14.0
proc on_sites {x} {
  return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}
set block_width [expr {4 * $ram_width + 2 * $channel}]
set column_a [on_sites [expr {$side_margin + ($core_width - $block_width) / 2.0}]]
set column_b [on_sites [expr {$column_a + $ram_width + $channel}]]
set column_c [expr {$column_b + $ram_width}]
set column_d [on_sites [expr {$column_c + $ram_width + $channel}]]
set columns [list $column_a MY $column_b R0 $column_c MY $column_d R0]

set named {}
foreach inst $rams {
  lappend named [list [$inst getName] $inst]
}
set index 0
foreach pair [lsort -dictionary -index 0 $named] {
  set inst [lindex $pair 1]
  lassign [lrange $columns [expr {2 * ($index / 2)}] [expr {2 * ($index / 2) + 1}]] x orient
  set y [expr {$margin + ($index % 2) * $ram_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-60s %s at %.3f %.3f" [$inst getName] $orient $x $y]
  incr index
}

# rows, taps and end caps
# a keep-out of 1 um beside the memories leaves room for the pin access on M4 and the first vias
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# pin channels
# capped at 60% so that about five hold buffers an SRAM input still fit there after the tree
set channel_top [expr {$margin + 2 * $ram_height + 1.0}]
foreach x [list [expr {$column_a + $ram_width}] [expr {$column_c + $ram_width}]] {
  create_blockage -region [list [expr {$x + 1.0}] $margin [expr {$x + $channel - 1.0}] $channel_top] -max_density 60
}

# pins
# ports go on every few tracks along their edge, in bit order, so the beat runs straight from west to east
proc place_edge_pins {names edge {first 0.0} {last 1.0}} {
  global die_width die_height margin side_margin core_width core_height
  if {$edge eq "north"} {
    set layer M5
    set start [expr {$side_margin + $first * $core_width}]
    set span [expr {($last - $first) * $core_width}]
    set offset 0.012
    set pitch 0.048
  } else {
    set layer M4
    set start [expr {$margin + $first * $core_height}]
    set span [expr {($last - $first) * $core_height}]
    set offset 0.012
    set pitch 0.048
  }
  set first_track [expr {int(ceil(($start - $offset) / $pitch))}]
  set tracks [expr {int(floor($span / $pitch))}]
  set count [llength $names]
  if {2 * $count > $tracks} {
    error "$count pins don't fit the $edge edge"
  }
  foreach name $names index [lsearch -all $names *] {
    set track [expr {$first_track + int(($index + 0.5) * $tracks / double($count))}]
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0.042 $along] -pin_size {0.084 0.024} }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.042}] $along] -pin_size {0.084 0.024} }
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.042}]] -pin_size {0.024 0.084} }
    }
  }
}

# ingress on the west and egress and client on the east, byte by byte from the south, with the
# controls in the middle
set west {}
set east {}
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    lappend west ingress_tvalid ingress_tlast
    lappend east egress_tvalid egress_tlast egress_tuser client_tvalid client_tlast client_tuser client_credit
  }
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend west "ingress_tdata\[$bit\]"
    lappend east "egress_tdata\[$bit\]" "client_tdata\[$bit\]"
  }
  lappend west "ingress_tkeep\[$byte\]"
  lappend east "egress_tkeep\[$byte\]" "client_tkeep\[$byte\]"
}
place_edge_pins $west west
place_edge_pins $east east

# north: over the memory block, with clk in the middle, the scan pins of chains 0 to 3 at the west
# end and of chains 4 to 7 at the east end, nearest their strips
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(ingress|egress|client|scan)_|^clk$} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set north {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north scan_enable {*}[lsort -dictionary $inputs] {*}[lsort -dictionary $outputs]
for {set chain 4} {$chain < 8} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north [linsert $north [expr {[llength $north] / 2}] clk]
set block_west [expr {($column_a - $side_margin) / $core_width}]
set block_east [expr {($column_d + $ram_width - $side_margin) / $core_width}]
place_edge_pins $north north $block_west $block_east

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# ties, one for each load, in the flavour that synthesis took them from
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour/H]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_$flavour/L]

report_design_area
write_db $flow_out/2_1_floorplan.odb
