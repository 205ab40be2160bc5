# damaged copies of a database, for the checks to refuse
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set kind $::env(DAMAGE_KIND)

# the south memory of column A
set target {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$target eq "" || [$box xMin] < [[$target getBBox] xMin] \
      || ([$box xMin] == [[$target getBBox] xMin] && [$box yMin] < [[$target getBBox] yMin])} {
    set target $inst
  }
}
set x [[$target getBBox] xMin]
set y [[$target getBBox] yMin]

switch $kind {
  rotate {
    $target setPlacementStatus PLACED
    $target setOrient R0
    $target setLocation $x $y
    $target setPlacementStatus FIRM
    puts "turned [$target getName] to R0"
  }
  overlap {
    $target setPlacementStatus PLACED
    $target setLocation [expr {$x + 8000}] $y
    $target setPlacementStatus FIRM
    puts "moved [$target getName] 8 um east, into the pin channel"
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "cut VDD of [$inst getName]"
        break
      }
    }
  }
}
write_db $::env(DAMAGE_OUT)
