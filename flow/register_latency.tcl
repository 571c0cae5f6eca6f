# LEVEL
# Clock latency at every register and partition clock pin but the spares, one corner a session. A
# spare flop has its data tied and its output open, so its arrival makes no skew; a change that uses
# one is timed with the rest.
set corner $::env(LATENCY_CORNER)
set level $::env(LEVEL)
if {$level eq "top"} {
    source flow/top/config.tcl
    source flow/top/procs.tcl
    source flow/stage.tcl
    set results $results_dir
    set platform $platform_dir
    set libs $slow_libs
    lappend libs $partition_lib
    if {$corner eq "fast"} {
        set libs [lmap lib $libs {string map {_SS_ _FF_ _slow.lib _fast.lib} $lib}]
    }
} else {
    source flow/port/config.tcl
    source flow/stage.tcl
    set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
}

# READ
read_db $results/final.odb
read_corners [dict create $corner $libs]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/final.spef

# LATENCY
# The spare flops' clock pins are taken out of the tree's sinks for this report only.
set spare_clocks [get_pins -quiet -of_objects [get_cells -quiet spare_*_flop_*] -filter "name == CLK"]
if {[llength $spare_clocks]} {
    set_disable_timing $spare_clocks
}
with_output_to_variable text {
    report_clock_latency -include_internal_latency -corner $corner
}
set output [open $::env(LATENCY_REPORT) w]
puts $output "Corner $corner"
puts $output $text
puts $output "spare flops left out: [llength $spare_clocks]"
close $output
