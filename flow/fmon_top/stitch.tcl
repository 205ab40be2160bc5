# scan chains by location
# the clk flops form chains 8 and 9 and the hclk flops chain 10. A chain takes a column of the die,
# runs south through the west half of its column and back north through the east half, so both of
# its ends lie near its ports on the north edge. Within a half it snakes across bands of four rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(4 * 0.270 * $dbu)}]

set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $domains [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $domains [$inst getName]] and [get_name $clock]"
    }
    dict set domains [$inst getName] [get_name $clock]
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {$scan_total != [dict size $domains]} {
  error "[expr {$scan_total - [dict size $domains]}] scan flops have no clock"
}

# a synchronizer's first stage is followed at once by its second, so no chain ends on it
proc driven_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[string match INV* $master]} {
      set next [driven_flop [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}
set second_stage {}
dict for {name clock} $domains {
  if {![string match *stage1_q* $name]} continue
  set first [$block findInst $name]
  set second [driven_flop [[$first findITerm QN] getNet]]
  if {$second eq "" || [dict get $domains [$second getName]] ne $clock} {
    error "$name drives no second stage on $clock"
  }
  dict set second_stage $name $second
}
set followers [lmap inst [dict values $second_stage] {$inst getName}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops southward} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $x $row]
  }
  set rows [lsort -unique -integer [lmap flop $keyed {lindex $flop 2}]]
  if {$southward} {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 2 -integer $keyed $row]
    set members [lsort -integer -index 1 $members]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members {lindex $flop 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc stitch_chain {chain insts} {
  global block
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # the port was tied low through a buffer until now, and both go
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || ($driver ne "" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]])} break
    set upstream NULL
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  $scan_out connect $net
  puts "chain $chain: [llength $insts] flops"
}

foreach {clock first_chain chains} {clk 8 2 hclk 10 1} {
  set flops {}
  dict for {name domain} $domains {
    if {$domain ne $clock || [lsearch -exact $followers $name] >= 0} continue
    set inst [$block findInst $name]
    lappend flops [list $inst {*}[centre $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for {set index 0} {$index < $chains} {incr index} {
    set column [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat [snake [lrange $column 0 [expr {$half - 1}]] 1] [snake [lrange $column $half end] 0]]
    set chain {}
    foreach inst $order {
      lappend chain $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend chain [dict get $second_stage [$inst getName]]
      }
    }
    stitch_chain [expr {$first_chain + $index}] $chain
  }
}
