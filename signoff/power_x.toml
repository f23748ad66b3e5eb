# The workload's X window: four events in every 12 core cycles, every
# lookup matched.
[power]
from_ns = "x_window_start_ns"
to_ns = "x_window_end_ns"
