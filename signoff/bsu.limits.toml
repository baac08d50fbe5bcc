# Windermere-BSU block: limits of the specification

kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop is judged at the slow corner, with the SRAM powers of the specification
[power]
corner = "SS"
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 2.5, fakeregfile_64x64 = 2.0 }

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Clocks, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# Match finder, west edge
[[timing.port]]
name = ["mf_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Entropy coder, east edge
[[timing.port]]
name = ["ec_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Configuration port, south edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Every port in scan shift, a fifth of the 10 ns tester period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_intake_seq_per_cycle"
min = 1.0

[[goal]]
figure = "bench_intake_lit_bytes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_release_seq_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_decision_cycles"
max = 2048

# Outline fixed at RTL freeze: 233.712 um by 304.560 um, from 52% utilization
# over the core less the keep-out, at a height of 1.3 times the width
[[goal]]
figure = "die_area_um2"
max = 71179.4
