include = "signoff/dlm.limits.toml"
name = "dlm_trial"
design = "design.json"

[files]
def = "build/trial/dlm.def"

# SPARE CELL TRIAL
# One inverter pair and one shadow flop of the spare groups are wired into
# a copy of the final layout on Metal1 to Metal5 (make spare-trial). The
# check fails every shape that differs on a listed layer, so the layers
# listed are those that a metal-only change must leave alone: the contacts
# below the signal layers and the grid layers above them. The cells, fill
# included, are held by base_layers. The inverter pair must leave the
# logic as it was. The spare flop gains inputs and is the one change of
# logic allowed.
[frozen]
start = "build/flow/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "logic"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the shadow flop of the trial takes the inputs of a design register, and its output stays open"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
