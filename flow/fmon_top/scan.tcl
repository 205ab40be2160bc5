source [file dirname [info script]]/setup.tcl
load_stage $flow_out/2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_enable] getNet]

# scan flops
# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own name and in its own
# group, with SE on the scan enable. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $flow_out/2_3_scan.odb
