# The design's sign-off settings, shared by the flow's and the ECO's configurations

design = "design.json"
patience = 4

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

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 15 (register map), so the upper half of the write data is never read"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "the raw core reset enters a two-flop synchroniser, and only its output resets the core"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_core_sync.meta"]
reason = "the raw register-bus reset enters a two-flop synchroniser in each domain: the slave's output resets the slave, and the core's holds off new commit and snapshot requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_apb.snapshot_request", "u_config.commit_ack", "u_config.commit_armed", "u_config.core_ready", "u_config.snapshot_ack"]
reason = "commit and snapshot handshakes and the core's status levels, each a level held until the other side answers, through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.gen_ring[*].stored_phase", "u_apb.gen_ring[*].stored_radius", "u_apb.idle_timeout", "u_apb.default_weight", "u_apb.gen_weight[*].stored_weight", "u_apb.llr_scale", "u_apb.modulation", "u_apb.spread", "u_apb.activation"]
reason = "shadow registers, which refuse writes while COMMIT_BUSY is set (from the COMMIT write until the commit has taken effect and its handshake has ended), and are copied by the core only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
reason = "the core loads the counter snapshot only in the cycle in which it raises its acknowledge, and loads it again only after the request has fallen and risen again, or after a core reset once its 256-cycle clear has ended. The slave copies it only on the synchronised acknowledge, at least two apb_clk cycles after the load, and an acknowledge from before a core reset is used within four apb_clk cycles of its rise, so the snapshot is steady from the acknowledge until the copy"

# Routing: signals on M2 to M7, the supply up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power
[power]
workload = "test=workload"

# Coverage
[[coverage.exclude]]
module = "dmap_release"
text = ["if (done_run[1]) begin", "if (done_run[2]) begin", "if (done_run[3]) begin"]
reason = "with LLR_LANES = 1 the release hands off at most one entry per cycle, and only an entry already cleared; that entry is done (left and cleared) in the next cycle, when the base steps past it, and the entry after it is handed off no earlier than that cycle, so no entry past the base is ever done at the same time and the base never steps by more than one; base steps of 2 to 4 need two lanes"
