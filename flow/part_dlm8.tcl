# The derivative at 8 streams, dlm8 (doc/plan.rst, Derivative at 8 streams):
# what differs from dlm's settings. Read at the end of flow/settings.tcl.

# MEMORIES
# Two 2P 256x32 histogram memories in place of the 2P 512x32.
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# OUTLINE
# Core at 52% for 0.6226 mm2 of cells with scan flops and 0.9855 mm2 of
# macros, at 1.6:1: 4,655 sites by 369 rows (doc/plan.rst, Derivative at
# 8 streams, Outline).
set core_width      2234.4
set core_height     1394.82

# SIGN-OFF
set signoff_parasitics build/signoff/dlm8/parasitics
