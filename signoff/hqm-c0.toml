include = "signoff/hqm.limits.toml"
design = "designs/hqm-c0.json"
related_clocks = [["clk", "axi_clk"]]

# The metal-only change of the top on the B0 top (the A0 top's layout), with the C0 partition's views
# and layout.
[files]
synth = "build/c0/hqm/synth.v"
def = "build/c0/hqm/final.def"
gds = "build/c0/hqm/final.gds"

[frozen]
start = "build/hqm/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/hqm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqm.shift.sdc"]

# The specification's stream and AXI budgets hold in shift mode too.
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egr*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

# Each reset comes from the chip's reset logic beside the interface of its clock.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 1.111]

# Scan ports take 40% of the functional period; shift mode gives them more.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "hqm_port"
lef = "build/c0/hqm_port/views/hqm_port.lef"
gds = "build/c0/hqm_port/final.gds"
lib = { slow = "build/c0/hqm_port/views/hqm_port_slow.lib", typical = "build/c0/hqm_port/views/hqm_port_typical.lib", fast = "build/c0/hqm_port/views/hqm_port_fast.lib" }
report = "build/signoff/hqm_port-c0/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# A header is exactly two words, so the ingress counts words and only checks last
# against that count by assertion.
[[allow]]
what = "unread_input"
names = ["ing0_last", "ing1_last", "ing2_last", "ing3_last"]
reason = "a header is exactly two words and the word count marks word 1; last is checked against it by assertion"

# Registers are 32 bits wide and word aligned.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the low two bits of the AXI4-Lite byte address are ignored, as the interface specifies"
