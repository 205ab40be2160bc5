include = "signoff/fmon_top.limits.toml"
design = "build/eco/src/design.json"

# The top is the base's and stays frozen. make top-eco-gds copies its database and DEF and streams the
# GDS again with the ECO slice's inside, and the slice is read from the ECO's views. slice_run names the
# ECO slice's own sign-off run.
[vars]
top = "build/flow/fmon_top"
eco_top = "build/eco/flow/fmon_top"
eco_slice = "build/eco/flow/fmon_slice"
slice_run = "build/signoff/fmon_slice_eco"

[files]
synth = "$top/1_synth.v"
odb = "$eco_top/6_final.odb"
gds = "$eco_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmon_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmon_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmon_slice"
lef = "$eco_slice/views/fmon_slice.lef"
gds = "$eco_slice/6_final.gds"
lib = { slow = "$eco_slice/views/fmon_slice_slow.lib", typical = "$eco_slice/views/fmon_slice_typical.lib", fast = "$eco_slice/views/fmon_slice_fast.lib" }
report = "$slice_run/report.json"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are inserted after synthesis; the slice chains are strung in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw core reset, asynchronous at the pin, into its two-flop synchronizer; shift mode leaves the scan enable free, so the path is seen there too"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stage1_q"]
modes = ["func", "shift"]
reason = "raw fabric reset, asynchronous at the pin, into its two-flop synchronizer; shift mode leaves the scan enable free, so the path is seen there too"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_out"]
to = ["u_core_status_sync.stage1_q"]
reason = "core reset status to the fabric (STATUS bit 0)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_q", "u_config_cdc.acknowledge_q", "u_snapshot_cdc.request_q", "u_snapshot_cdc.acknowledge_q"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_q"]
reason = "configuration held in the fabric while a transfer is in flight, loaded by the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.index_hold_q"]
reason = "snapshot index held in the fabric while a request is in flight, loaded by the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.data", "u_snapshot_cdc.good"]
reason = "snapshot held in the core from its acknowledge toggle until the next request, taken by the fabric when the synchronized acknowledge toggle arrives"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "only word accesses are supported, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken when htrans[1] is set, and NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has bits above 15"

# Nothing of the top may differ from the base top as it stands. The start is the base's DEF, because
# sign-off does not compare a database with a copy of itself.
[frozen]
start = "$top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the top is frozen for the retransmission ECO, which changes only the slice"

[[goal]]
figure = "eco_top_changes"
value = "cells_added + cells_removed + cells_moved + cells_resized + nets_rerouted"
max = 0
