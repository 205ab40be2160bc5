# scan chains by location
# each chain takes an eighth of the flops by x and runs south through the west half of its strip and
# back north through the east half, so both of its ends lie near its pins on the north edge
set block [ord::get_db_block]
set chains 8

set flops {}
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $domains [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $domains [$inst getName]] and [get_name $clock]"
    }
    dict set domains [$inst getName] [get_name $clock]
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {$scan_total != [llength $flops]} {
  error "[expr {$scan_total - [llength $flops]}] scan flops have no clock"
}
if {[llength [lsort -unique [dict values $domains]]] != 1} {
  error "one clock for all $chains chains, but the flops have [lsort -unique [dict values $domains]]"
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $strip $half end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop [concat $south $north] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # the port was tied low until now, through a buffer; what drove it goes once it drives nothing else
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set driver [lindex [$tied getITerms] 0]
    odb::dbNet_destroy $tied
    set tied NULL
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIELO)} [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] was driven by [$inst getName], not a tie"
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set tied [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
  }
  puts "chain $chain: [llength $strip] flops"
}
