# PARTS
# dlm, the engine at 16 streams, is the main part; dlm8 is its derivative at
# 8 streams (doc/plan.rst, Derivative at 8 streams). PART on make's command
# line picks the design file, the memories, the sign-off configuration and
# the build folder; one set of scripts serves both, and reads the part from
# DLM_PART. dlm keeps the folders that it always had.
ifndef parts_included
parts_included := 1

PART ?= dlm
export DLM_PART := $(PART)

DESIGN_dlm      := design.json
DESIGN_dlm8     := designs/dlm8.json
MACROS_dlm      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_dlm8     := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PART_BUILD_dlm  := build
PART_BUILD_dlm8 := build/dlm8
# tracked streams, which the register STREAMS reads
STREAMS_dlm     := 16
STREAMS_dlm8    := 8
# the histogram memories' generate block, which names their instances
HIST_RAM_dlm    := g_512
HIST_RAM_dlm8   := g_256
# the memory access energy that sign-off's timer leaves out, by window
MEMORY_POWER_dlm  := signoff/memory
MEMORY_POWER_dlm8 := signoff/dlm8_memory

ifeq ($(DESIGN_$(PART)),)
$(error PART is dlm or dlm8, not '$(PART)')
endif

DESIGN         := $(DESIGN_$(PART))
MACROS         := $(MACROS_$(PART))
PART_BUILD     := $(PART_BUILD_$(PART))
STREAMS        := $(STREAMS_$(PART))
HIST_RAM       := $(HIST_RAM_$(PART))
MEMORY_POWER   := $(MEMORY_POWER_$(PART))
SIGNOFF_CONFIG := signoff/$(PART).toml
SIGNOFF_OUT    := build/signoff/$(PART)

# The design file's RTL in its order, and its defines (NAME=VALUE).
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')
ifeq ($(strip $(RTL)),)
$(error no RTL files in $(DESIGN))
endif

endif
