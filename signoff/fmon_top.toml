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
