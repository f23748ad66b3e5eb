include = ["signoff/dlm.limits.toml", "signoff/engine.toml", "signoff/power_$power_window.toml", "signoff/memory_$power_window.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/dlm.v"
def = "build/flow/10_eco.def"
gds = "build/flow/dlm.gds"

# POWER
# Power, IR drop and grid current are taken over a window of the workload
# run: g (the sustained G window, by default), x (the X window, with
# -D power_window=x -D power_mode=x) or whole (the whole run, near idle,
# with -D power_window=whole). signoff/power_WINDOW.toml holds the window
# and its goal, and signoff/memory_WINDOW.toml the memory access energy
# that the timer leaves out (make memory-power).
[vars]
power_window = "g"
power_mode = "g"

[power]
workload = "test=workload"
mode = "$power_mode"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
