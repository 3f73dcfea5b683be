# Grodno-PIMC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the estimate of 31,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0                  # crossings and asynchronous inputs

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# Port budgets, functional mode
[[timing.port]]
name = "rx1_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rx2_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Port budgets, scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Latency and throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_ref_latency_cycles"
max = 25

[[goal]]
figure = "bench_output_msps"
min = 7.675

# Outline fixed at RTL freeze: the 3:2 rectangle of 3369.60 x 2245.32 um whose
# L (north-east quarter removed) holds the frozen netlist at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7565831
