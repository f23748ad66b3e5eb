# The derivative at 8 streams (doc/plan.rst, Derivative at 8 streams).
include = ["signoff/dlm8.limits.toml", "signoff/engine.toml", "signoff/power_$power_window.toml", "signoff/dlm8_memory_$power_window.toml"]
design = "designs/dlm8.json"

[files]
synth = "build/dlm8/flow/synth/dlm.v"
def = "build/dlm8/flow/10_eco.def"
gds = "build/dlm8/flow/dlm.gds"

# POWER
# As for dlm (signoff/dlm.toml): the G window by default, x or whole with
# -D power_window and -D power_mode. signoff/dlm8_memory_WINDOW.toml holds
# the access energy of dlm8's memories (make memory-power PART=dlm8).
[vars]
power_window = "g"
power_mode = "g"

[power]
workload = "test=workload"
mode = "$power_mode"

# G power of dlm at release 1.4 (53.864 mW), taken by the same method; the
# window's own goal (signoff/power_g.toml) also holds.
[[goal]]
figure = "power_mw"
max = 53.9

# PART
# The outline of the plan's rule exactly, its memories, and a netlist of 8
# streams: a 16-stream build (24,274 cells) or one at the locked die
# ceiling fails here, where the limits' bounds would pass it.
[[goal]]
figure = "die_area_um2"
min = 3195838
max = 3195840

[[goal]]
figure = "macro_area_um2"
min = 985475
max = 985477

[[goal]]
figure = "synth_cells"
max = 23000

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
