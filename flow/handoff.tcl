source flow/top/config.tcl
source flow/stage.tcl
set_thread_count $thread_count

# One view a session, as for the partition. HANDOFF_PORT is the partition of
# the revision, whose own timing model stands in for each of its copies.
set view $::env(HANDOFF_VIEW)
set top_dir $::env(HANDOFF_TOP)
set port_dir $::env(HANDOFF_PORT)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $top_dir/final.odb

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# LIBRARIES
# The constraints are written at the slow corner, where the port budgets were signed off.
set corner [expr {$view in {func shift} ? "slow" : $view}]
set kit_corner [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $kit_corner] $lib]
}
read_liberty $port_dir/views/${partition_master}_$corner.lib
read_spef $top_dir/final.spef

# CONSTRAINTS
# The budgets' reference pins are resolved on this layout, so the written file
# needs nothing but the netlist. Its values are in the kit's units.
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_constraints constraints/$design.$view.sdc
  set_propagated_clock [all_clocks]
  set sdc $out_dir/${design}_$view.sdc
  write_sdc -no_timestamp $sdc.body
  set output [open $sdc w]
  puts $output "set_units -time ps -capacitance fF"
  set input [open $sdc.body]
  fcopy $input $output
  close $input
  close $output
  file delete $sdc.body
  exit
}

# TIMING MODEL
# As for the partition: no driving cell on the inputs, and the SPEF read again
# after the constraints.
set port_drivers 0
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/final.spef
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
