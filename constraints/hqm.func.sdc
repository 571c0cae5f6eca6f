set_cmd_units -time ps -capacitance fF

# CLK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI_CLK
# axi_clk is clk divided by two outside the block, with rising edges aligned, so the two clocks are
# synchronous and every path between them is timed. No false path or clock group is wanted.
create_clock -name axi_clk -period 2222 [get_ports axi_clk]
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Between the clocks
# The two clock ports may arrive up to 10 ps apart at integration, so these paths carry 10 ps more.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 43
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 18
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 43
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 18

# MODE
# Functional mode holds scan shift off, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The views step sets port_drivers to 0, so that the timing model holds no driver delay in its arcs.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_axi_clk [at_mean_arrival axi_clk]

# Ingress streams and core reset
# rst_n comes from the chip's reset logic beside the ingress pipes and takes their budget.
set ingress_inputs [get_ports -filter "direction == input" {rst_n ing*}]
set_input_delay {*}$at_clk -max 500 $ingress_inputs
set_input_delay {*}$at_clk -min 0 $ingress_inputs
set ingress_outputs [get_ports -filter "direction == output" ing*]
set_output_delay {*}$at_clk -max 500 $ingress_outputs
set_output_delay {*}$at_clk -min 0 $ingress_outputs

# Egress streams
set egress_inputs [get_ports -filter "direction == input" egr*]
set_input_delay {*}$at_clk -max 444 $egress_inputs
set_input_delay {*}$at_clk -min 0 $egress_inputs
set egress_outputs [get_ports -filter "direction == output" egr*]
set_output_delay {*}$at_clk -max 444 $egress_outputs
set_output_delay {*}$at_clk -min 0 $egress_outputs

# AXI4-Lite slave and its reset
set axi_inputs [get_ports -filter "direction == input" {axi_rst_n s_axi_*}]
set_input_delay {*}$at_axi_clk -max 1111 $axi_inputs
set_input_delay {*}$at_axi_clk -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$at_axi_clk -max 1111 $axi_outputs
set_output_delay {*}$at_axi_clk -min 0 $axi_outputs

# Scan
# 40% of the period outside, as in shift mode. Port 0 carries the chain of axi_clk, since the flow gives
# the chains their ports in clock name order, and is timed against axi_clk. Timed against clk, its
# output took hold delay for the early fast-corner arrival of axi_clk and then missed setup by 68 ps.
set clock_scan_inputs [get_ports scan_en]
set clock_scan_outputs {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend clock_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend clock_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$at_clk -max 444 $clock_scan_inputs
set_input_delay {*}$at_clk -min 0 $clock_scan_inputs
set_output_delay {*}$at_clk -max 444 $clock_scan_outputs
set_output_delay {*}$at_clk -min 0 $clock_scan_outputs
set axi_scan_input [get_ports {scan_in[0]}]
set_input_delay {*}$at_axi_clk -max 444 $axi_scan_input
set_input_delay {*}$at_axi_clk -min 0 $axi_scan_input
set axi_scan_output [get_ports {scan_out[0]}]
set_output_delay {*}$at_axi_clk -max 444 $axi_scan_output
set_output_delay {*}$at_axi_clk -min 0 $axi_scan_output
