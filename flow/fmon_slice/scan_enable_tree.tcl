# scan enable tree by location
# the resizer strings one buffer after another along a net of 4,800 pins, about 17 deep, so the scan
# enable gets a tree of its own: groups of at most 24 pins split at the median of their longer side, a
# buffer at each group's centre, and the same again over the buffers until 12 or fewer are left
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set enable [[$block findBTerm scan_enable] getNet]

proc split_nodes {nodes limit} {
  if {[llength $nodes] <= $limit} {
    return [list $nodes]
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_nodes [lrange $sorted $half end] $limit]]
}

set nodes {}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan enable: [llength $nodes] pins"

set level 0
set limit 24
while {[llength $nodes] > 12} {
  set next {}
  set index 0
  foreach group [split_nodes $nodes $limit] {
    set name "scan_enable_tree_${level}_$index"
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    set x 0
    set y 0
    foreach node $group {
      lassign $node iterm node_x node_y
      $iterm disconnect
      $iterm connect $net
      incr x $node_x
      incr y $node_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $enable
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set nodes $next
  set limit 12
  incr level
}
