include = "signoff/sched_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sched_top/1_synth.v"
odb = "build/sched_top/final.odb"
gds = "build/sched_top/final.gds"

# The frozen revision is built and signed off at 1.30 ns. The 800 MHz revision follows by timing ECO.
[[mode]]
name = "func"
sdc = ["flow/sched_top/func.sdc"]
vars = { CORE_PERIOD_PS = "1300" }

[[mode]]
name = "shift"
sdc = ["flow/sched_top/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "sched_slice"
lef = "build/sched_slice/abstract/sched_slice.lef"
gds = "build/sched_slice/final.gds"
lib = { slow = "build/sched_slice/abstract/sched_slice_slow.lib", typical = "build/sched_slice/abstract/sched_slice_typical.lib", fast = "build/sched_slice/abstract/sched_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, each into its own reset synchronizer"

[[allow]]
what = "unread_input"
names = ["hburst*", "hprot*", "htrans[0]"]
reason = "the slave ignores hburst and hprot, and serves NONSEQ and SEQ alike, so only htrans[1] is read (interface specification, AHB-Lite slave)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack", "u_ahb_bridge.armed", "u_ahb_bridge.request"]
reason = "request and acknowledge toggles and the core side's armed flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2", "hclk_rst_tree"]
reason = "each domain's reset state, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_addr_high", "u_ahb_bridge.held_addr"]
to = ["u_ahb_bridge.req_write", "u_ahb_bridge.req_wdata", "u_ahb_bridge.req_addr_high", "u_ahb_bridge.req_addr"]
reason = "request payload, held while the request is outstanding and taken by the core side after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.done_error", "u_ahb_bridge.done_rdata"]
to = ["u_ahb_bridge.hrdata", "u_ahb_bridge.transfer_ready", "u_ahb_bridge.transfer_error", "u_ahb_bridge.state"]
reason = "response, held by the core side and taken on the hclk side after the synchronized acknowledge toggle"
