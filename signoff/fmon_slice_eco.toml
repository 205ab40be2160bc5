# The ECO's list of the base cells that it removed comes from the base build, so make slice-eco writes it
# beside its database and this configuration reads it from there.
include = ["signoff/fmon_slice.limits.toml", "$eco/frozen.toml"]
design = "build/eco/src/designs/fmon_slice.json"

[vars]
eco = "build/eco/flow/fmon_slice"
base = "build/flow/fmon_slice"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL carries the ports with outputs tied low"

# Against the routed base slice, ports, pins, outline, clock tree and placement stay. The exceptions are
# the base cells of the old cones that the ECO removed and any flop that it added, which frozen.toml
# lists.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the retransmission ECO replaces the fan-in cone of each changed register on the routed base slice"

# the ECO's bound on cells added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
