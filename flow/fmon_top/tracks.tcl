# ports on their slice pins' tracks
# every ingress, egress and client port must sit on the die edge at the height of its slice pin, on
# the same layer and on a track of that layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set misplaced {}
set checked 0
for {set k 0} {$k < 8} {incr k} {
  set slice [$block findInst u_slice$k]
  lassign [$slice getLocation] slice_x slice_y
  foreach mterm [[$slice getMaster] getMTerms] {
    if {![regexp {^(ingress|egress|client)_(.*)$} [$mterm getName] -> group rest]} continue
    set port "${group}${k}_$rest"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend misplaced "$port: no such port"
      continue
    }
    set mpin [lindex [$mterm getMPins] 0]
    set pin_box [$mpin getBBox]
    set pin_layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set pin_y [expr {$slice_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set edge [expr {$group eq "ingress" ? [$port_box xMin] == [$die xMin] : [$port_box xMax] == [$die xMax]}]
    set grid [$block findTrackGrid $port_layer]
    set on_track 0
    for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
      lassign [$grid getGridPatternY $pattern] origin count step
      if {($port_y - $origin) % $step == 0 && ($port_y - $origin) / $step < $count && $port_y >= $origin} {
        set on_track 1
      }
    }
    if {$port_y != $pin_y || [$port_layer getName] ne [$pin_layer getName] || !$edge || !$on_track} {
      lappend misplaced [format "%s at y %.3f on %s, its slice pin at y %.3f on %s" $port \
        [expr {$port_y / double($dbu)}] [$port_layer getName] [expr {$pin_y / double($dbu)}] [$pin_layer getName]]
    }
    incr checked
  }
}
if {[llength $misplaced]} {
  foreach line [lrange $misplaced 0 19] {
    puts "off track: $line"
  }
  error "[llength $misplaced] of $checked ports are off their slice pins' tracks"
}
puts "tracks: $checked ports on their slice pins' tracks"
