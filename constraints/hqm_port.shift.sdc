set_cmd_units -time ps -capacitance fF

# CLK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# The functional budgets in ps, so that no port is left without a delay while shifting.
set strip_inputs [get_ports -filter "direction == input" {rst_n xin_* rb_*}]
set_input_delay {*}$at_clk -max 667 $strip_inputs
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_clk -min 20 [get_ports -filter "direction == input" {xin_* rb_*}]
set strip_outputs [get_ports -filter "direction == output" {xin_* rb_*}]
set_output_delay {*}$at_clk -max 667 $strip_outputs
set_output_delay {*}$at_clk -min 0 $strip_outputs

# Egress
set egress_outputs [get_ports -filter "direction == output" eg_*]
set_output_delay {*}$at_clk -max 484 $egress_outputs
set_output_delay {*}$at_clk -min 0 $egress_outputs
set_input_delay {*}$at_clk -max 484 [get_ports eg_ready]
set_input_delay {*}$at_clk -min 0 [get_ports eg_ready]

# Scan
# 40% of the shift period outside, for the tester and the top's wiring.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$at_clk -max 4000 $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max 4000 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
