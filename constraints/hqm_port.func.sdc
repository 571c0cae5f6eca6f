set_cmd_units -time ps -capacitance fF

# CLK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
# The views step sets port_drivers to 0, so that the timing model holds no driver delay in its arcs.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Crossbar tap, register bus and reset
# Both sides are registered and the top's stages sit in the strip above, so 60% of the period is left outside.
set strip_inputs [get_ports -filter "direction == input" {rst_n xin_* rb_*}]
set_input_delay {*}$at_clk -max 667 $strip_inputs
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
# The strip drives these from registers through one or two inverters. In the routed top the earliest
# arrives as late as 39.7 ps of input delay would have it at FF; half of that is taken here.
set_input_delay {*}$at_clk -min 20 [get_ports -filter "direction == input" {xin_* rb_*}]
set strip_outputs [get_ports -filter "direction == output" {xin_* rb_*}]
set_output_delay {*}$at_clk -max 667 $strip_outputs
set_output_delay {*}$at_clk -min 0 $strip_outputs

# Egress
# The top's 444 ps plus 40 ps of top wire from the south edge to the die edge.
set egress_outputs [get_ports -filter "direction == output" eg_*]
set_output_delay {*}$at_clk -max 484 $egress_outputs
set_output_delay {*}$at_clk -min 0 $egress_outputs
# eg_ready is not registered at the boundary: it loads the egress output register and moves the FIFO read
# pointer in the same cycle, so its path crosses the partition and it takes the egress figure.
set_input_delay {*}$at_clk -max 484 [get_ports eg_ready]
set_input_delay {*}$at_clk -min 0 [get_ports eg_ready]

# Scan
# 40% of the period outside, as in shift mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$at_clk -max 444 $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max 444 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
