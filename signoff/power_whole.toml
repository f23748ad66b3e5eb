# The whole workload run, almost all of it without traffic

# 20% below release 1.0.1's 41.80 mW, taken by the same method
[[goal]]
figure = "power_mw"
max = 33.4
