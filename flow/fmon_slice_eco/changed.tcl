yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flow_out $::env(FLOW_OUT)

# The elaborated RTL of each revision, as ORFS writes it before synthesis, runs through the passes of
# the slice's synthesis up to ABC, and the flops take the kit's cells. Registers are then named as in
# the synthesized netlists, with a suffix for the kind of flop that Yosys inferred, which can change
# with the logic in front of the register and is made equal here. ABC's mapping is left out: it
# differs between two syntheses in unchanged logic too, and the sweep below could not prove the hash's
# XOR trees equal across two mappings.
proc generic {module rtlil} {
  global lib_dir
  set kit {}
  foreach vt {LVT RVT SLVT} {
    lappend kit $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  design -reset
  foreach lib [concat $kit [list $lib_dir/fakeregfile_128x64.lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
  read_rtlil $rtlil
  hierarchy -check -top fmon_slice
  set extra [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
  synth -flatten -run :fine {*}$extra
  synth -top fmon_slice -run fine: {*}$extra
  chformal -remove
  delete {t:$print}
  yosys rename -wire
  opt -purge
  set dont_use {}
  foreach cell $::env(ECO_DONT_USE) {
    lappend dont_use -dont_use $cell
  }
  dfflibmap -liberty [lindex $kit 0] {*}$dont_use
  opt
  setundef -zero
  write_verilog -noattr $::flow_out/2_changed_$module.raw.v
  set file [open $::flow_out/2_changed_$module.raw.v]
  set text [read $file]
  close $file
  regsub -all {\$_[A-Z]+_[A-Z0-9]+_ } $text {$reg } text
  set file [open $::flow_out/2_changed_$module.v w]
  puts -nonewline $file $text
  close $file
}

generic base $::env(ECO_BASE_RTLIL)
generic new $::env(ECO_NEW_RTLIL)
design -reset
foreach vt {LVT RVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
foreach module {base new} {
  read_verilog $flow_out/2_changed_$module.v
  yosys rename fmon_slice $module
}

# Every pin of a black box becomes a port, so each register's next state, each clock gate's enable
# and each memory input is an output of the logic, and only ports keep their names.
flatten base new
set primary [dict create]
foreach name [split [tee -q -s result.string select -list new/x:*] "\n"] {
  if {$name ne ""} {
    dict set primary [string range $name 4 end] 1
  }
}
expose -evert base/c:* new/c:*
foreach module {base new} {
  yosys rename -hide $module/w:* $module/x:* %d
}
opt_clean -purge base new

# ports of one netlist only, the pins of added or removed registers
foreach module {base new} {
  set $module [dict create]
  foreach name [split [tee -q -s result.string select -list $module/x:*] "\n"] {
    if {$name ne ""} {
      dict set $module [string range $name [string length $module/] end] 1
    }
  }
}
set only [dict create base {} new {}]
foreach {module other} {base new new base} {
  set file [open $flow_out/2_changed_$module.sel w]
  dict for {name value} [set $module] {
    if {![dict exists [set $other] $name]} {
      dict lappend only $module $name
      puts $file "$module/\\$name"
    }
  }
  close $file
  if {[llength [dict get $only $module]]} {
    select -read $flow_out/2_changed_$module.sel
    delete -port %
    select -clear
  }
}
opt_clean -purge base new
puts "ports only in the base: [llength [dict get $only base]], only in the new netlist: [llength [dict get $only new]]"

# Both netlists in one module on shared inputs, swept by ABC: an output of the new logic that ends on
# the same node as the base's is proved equal to it. Yosys's own proofs, one output at a time, took
# over half an hour.
miter -equiv -flatten -make_outputs base new miter
hierarchy -top miter
delete {miter/t:$eqx}
delete -port miter/w:trigger
opt_clean -purge miter
aigmap miter
write_aiger $flow_out/2_changed.aig
write_aiger -ascii -symbols $flow_out/2_changed.aag
exec yosys-abc -c "&r $flow_out/2_changed.aig; &ps; &fraig -C 1000; &ps; &w $flow_out/2_changed_swept.aig" >@ stdout

# The swept outputs' literals, and their names from the symbols of the same network written as text,
# which ABC misreads.
set file [open $flow_out/2_changed_swept.aig rb]
lassign [gets $file] format variables inputs latches outputs
if {$format ne "aig" || $latches != 0} {
  error "unexpected sweep result: $format with $latches latches"
}
set literals {}
for {set index 0} {$index < $outputs} {incr index} {
  lappend literals [string trim [gets $file]]
}
close $file

set file [open $flow_out/2_changed.aag]
set pairs [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^o([0-9]+) (gold|gate)_(.*)$} $line -> index side name]} continue
  dict set pairs $name $side [lindex $literals $index]
}
close $file
if {[dict size $pairs] == 0} {
  error "no outputs named in $flow_out/2_changed.aag"
}

# changed: every pin of a black box, or output, whose logic differs, scan outputs aside
set changed {}
dict for {name sides} $pairs {
  if {[dict size $sides] != 2} {
    error "$name is an output of one netlist only"
  }
  if {[dict get $sides gold] eq [dict get $sides gate]} continue
  set port $name
  regexp {^(.*)\[[0-9]+\]$} $name -> port
  if {[dict exists $primary $port]} {
    set inserted 0
    foreach pattern $::env(ECO_INSERTED_PORTS) {
      if {[string match $pattern $port]} {
        set inserted 1
      }
    }
    if {!$inserted} {
      lappend changed "output $name"
    }
  } elseif {[regexp {^(.*)\.([^.]+)$} $name -> instance pin]} {
    regsub {\$reg$} $instance {} instance
    lappend changed "endpoint $instance $pin"
  } else {
    error "changed output $name is neither a port nor a pin"
  }
}

# registers of one netlist only
foreach {module kind} {base removed new added} {
  set pins [dict create]
  foreach port [dict get $only $module] {
    if {[regexp {^(.*)\$reg\.([^.]+)$} $port -> instance pin]} {
      dict lappend pins $instance $pin
    } elseif {![dict exists $primary $port]} {
      error "$port of the $module netlist alone is no register pin"
    }
  }
  dict for {instance names} $pins {
    lappend changed "$kind $instance"
  }
}

set file [open $flow_out/2_changed.txt w]
foreach line [lsort $changed] {
  puts $file $line
}
close $file
puts "changed: [llength $changed]"
foreach line [lsort $changed] {
  puts "  $line"
}
