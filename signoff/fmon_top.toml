include = "signoff/fmon_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/fmon_top/1_synth.v"
odb = "build/flow/fmon_top/6_final.odb"
gds = "build/flow/fmon_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmon_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmon_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmon_slice"
lef = "build/flow/fmon_slice/views/fmon_slice.lef"
gds = "build/flow/fmon_slice/6_final.gds"
lib = { slow = "build/flow/fmon_slice/views/fmon_slice_slow.lib", typical = "build/flow/fmon_slice/views/fmon_slice_typical.lib", fast = "build/flow/fmon_slice/views/fmon_slice_fast.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are inserted after synthesis; the slice chains are strung in the RTL"
