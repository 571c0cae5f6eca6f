source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top procs.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
set results $results_dir
set reports $results_dir/reports
file mkdir $reports
set start [clock seconds]

# READ
read_db $results_dir/cts.odb
set block [ord::get_db_block]
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set partition_fast_lib [string map {_slow.lib _fast.lib} $partition_lib]
read_corners [dict create slow [concat $slow_libs [list $partition_lib]] fast [concat $fast_libs [list $partition_fast_lib]]]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The lanes and the register bus cross a column of the power grid's stacked
# vias every 10.8 um, where M4 loses a fifth of its tracks. A few hundred
# of these crossings stay one track over the kit's derated capacity,
# whatever the derate, and the detailed router closes them, so the route is
# accepted with that overflow and judged by the router's check at the end.
# The overflow is written to route_congestion.rpt.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file delete $reports/route_overflow.rpt
set route_messages ""
set route_failed [catch {
  with_output_to_variable route_messages {
    global_route -verbose -allow_congestion -congestion_report_file $reports/route_overflow.rpt
  }
} route_error]
puts -nonewline $route_messages
set output [open $reports/route_congestion.rpt w]
puts $output [string trim [lindex [regexp -inline {Final congestion report:.*?\n\n} $route_messages] 0]]
foreach line [split $route_messages "\n"] {
  if {[regexp -nocase {overflow|wirelength|tightest} $line]} {
    puts $output $line
  }
}
close $output
if {$route_failed} {
  error $route_error
}
set core [$block getCoreArea]
set partition_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
report_strip_cuts $block $reports/route_strip_cuts.rpt [ord::dbu_to_microns $partition_top] \
  [ord::dbu_to_microns [$core yMax]] [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]] $cut_step
puts "global route done after [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
# Setup again and hold for the first time on the global routes, with
# scan_en freed for the hold repair, and the routes of the changed nets
# redone. Setup is repaired without threshold swaps: with them, 13,000
# cells of paths that met were resized here and SLVT rose from 4.5% to
# 12.8%. Each ingress input needs 35 to 50 ps of hold delay at FF, most
# of it the 5% OCV on the 270 ps of clock latency. The kit's delay cells
# are freed for the hold repair: plain buffers took 9,400 cells, ran into
# the repair's cap and cost 170 ps of setup. Design rules were repaired
# after the tree: a second pass here sharpened the edges of 13,000 nets
# near the partitions with 24,500 buffers and cost the lanes 500 ps.
set route_setup_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
unset_case_analysis [get_ports scan_en]
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
source tools/hooks/hold_repair.tcl
repair_hold_misses $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/route_overflow.rpt
estimate_parasitics -global_routing
write_stage_report global_route
file rename -force $results_dir/global_route_timing.rpt $reports/global_route_timing.rpt
puts "repair on global routes done after [expr {[clock seconds] - $start}] s"

# ANTENNAS
# The kit's technology LEF holds no antenna rules, so nothing is expected
# here; a LEF with rules gets them repaired.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"

# REPAIR ON ROUTES
# The global routes' estimate of the lanes was 500 ps off their placement
# estimate, so timing, slew and load are repaired again on extracted routes.
# Each round is routed and extracted again, late long nets are first moved
# to faster layers, and a round that loses is taken back. scan_en stays held:
# the shift paths had their hold repair on the global routes.
set routed_setup_margin 10
set routed_hold_margin 5
set routed_route_seconds 2400
source tools/hooks/routed_repair.tcl
puts "repair on routes done after [expr {[clock seconds] - $start}] s"

# FILL
# Fillers without metal only, since decap cells have M1 shapes that the
# wires already drawn do not keep clear of.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECK
drt::check_drc -output_file $reports/route_check.rpt
set markers 0
set input [open $reports/route_check.rpt]
foreach line [split [read $input] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $input
set routed [design_is_routed]
puts "router check: $markers markers, routed $routed"

# SAVE
write_db $results_dir/route.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/route.spef
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/route.spef
}
write_stage_report route
file rename -force $results_dir/route_timing.rpt $reports/route_timing.rpt
report_wire_length -detailed_route -summary
puts "routing done after [expr {[clock seconds] - $start}] s"

if {$markers || !$routed} {
  error "the routed design has $markers rule markers or open nets"
}
