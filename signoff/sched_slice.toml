include = "signoff/sched_slice.limits.toml"
design = "designs/sched_slice.json"
patience = 2

[files]
synth = "build/sched_slice/1_synth.v"
odb = "build/sched_slice/final.odb"
gds = "build/sched_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sched_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sched_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
