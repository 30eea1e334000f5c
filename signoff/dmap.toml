include = "signoff/dmap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/dmap/base/1_synth.v"
odb = "build/orfs/results/asap7/dmap/base/6_final.odb"
gds = "build/orfs/results/asap7/dmap/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan, added on the database after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains on the placed database"

# Power
[power]
workload = "test=workload"
