# The workload's sustained G window: four taps at the line rate of the
# shortest probe, every event matched, rec_ready high.
[power]
from_ns = "g_window_start_ns"
to_ns = "g_window_end_ns"

# 10% below release 1.0.1's 63.63 mW, taken by the same method
[[goal]]
figure = "power_mw"
max = 57.2
