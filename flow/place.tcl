source flow/port/config.tcl
source flow/scan.tcl
set start [clock seconds]

# READ
read_db $results/floorplan.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# CONSTRAINTS
# Any message while the constraints are read stops the run, so that a name
# or an exception that matches nothing is never passed over.
with_output_to_variable sdc_messages {
    read_sdc $sdc_file
}
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR)} $sdc_messages]} {
    error "the constraints in $sdc_file do not read cleanly"
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# SCAN FLOPS
swap_scan_flops $scan_twins
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
puts "global placement done after [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
set chains [stitch_scan_chains $max_chain_length $results/scan_chains.txt]
place_scan_pins $chains $pin_hor_layer $pin_ver_layer

# CONSTRAINT COVERAGE
with_output_to_variable setup_messages {
    check_setup -verbose
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
    error "check_setup found unconstrained or unclocked paths"
}

# REPAIR
# The repair leaves nets under case analysis alone, so scan_en is freed for
# it and held at 0 again afterwards, to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins are unconnected"
}

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells [list $tap_master] $results/place.v

# REPORTS
estimate_parasitics -placement
set report $results/place_timing.rpt
with_output_to_variable timing {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew input_pins}
    report_checks -path_delay min
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
append timing "Worst paths:\n"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    set startpoint [get_property $path_end startpoint]
    set levels 0
    foreach pin [[$path_end path] pins] {
        if {$pin eq $startpoint} {
            break
        }
        if {[$pin is_driver]} {
            incr levels
        }
    }
    append timing [format "%8.1f ps  %2d levels  %s -> %s\n" [get_property $path_end slack] $levels \
        [get_full_name $startpoint] [get_full_name [get_property $path_end endpoint]]]
}
set macros [concat [get_cells -filter "ref_name == $header_master" *] [get_cells -filter "ref_name == $descriptor_master" *]]
with_output_to_variable macro_paths {
    puts "Into the macros:"
    report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -group_path_count 3 -format end
    puts "Out of the macros:"
    report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -group_path_count 3 -format end
}
append timing $macro_paths
set dbu [$block getDefUnits]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
append timing [format "\nUtilization %.2f%% (cells, taps and macros over a core of %.0f um2)\n" \
    [expr {100.0 * $used * $dbu * $dbu / [$core dx] / [$core dy]}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
append timing [format "SLVT %d of %d cells (%.1f%%)\n" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set output [open $report w]
puts $output $timing
close $output
puts $timing
puts "placement done after [expr {[clock seconds] - $start}] s"
