# Top level (hqm): crossbar, AXI4-Lite registers and eight hqm_port partitions.
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top level alone.
cells = 32000

[limits]
# Half of the 3% static drop per rail; each partition takes the other half.
ir_drop_pct = 1.5

# Functional mode: core clock at 900 MHz, AXI4-Lite clock divided by two.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Ingress streams.
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Egress streams.
[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# AXI4-Lite slave, on axi_clk.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained workload and idle crossing, from the testbench's FIGURE lines.
[[goal]]
figure = "bench_ingress_cycles_per_header"
max = 2.0

[[goal]]
figure = "bench_egress_cycles_per_header"
max = 2.0

[[goal]]
figure = "bench_idle_latency_cycles"
max = 14

# Outline at RTL freeze: 1,204.848 x 200.61 um, a 6:1 die holding the eight
# partitions in one row under the crossbar strip.
[[goal]]
figure = "die_area_um2"
max = 241800
