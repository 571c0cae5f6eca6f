source flow/port/config.tcl
source flow/stage.tcl
set start [clock seconds]

# READ
read_db $results/cts.odb
read_corners [dict create slow $slow_libs fast $fast_libs]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# GLOBAL ROUTE
# Overflow stops the run here, before any repair, since the bank channels
# are where routing fails first. The router writes its own congestion
# report only where it overflows, so its table of demand by layer is kept
# as the report.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
file delete $results/congestion.rpt
set route_messages ""
set route_failed [catch {
    with_output_to_variable route_messages {
        global_route -verbose -congestion_report_file $results/overflow.rpt
    }
} route_error]
puts -nonewline $route_messages
set output [open $results/congestion.rpt w]
puts $output [string trim [lindex [regexp -inline {Final congestion report:.*?\n\n} $route_messages] 0]]
foreach line [split $route_messages "\n"] {
    if {[regexp {GRT-9011|GRT-9038|GRT-0018} $line]} {
        puts $output $line
    }
}
close $output
if {$route_failed} {
    error $route_error
}

# The router accepts demand over the adjusted capacity where real tracks
# are left, so the overflow in its table is judged here.
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_messages -> overflow]} {
    error "no congestion table in the global route's messages"
}
if {$overflow > 0} {
    error "global route overflows the adjusted capacity by $overflow tracks; see $results/congestion.rpt"
}
write_global_route_segments $results/global_route.segments
write_def $results/global_route.def
report_wire_length -global_route -summary
puts "global route done after [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
# Setup and hold again on the global routes, with scan_en freed as after
# the tree, and the routes of the changed nets redone.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
set_input_delay {*}$at_clk -min [expr {-$eg_ready_hold_margin}] [get_ports eg_ready]
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}$at_clk -min 0 [get_ports eg_ready]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/overflow.rpt
estimate_parasitics -global_routing
write_stage_report global_route
puts "repair on global routes done after [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The kit's technology LEF holds no antenna rules, so this is expected to
# find nothing; it stays so that a LEF with rules gets them repaired.
set antenna_nets [check_antennas -report_file $results/antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"

# FILL
# Fillers without metal only: the decap cells have M1 shapes, which wires
# already drawn do not keep clear of.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECK
drt::check_drc -output_file $results/route_check.rpt
set markers 0
set input [open $results/route_check.rpt]
foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $input
puts "router check: $markers markers"
source tools/hooks/route_check.tcl

# SAVE
write_db $results/route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
write_stage_report route
report_wire_length -detailed_route -summary
puts "routing done after [expr {[clock seconds] - $start}] s"

if {$markers || $wiring_faults || ![design_is_routed]} {
    error "the routed design has $markers rule markers and $wiring_faults wiring faults"
}
