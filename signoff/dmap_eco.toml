# The routed block after the ECO stage (make eco)
include = ["signoff/dmap.limits.toml", "signoff/dmap.design.toml"]
name = "dmap-eco"

[files]
synth = "build/orfs/results/asap7/dmap/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/dmap/eco/6_final.odb"
gds = "build/orfs/results/asap7/dmap/eco/6_final.gds"

# The ECO adds and resizes cells and routes their nets again. Every other
# cell stays where the flow placed it, and M8, M9 and their vias carry only
# the supply grid, which the ECO never touches.
[frozen]
start = "build/orfs/results/asap7/dmap/base/6_final.odb"
keep = ["placement", "ports", "pins", "outline"]
layers = ["M8", "V8", "M9"]
reason = "setup, hold and slew repair on the routed block, against sign-off's parasitics"
