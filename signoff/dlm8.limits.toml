# Bauska-DLM measurement engine at 8 tracked streams, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 57000                      # ceiling: twice the planned 28,500 at 8 streams

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# CLOCKS: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "tap_clk"
modes = ["g"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "tap_clk"
modes = ["x"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "core_clk"
modes = ["g"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "core_clk"
modes = ["x"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "core_clk_out"
modes = ["g"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "core_clk_out"
modes = ["x"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "ref_1g"
modes = ["g", "x"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "ref_2g5"
modes = ["g", "x"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "ref_2g5_div2"
modes = ["g", "x"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "apb_clk"
modes = ["g", "x"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"                         # any further clock is held to the largest setup share in use
uncertainty_ns = [0.05, 0.384]

# PORTS: taps, 40% of the tap period, hold 0.5 ns
[[timing.port]]
name = "tap*"
modes = ["g"]
input_ns = [0.5, 3.2]

[[timing.port]]
name = "tap*"
modes = ["x"]
input_ns = [0.5, 2.56]

# record stream, half the core period each way, at the forwarded clock's pin
[[timing.port]]
name = "rec_*"
modes = ["g", "x"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "pin"

# APB
[[timing.port]]
name = "apb_p*"
modes = ["g", "x"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan, 40% of the scan period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS: one event per three core cycles in every saturation run
[[goal]]
figure = "bench_min_events_per_kcycle"
min = 333

# GOALS: the outline fixed at RTL freeze, 52% starting utilization at 1.6:1
# (die 2,254.56 x 1,417.50 um)
[[goal]]
figure = "die_area_um2"
max = 3195840
