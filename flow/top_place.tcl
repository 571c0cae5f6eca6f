source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top_scan.tcl]
source [file join [file dirname [info script]] top procs.tcl]
set_thread_count $thread_count
set start [clock seconds]

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
foreach lib $slow_libs {
  read_liberty $lib
}
set partition_timed [file exists $partition_lib]
if {$partition_timed} {
  read_liberty $partition_lib
}
read_db $results_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The strip is far from full, so repairs may spend area on speed.
source tools/hooks/top_place_settings.tcl

# SCAN FLOPS
scan_swap $block scan_en
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# GUIDES OFF
# The guides steer global placement only. Repair buffers join no group and would be
# kept out of every guide, so the groups go before repair and legalization.
set guides {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set members [lmap inst [$group getInsts] {$inst getName}]
  dict set guides [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# The top's own chains use scan ports 0 to top_scan_chains - 1.
set chains [scan_stitch $block $scan_chain_max $top_scan_chains $scan_band]
if {[lindex $chains 0 1] ne "axi_clk"} {
  error "scan port 0 carries the [lindex $chains 0 1] chain, but the constraints time it against axi_clk"
}
global_connect

# LANES
source [file join [file dirname [info script]] top_lanes.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalization moves the buffers that repair left over the partitions into the strip,
# which can cost the long lanes a few stages, so setup is repaired once more.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_macros_and_supplies $block $partition_master

# SAVE
write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
set place_seconds [expr {[clock seconds] - $start}]

# REPORTS
set reports $results_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_tns > $reports/place_tns.rpt
report_wns >> $reports/place_tns.rpt
report_worst_slack -max >> $reports/place_tns.rpt
report_worst_slack -min >> $reports/place_tns.rpt

# Lanes from the far streams to the end partitions, taps and the register bus.
proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}
set lane_report $reports/place_lanes.rpt
file delete $lane_report
foreach {label from to} {
  "lane, stream 3 to tap 0" {g_ingress\[3\].*} {u_xbar.g_tap\[0\].*}
  "lane, stream 0 to tap 7" {g_ingress\[0\].*} {u_xbar.g_tap\[7\].*}
  "register bus, root to stage 0" {u_regbus.bus_*} {u_regbus.g_stage\[0\].*}
  "register bus, stage 6 to stage 7" {u_regbus.g_stage\[6\].*} {u_regbus.g_stage\[7\].*}
  "register bus, stage 7 to stage 6" {u_regbus.g_stage\[7\].*} {u_regbus.g_stage\[6\].*}
  "register bus, stage 0 to root" {u_regbus.g_stage\[0\].*} {u_regbus.response_*}
} {
  set from_pins [flop_pins $block $from CLK]
  set to_pins [flop_pins $block $to D]
  note $lane_report "# $label: [llength $from_pins] from, [llength $to_pins] to"
  if {[llength $from_pins] > 0 && [llength $to_pins] > 0} {
    report_checks -path_delay max -from $from_pins -to $to_pins -format full -digits 1 >> $lane_report
  }
}

# Paths into the partitions end at their inputs, which are timed only where a
# partition view was read; without one the arrival is held to the partition's budget by eye.
foreach index {0 7} {
  foreach pins [list "u_port$index/xin_*" "u_port$index/rb_*"] {
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    note $lane_report "# into $pins: [llength $inputs] pins"
    if {[llength $inputs] > 0} {
      report_checks -path_delay max -to $inputs -unconstrained -group_path_count 1000 -format end -digits 1 >> $lane_report
    }
  }
}
check_setup -verbose > $reports/place_check_setup.rpt

# Members of each guide that legalization and repair left outside its box.
set guide_report [open $reports/place_guides.rpt w]
dict for {name guide} $guides {
  lassign $guide x0 y0 x1 y1 members
  set outside 0
  set present 0
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      continue
    }
    incr present
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      incr outside
    }
  }
  puts $guide_report [format "%-10s %5d members %4d outside" $name $present $outside]
}
close $guide_report

# CONGESTION
# A global route gives the strip's congestion. It is kept out of place.odb.
file delete $reports/place_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
set core [$block getCoreArea]
set partition_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
report_strip_cuts $block $reports/place_strip_cuts.rpt [ord::dbu_to_microns $partition_top] \
  [ord::dbu_to_microns [$core yMax]] [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]] $cut_step

# SUMMARY
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set summary [open $reports/place_summary.txt w]
puts $summary "partition_liberty $partition_timed"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $summary "scan_chains [llength $chains]"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary "place_seconds $place_seconds"
puts $summary "total_seconds [expr {[clock seconds] - $start}]"
close $summary
