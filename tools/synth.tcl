lassign $argv level out threads
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# LIBRARIES
# Slow corner in three thresholds. The macros come last, because the first file sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Flops only of the kinds that have a scan twin (DFFHQN for SDFH), which the layout swaps in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# DESIGN
if {$level eq "hqm"} {
    read_rtl -top hqm -include rtl -blackbox hqm_port {*}$sources
    set_reset_inputs {rst_n axi_rst_n}
} else {
    read_rtl -top $level -include rtl {*}$sources
    set_reset_inputs rst_n
}

# Registers keep their names and polarity, so that the equivalence proof and signoff's register
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so no port path may gain the depth of
# the clock tree. A zero latency takes the tree out of the estimate.
set_clock_latency 0 [all_clocks]

# Synthesis aims 15% beyond the sign-off's late derate, to leave room for what placement, the clock tree
# and the B0 ECO take. It cost under 0.5% of cell area on both levels.
set_timing_derate -late 1.20

# A clock gate whose enable is tied high would be dropped, and its registers would lose their leaf.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v

# CELL COUNTS
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 partitions 0 other 0]
set by_vt [dict create R 0 L 0 SL 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {$master eq "hqm_port"} {
        dict incr counts partitions
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + [get_property $cell area]}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + [get_property $cell area]}]
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    dict incr by_vt $vt
    if {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } else {
        dict incr counts other
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts partitions]}]
set report [open $out/synth_counts.txt w]
puts $report "level $level"
dict for {kind count} $counts {
    puts $report [format "%-16s %8d" $kind $count]
}
dict for {vt count} $by_vt {
    puts $report [format "%-16s %8d" vt_$vt $count]
}
dict for {kind area} $areas {
    puts $report [format "%-16s %8.1f" area_${kind}_um2 $area]
}
puts $report [format "%-16s %8.2f" slvt_percent [expr {100.0 * [dict get $by_vt SL] / max(1, $standard)}]]

# The layout estimate's worst slack, and the slack before any buffering or repair.
set estimate [open $out/synth_estimate.txt]
regexp {\nPath from (\S+) to (\S+):[^\n]*slack (\S+)} [read $estimate] -> from to slack
close $estimate
puts $report [format "%-16s %8.1f" estimate_slack $slack]
puts $report [format "%-16s %8.1f" unrepaired_wns [worst_slack -max]]
puts $report "worst_path       $from -> $to"
close $report
