source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top procs.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
set results $results_dir
set reports $results_dir/reports
set start [clock seconds]

# READ
# The routed database with its extracted parasitics, so that the repairs see
# the detours of the real wires.
read_db $results_dir/route.odb
set block [ord::get_db_block]
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set partition_fast_lib [string map {_slow.lib _fast.lib} $partition_lib]
read_corners [dict create slow [concat $slow_libs [list $partition_lib]] fast [concat $fast_libs [list $partition_fast_lib]]]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/route.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SLEW AND LOAD
# Each net that breaks a slew or capacitance limit on its routed wires gets a
# strong buffer halfway from its driver to the load that breaks it. A general
# repair_design here buffered 3,500 nets over the partitions and cost the
# lanes 190 ps. One beside the driver left 3 of 13 pins over the limit.
remove_fillers
global_route -start_incremental
with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -violators
}
set limit_nets [dict create]
foreach line [split $limit_report "\n"] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $limit_nets $net_name]} {
    dict set limit_nets $net_name [sta::sta_to_db_pin $pin]
  }
}
set eco_buffer BUFx12f_ASAP7_75t_R
dict for {net_name load} $limit_nets {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net $net_name over a limit has no driving cell"
  }
  set from [$driver getBBox]
  set to [$load getBBox]
  set location [list [ord::dbu_to_microns [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]] \
    [ord::dbu_to_microns [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]]
  # A lane net that the flow fixed in place is buffered like any other here.
  if {[[$block findNet $net_name] isDoNotTouch]} {
    unset_dont_touch [get_nets $net_name]
    unset_dont_touch [get_cells [[$driver getInst] getName]]
  }
  insert_buffer -net $net_name -buffer_cell $eco_buffer -location $location -buffer_name eco_limit -net_name eco_limit
}
puts "eco: [dict size $limit_nets] nets over a slew or capacitance limit buffered"

# HOLD
# Only the ends that miss, with the delay cells and scan_en freed as in the
# earlier stages.
unset_case_analysis [get_ports scan_en]
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
source tools/hooks/hold_repair.tcl
repair_hold_misses 0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, moved or resized, [dict size $changed_nets] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_overflow.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECK
drt::check_drc -output_file $reports/eco_check.rpt
set markers 0
set input [open $reports/eco_check.rpt]
foreach line [split [read $input] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $input
set routed [design_is_routed]
puts "router check: $markers markers, routed $routed"

# SAVE
write_db $results_dir/eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/eco.spef
}
write_stage_report eco
file rename -force $results_dir/eco_timing.rpt $reports/eco_timing.rpt
puts "eco done after [expr {[clock seconds] - $start}] s"

if {$markers || !$routed} {
  error "the design after the ECO has $markers rule markers or open nets"
}
