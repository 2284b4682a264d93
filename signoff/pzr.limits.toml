# Warkworth-PZR block limits, from the specification (requirements sections 2 to 4).
# The outline, fixed at RTL freeze, stands as a goal on die_area_um2.

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 cells; this value is a ceiling at twice that, because
# synthesis settings alone move the count by half
cells = 62000

# core_clk and axi_clk come from the chip's clock unit, synchronous 2:1
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode: core clock 120.24 MHz, AXI4-Lite clock 60.12 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.6334
uncertainty_ns = [0.05, 0.5]

# scan shift: both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# link data and link_start, west edge (the link receivers abut)
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.7]

# trigger word, east edge (the serializer is farther away)
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20

# AXI4-Lite, south edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# domain resets from the chip's reset unit, south edge
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 6.7]

# scan, south edge, in both modes; every other port is held to the tester's budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# outline of release 5.0, about 3:2, from 52% starting utilization: the 312,101 um2 of standard cells that the
# RTL with the memory test synthesizes to, in the area left free by the banks, their halos and the keep-out
# (1,403,662 um2 taken), within about half a point
[[goal]]
figure = "die_area_um2"
min = 1998100
max = 2009700

# throughput: one crossing every three core cycles, in every run
[[goal]]
figure = "bench_max_interval_cycles_max"
max = 3

[[goal]]
figure = "bench_min_interval_cycles_min"
min = 3

# latency: at most 18 core cycles from the first bank read, the same for every crossing
[[goal]]
figure = "bench_max_latency_cycles_max"
max = 18

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles_max - bench_min_latency_cycles_min"
max = 0

# the sustained workload streams at least 2,000 crossings
[[goal]]
figure = "bench_crossings"
min = 2000
