source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top procs.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
set reports $results_dir/reports
file mkdir $reports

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
# The first global route of the routing stage, with its own overflow report.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set overflow_file $reports/strip_map_overflow.rpt
file delete $overflow_file
with_output_to_variable route_messages {
  global_route -verbose -allow_congestion -congestion_report_file $overflow_file
}
puts -nonewline $route_messages

# An empty report where the router wrote none, so that the picture always
# has one to read.
if {![file exists $overflow_file]} {
  close [open $overflow_file w]
}

# OVERFLOW BY LAYER
set summary {}
set table [lindex [regexp -inline {Final congestion report:.*?\n\n} $route_messages] 0]
foreach line [split $table "\n"] {
  if {[regexp {^(M\d+)\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer usage overflow]} {
    lappend summary [format "overflow %s: %5d tracks, %6.2f%% of the layer in use" $layer $overflow $usage]
  }
}
if {$summary eq {}} {
  error "no congestion table in the router's messages"
}
foreach line [split $route_messages "\n"] {
  if {[regexp -nocase {tightest} $line]} {
    lappend summary [string trim $line]
  }
}

# PARTITIONS
set partitions {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax]]
    set partition_top [expr {max($partition_top, [$box yMax])}]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# GCELLS OF THE STRIP
# Rows that start at or above the partitions' top edge, on the horizontal
# layers of the signal routes. Capacity is the layer's raw track count.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set strip_layers {}
foreach name {M2 M4 M6} {
  lappend strip_layers [$tech findLayer $name]
}
set output [open $reports/strip_map_gcells.txt w]
puts $output [format "partition_top %.3f" [ord::dbu_to_microns $partition_top]]
foreach partition $partitions {
  lassign $partition x_low x_high
  puts $output [format "partition %.3f %.3f" [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
}
set header "column row x y"
foreach layer $strip_layers {
  append header " capacity_[$layer getName] usage_[$layer getName]"
}
puts $output $header
set gcells 0
for {set row 0} {$row < [llength $rows]} {incr row} {
  set y [lindex $rows $row]
  if {$y < $partition_top} {
    continue
  }
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set line [format "%d %d %.3f %.3f" $column $row [ord::dbu_to_microns [lindex $columns $column]] [ord::dbu_to_microns $y]]
    foreach layer $strip_layers {
      append line " [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]"
    }
    puts $output $line
    incr gcells
  }
}
close $output
if {$gcells == 0} {
  error "no gcell row starts above the partitions' top edge"
}
lappend summary [format "%d gcells of the strip above %.3f um, %d partitions" $gcells \
  [ord::dbu_to_microns $partition_top] [llength $partitions]]

# SUMMARY
set output [open $reports/strip_map_summary.txt w]
puts $output [join $summary "\n"]
close $output
puts [join $summary "\n"]
