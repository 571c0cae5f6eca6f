source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top procs.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
set_thread_count $thread_count
set results $results_dir
set start [clock seconds]

# READ
# Hold is repaired at the fast corner too, with the partition's fast view.
read_db $results_dir/place.odb
set block [ord::get_db_block]
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set partition_fast_lib [string map {_slow.lib _fast.lib} $partition_lib]
read_corners [dict create slow [concat $slow_libs [list $partition_lib]] fast [concat $fast_libs [list $partition_fast_lib]]]
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set partition_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

# REGISTER-BUS STAGES
# Each stage's registers are drawn west, towards the stage before, and lie
# stacked one a row along the west edge of their placement guide, with the
# gates that feed them alone, where the lanes cross the power grid's via
# stacks too. They are fanned out over stage_columns columns,
# stage_column_step apart, each with the two levels of gates before it.
set stage_columns 8
set stage_column_step [ord::microns_to_dbu 2.0]
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regbus\.g_stage\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index] &&
      [[$inst getMaster] isSequential]} {
    dict lappend stages $index [list $inst {*}[$inst getLocation]]
  }
}
proc move_with_cone {inst dx depth} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] $y
  if {$depth == 0} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![$driver_inst isBlock] && ![[$driver_inst getMaster] isSequential]} {
      move_with_cone $driver_inst $dx [expr {$depth - 1}]
    }
  }
}
dict for {index registers} $stages {
  set column 0
  foreach register [lsort -integer -index 2 $registers] {
    move_with_cone [lindex $register 0] [expr {($column % $stage_columns) * $stage_column_step}] 2
    incr column
  }
}
detailed_placement

# PORT BUFFERS
# Every switching port meets a buffer alone. The egress ports' buffers stand
# in the band under their partition.
buffer_ports
detailed_placement

# CLOCK TREES
# The partitions' clock pins carry their insertion delay in the slow view,
# and the tree builder taps them that much earlier, so that the taps, credit
# and register-bus registers beside each partition see clk with its own
# registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
puts "clock trees built after [expr {[clock seconds] - $start}] s"

# AXI CLOCK DELAY
# The partitions' insertion delay puts clk at the top's registers about
# 500 ps after its port, while the small axi_clk tree ends near 80 ps. The
# two ports are aligned outside, so every path between the domains would
# need that difference in hold cells. A chain of the tree's own buffers at
# the root of axi_clk brings its mean arrival to within half a buffer of
# clk's. The kit's delay cells did it in 6 cells, but came out 60 to 80 ps
# early at the fast corner, against 30 to 50 ps for the buffers.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set clock_delay_cell BUFx4_ASAP7_75t_L
set axi_clock_net [[$block findBTerm axi_clk] getNet]
estimate_parasitics -placement
set difference [expr {[mean_register_arrival clk] - [mean_register_arrival axi_clk]}]
set step $difference
set delay_cells 0
while {$difference > $step / 2 && $delay_cells < 40} {
  insert_buffer -net [$axi_clock_net getName] -buffer_cell $clock_delay_cell \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr delay_cells
  estimate_parasitics -placement
  set left [expr {[mean_register_arrival clk] - [mean_register_arrival axi_clk]}]
  set step [expr {$difference - $left}]
  set difference $left
}
puts [format "axi_clk delayed by %d cells, %.1f ps short of clk" $delay_cells $difference]
detailed_placement

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the trees
# have now set.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# SCAN CHAIN ORDER
order_scan_chains $block $results_dir/scan_chains_cts.txt
estimate_parasitics -placement

# TIMING REPAIR
# Setup only. Hold is repaired once, on the global routes: the routed clock
# nets arrive 55 to 80 ps later at FF than the placement estimate has them,
# unevenly over the die and not at all on the short axi_clk tree. A hold
# repair here added 3,300 buffers and the global routes then needed 5,000
# more, against 6,000 in all with hold repaired on the global routes alone.
# scan_en is held at 0 during the setup repair: freed, its functional
# budget from the north edge to every flop of the die asked for 33,000
# resized cells and 900 buffers.
set setup_margin_tree 20
repair_timing -setup -setup_margin $setup_margin_tree
unset_case_analysis [get_ports scan_en]

# Slew and load are repaired here only, with a margin for the detours of
# the routes, since a second repair on the global routes costs the lanes
# their slack.
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
puts "timing repaired after [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
# The power grid's stacked vias from the M2 rails up to each M5 strap take
# M3 and M4 tracks on every row, and cells placed under them leave the
# lanes too few tracks across these columns. Cells are kept off a band
# along each strap in the strip while they are legalized; the bands are
# taken out again, since taps and endcaps stand in some of them.
set strap_keepout [ord::microns_to_dbu 0.6]
set strap_bands {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMax] <= $partition_top} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend strap_bands [odb::dbBlockage_create $block [expr {$x - $strap_keepout}] $partition_top \
        [expr {$x + $strap_keepout}] [[$block getCoreArea] yMax]]
    }
  }
}
detailed_placement
foreach band $strap_bands {
  odb::dbBlockage_destroy $band
}
optimize_mirroring
check_placement -verbose
global_connect
check_macros_and_supplies $block $partition_master

# SAVE
write_db $results_dir/cts.odb

# REPORTS
set reports $results_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
write_stage_report cts
file rename -force $results_dir/cts_timing.rpt $reports/cts_timing.rpt

# Clock at each partition against its neighbours in the strip: the pin's
# arrival plus the slow view's insertion delay at the pin's slew should sit
# near the arrival at the tap, credit and register-bus registers of the
# same slice.
set view [open $partition_lib]
set view_text [read $view]
close $view
regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $view_text -> template insertion_values
regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $view_text -> insertion_slews
set insertion_slews [split $insertion_slews ,]
set insertion_values [split $insertion_values ,]
set balance [open $reports/cts_balance.rpt w]
puts $balance [format "%-8s %8s %8s %10s %8s %8s %5s" slice pin_ps slew_ps internal_ps reg_min reg_max regs]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  regexp {([0-9]+)$} $name -> index
  set pin [get_pins $name/clk]
  set slew [get_property $pin slew_max_rise]
  set internal [lindex $insertion_values end]
  for {set point 1} {$point < [llength $insertion_slews]} {incr point} {
    set x0 [lindex $insertion_slews [expr {$point - 1}]]
    set x1 [lindex $insertion_slews $point]
    if {$slew <= $x1} {
      set y0 [lindex $insertion_values [expr {$point - 1}]]
      set y1 [lindex $insertion_values $point]
      set internal [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
      break
    }
  }
  set arrivals {}
  foreach pattern [list [format $tap_pattern $index] [format $regbus_pattern $index]] {
    foreach clock_pin [flop_pins $block $pattern CLK] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set pin_arrival [get_property $pin arrival_max_rise]
  puts $balance [format "%-8s %8.1f %8.1f %10.1f %8.1f %8.1f %5d" $name $pin_arrival $slew \
    [expr {$pin_arrival + $internal}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
close $balance
report_clock_latency -include_internal_latency >> $reports/cts_balance.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
foreach index {0 7} {
  report_checks -path_delay min -to [get_pins u_port$index/xin_*] -format full_clock_expanded -digits 1 \
    >> $reports/cts_partition_hold.rpt
  report_checks -path_delay min -corner fast -to [get_pins u_port$index/xin_*] -format full_clock_expanded -digits 1 \
    >> $reports/cts_partition_hold.rpt
}
puts "clock tree stage done after [expr {[clock seconds] - $start}] s"
