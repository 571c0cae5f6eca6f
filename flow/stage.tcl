# CONSTRAINTS
# Any message while the constraints are read stops the run, so that a name
# or an exception that matches nothing is never passed over. STA-1122 is let
# through: the kit's fast RVT library gives XOR and XNOR one arc more than
# the slow one, and the timer says so at its first update, which the port
# budgets start once the tree is built.
proc read_constraints {file} {
    with_output_to_variable messages {
        uplevel #0 [list source $file]
    }
    puts -nonewline $messages
    set messages [regsub -all -line {^\[WARNING STA-1122\].*$} $messages ""]
    if {[regexp {\[(WARNING|ERROR)} $messages]} {
        error "the constraints in $file do not read cleanly"
    }
}

# LIBRARIES
proc read_corners {corners} {
    set ::corner_names [dict keys $corners]
    define_corners {*}$::corner_names
    dict for {corner libs} $corners {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# STAGE REPORT
# Slack at each corner, the worst paths with their depth, the clock tree
# and the area, written to RESULTS/STAGE_timing.rpt and the log.
proc write_stage_report {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    with_output_to_variable text {
        foreach name $::corner_names {
            puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $name \
                [worst_slack -corner $name -max] [total_negative_slack -corner $name -max] \
                [worst_slack -corner $name -min] [total_negative_slack -corner $name -min]]
        }
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_clock_skew
        report_clock_skew -hold
        foreach name $::corner_names {
            puts "Corner $name"
            report_clock_latency -include_internal_latency -corner $name
        }
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        report_checks -path_delay max -fields {fanout cap slew input_pins}
        report_checks -path_delay min -corner fast -fields {slew input_pins}
    }

    append text "Worst paths:\n"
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
        append text [format "%8.1f ps  %2d levels  %s -> %s\n" [get_property $path_end slack] $levels \
            [get_full_name $startpoint] [get_full_name [get_property $path_end endpoint]]]
    }

    set used 0.0
    set cells 0
    set slvt 0
    set buffers 0
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match {BUFx*} [$master getName]] || [string match {HB*} [$master getName]]} {
            incr buffers
        }
        if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
            incr clock_cells
        }
    }
    set core [$block getCoreArea]
    append text [format "\nUtilization %.2f%% (cells, taps and macros over a core of %.0f um2)\n" \
        [expr {100.0 * $used * $dbu * $dbu / [$core dx] / [$core dy]}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
    append text [format "Cells %d, buffers %d, SLVT %d (%.1f%%)\n" $cells $buffers $slvt [expr {100.0 * $slvt / $cells}]]

    set output [open $::results/${stage}_timing.rpt w]
    puts $output $text
    close $output
    puts $text
}
