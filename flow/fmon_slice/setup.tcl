set project_root $::env(PROJECT_ROOT)
set flow_out $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# DFFHQx4 has no scan twin, and the clock gates stay as the RTL instantiates them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}

# the kit's fast and slow views differ in arcs of cells the flow never uses
proc read_libraries {} {
  global lib_dir
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners slow fast
  foreach corner {slow fast} suffix {SS FF} {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
}

# every constraint must match an object, so any STA warning while reading fails the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $log found]} {
    error "$sdc: $found"
  }
  # every timing session of the flow runs with common-path pessimism removal, OpenSTA's default
  if {![sta::crpr_enabled]} {
    error "common path pessimism removal is off"
  }
  puts "common path pessimism removal on, [sta::crpr_mode]"
}

proc load_stage {odb {mode func} {sdc ""}} {
  global platform_dir dont_use project_root
  if {$sdc eq ""} {
    set sdc $project_root/constraints/fmon_slice.$mode.sdc
  }
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  read_constraints $sdc
}
