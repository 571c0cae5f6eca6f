source flow/port/config.tcl
source flow/stage.tcl
set start [clock seconds]

# READ
read_db [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$results/spares.odb"}]
read_corners [dict create slow $slow_libs fast $fast_libs]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# CHECKS
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
    error "the design is not fully routed"
}

# SAVE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
set physical_cells [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_cells $results/final.v

# PARASITICS
# One set of rules serves both corners; each corner reads the SPEF on its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corner_names {
    read_spef -corner $corner $results/final.spef
}

# REPORTS
write_stage_report final
puts "finish done after [expr {[clock seconds] - $start}] s"
