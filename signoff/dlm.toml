include = "signoff/dlm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dlm.v"
def = "build/flow/10_eco.def"
gds = "build/flow/dlm.gds"

# MODES
[[mode]]
name = "g"
sdc = ["flow/dlm_g.sdc"]

[[mode]]
name = "x"
sdc = ["flow/dlm_x.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dlm_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the functional modes hold scan off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the raw reset pins bypass the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["g", "x"]
reason = "asserted at once, released through a two-flop synchronizer in each domain"
