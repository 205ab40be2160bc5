include = "signoff/fmon_slice.limits.toml"
design = "designs/fmon_slice.json"

[files]
synth = "build/flow/fmon_slice/1_synth.v"
odb = "build/flow/fmon_slice/6_final.odb"
gds = "build/flow/fmon_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmon_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmon_slice.shift.sdc"]

# port budgets of the partition, derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["egress*"]
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["cfg*", "sweep*", "timestamp*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["event*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL carries the ports with outputs tied low"
