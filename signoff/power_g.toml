# The workload's sustained G window: four taps at the line rate of the
# shortest probe, every event matched, rec_ready high.
[power]
from_ns = "g_window_start_ns"
to_ns = "g_window_end_ns"

# Release 1.2's 54.27 mW with 1% for the spare cells and the new layout,
# taken by the same method
[[goal]]
figure = "power_mw"
max = 54.8
