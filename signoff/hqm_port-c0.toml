include = "signoff/hqm_port.limits.toml"
design = "designs/hqm_port-c0.json"

# The C0 RTL resynthesized, and the metal-only change on the routed B0 partition.
[files]
synth = "build/c0/hqm_port/synth.v"
def = "build/c0/hqm_port/final.def"
gds = "build/c0/hqm_port/final.gds"

[frozen]
start = "build/b0/hqm_port/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# A metal-only change: spares are wired, nothing is added, removed or moved.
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
sdc = ["constraints/hqm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqm_port.shift.sdc"]

# Boundary budgets of the partition: both sides are registered, and the
# crossbar tap and the register-bus stage sit next to it in the strip.
[[timing.port]]
name = "xin_*"
input_ns = [0.020, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "rb_*"
input_ns = [0.020, 0.667]
output_ns = [0.0, 0.667]

# The top's egress budget plus the short wire from the partition edge to the die edge.
[[timing.port]]
name = "eg_*"
input_ns = [0.0, 0.484]
output_ns = [0.0, 0.484]

# The core reset comes from the top's reset pipeline in the strip, like the register bus.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.667]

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

# Register write data above each 9-bit field of CLASS_CFG is reserved and reads 0.
[[allow]]
what = "unread_input"
names = ["rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "reserved bits 15:9 and 31:25 of CLASS_CFG, the only writable register"
