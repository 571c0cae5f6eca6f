# Port partition (hqm_port), hardened once and placed eight times.
kind = "block"
kit = "asap7"

# Twice the planned 20,000 cells.
cells = 40000

[limits]
# Half of the 3% static drop per rail; the top takes the other half.
ir_drop_pct = 1.5

# Functional mode: core clock at 900 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Outline at RTL freeze: 136.728 x 144.72 um, the core holding the cells and
# the five macros at 52% utilization.
[[goal]]
figure = "die_area_um2"
max = 19800
