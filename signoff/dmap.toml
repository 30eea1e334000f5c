include = ["signoff/dmap.limits.toml", "signoff/dmap.design.toml"]

[files]
synth = "build/orfs/results/asap7/dmap/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/dmap/base/6_final.odb"
gds = "build/orfs/results/asap7/dmap/base/6_final.gds"
