yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work $::env(PROVE_OUT)
file mkdir $work

# The named registers' next states in the final netlist against the resynthesized one, by BDDs. Each
# bit of the flow hash is an XOR of about 150 key bits, and two mappings of such a tree defeat SAT
# sweeping, while its BDD stays linear in size.
set patterns $::env(PROVE_REGISTERS)

proc read_normalized {path module} {
  global work
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\$_[A-Z]+_[A-Z0-9]+_ } $text {$reg } text
  if {$module eq "final" && [info exists ::env(PROVE_FAULT)]} {
    # deliberate test fault: the first two registers named swap their next states
    set found {}
    foreach {match name net} [regexp -all -inline {\\([^ ]+)\$reg +\([^;]*?\.D\(([^)]+)\)} $text] {
      foreach pattern $::patterns {
        if {[string match $pattern $name]} {
          lappend found $match $net
          break
        }
      }
      if {[llength $found] == 4} break
    }
    lassign $found first first_net second second_net
    set text [string map [list $first [string map [list ".D($first_net)" ".D($second_net)"] $first] \
      $second [string map [list ".D($second_net)" ".D($first_net)"] $second]] $text]
    puts "fault: next states of the first two registers exchanged"
  }
  set file [open $work/$module.v w]
  puts -nonewline $file $text
  close $file
  read_verilog $work/$module.v
  yosys rename fmon_slice $module
}

foreach vt {LVT RVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
}
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_normalized $::env(PROVE_FINAL) final
read_normalized $::env(PROVE_SYNTH) synth

# every black-box pin becomes a port, and only the named registers' next states stay outputs
flatten final synth
expose -evert final/c:* synth/c:*
foreach module {final synth} {
  yosys rename -hide $module/w:* $module/x:* %d
  set keep {}
  foreach pattern $patterns {
    lappend keep $module/o:$pattern\$reg.D
  }
  select -set keep {*}$keep
  delete -port $module/o:* @keep %d
  select -clear
}
opt_clean -purge final synth

# scan pins are ports of the final netlist alone, and are dropped
set ports [dict create]
foreach module {final synth} {
  dict set ports $module [lsort [split [string trim [tee -q -s result.string select -list $module/x:*]] "\n"]]
}
set outputs [llength [split [string trim [tee -q -s result.string select -list synth/o:*]] "\n"]]
if {$outputs == 0} {
  error "no register of the synthesized netlist matches $patterns"
}
set file [open $work/final_only.sel w]
set names [dict create]
foreach name [dict get $ports synth] {
  dict set names [string range $name 6 end] 1
}
set dropped 0
foreach name [dict get $ports final] {
  set port [string range $name 6 end]
  if {![dict exists $names $port]} {
    puts $file "final/\\$port"
    incr dropped
  }
}
close $file
if {$dropped} {
  select -read $work/final_only.sel
  delete -port %
  select -clear
  opt_clean -purge final
}

miter -equiv -flatten -make_outcmp final synth miter
hierarchy -top miter
chtype -set {$eq} {miter/t:$eqx}
opt_clean -purge miter
aigmap miter
write_aiger $work/miter.aig
write_aiger -ascii -symbols $work/miter.aag

# A register is proved when its compare output collapses to constant 1. A compare that is not constant
# does not turn back into an AIG, since the BDD of an XOR has no small cover, and counts as different.
set proved 0
set failed {}
set file [open $work/miter.aag]
set compares {}
while {[gets $file line] >= 0} {
  if {[regexp {^o([0-9]+) cmp_(.*)\$reg\.D$} $line -> index name]} {
    lappend compares $index $name
  }
}
close $file
if {[llength $compares] / 2 != $outputs} {
  error "[expr {[llength $compares] / 2}] compare outputs for $outputs registers"
}
foreach {index name} $compares {
  file delete $work/cone.aig
  catch {exec yosys-abc -c "&r $work/miter.aig; &put; cone -O $index; collapse; strash; write_aiger $work/cone.aig"}
  set literal ""
  if {[file exists $work/cone.aig]} {
    set file [open $work/cone.aig rb]
    lassign [gets $file] format variables inputs latches count
    if {$count == 1} {
      set literal [string trim [gets $file]]
    }
    close $file
  }
  if {$literal eq "1"} {
    incr proved
  } else {
    lappend failed $name
  }
}
# the registers that this proof covers, for the comparison with the sign-off run's undecided points
set file [open $work/registers.txt w]
foreach {index name} $compares {
  puts $file $name
}
close $file
if {[llength $failed]} {
  error "FAIL: [llength $failed] of $outputs registers differ: [lrange $failed 0 4]"
}
puts "PASS: $proved of $outputs registers proved equal ($patterns)"
