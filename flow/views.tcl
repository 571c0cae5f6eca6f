source flow/port/config.tcl
source flow/stage.tcl

# One view a session. With several corners loaded, every timing model gets
# the slow corner's clock-to-output, which would hide hold misses at the top.
set view $::env(VIEW)
set views $results/views
file mkdir $views
read_db $results/final.odb

# ABSTRACT
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING MODEL
# The constraints are read without their driving cells, whose delay the
# model would otherwise count into every arc. The SPEF is read again after
# them, since a load set after it is timed wrongly until then.
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
}
read_spef $results/final.spef
set port_drivers 0
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $results/final.spef
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
