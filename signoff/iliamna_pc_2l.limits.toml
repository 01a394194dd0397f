# Iliamna-PC two-lane derivative, flat block on IHP SG13G2.
# The specification's part of the sign-off configuration.

kind = "block"
kit = "ihp-sg13g2"

# trial synthesis at two lanes gave about 42,400 cells; twice that as the ceiling
cells = 85000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one clock pin; functional at 133.3 MHz, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# sample stream from the down-converter, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# result stream and its ready, toward the detector, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 30

# status and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# one sample in and one 16-channel vector out every eight cycles (16.67 MSa/s)
[[goal]]
figure = "bench_msps"
min = 16.6

# processing latency, stalls excluded
[[goal]]
figure = "bench_max_latency_cycles"
max = 28

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at the derivative's first synthesis, 1749 x 1166 um (3:2, 54% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 2039350
