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
