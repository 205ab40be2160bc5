source [file dirname [info script]]/figures.tcl
load_clocked $::env(ECO_BASE) [file rootname $::env(ECO_BASE)].spef
file mkdir $flow_out/reports/eco
set file [open $flow_out/reports/eco/before.txt w]
puts $file [join [eco_figures before] "\n"]
close $file
