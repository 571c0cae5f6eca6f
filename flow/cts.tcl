source flow/port/config.tcl
source flow/stage.tcl
source flow/scan_order.tcl
set start [clock seconds]

# READ
read_db $results/place.odb
read_corners [dict create slow $slow_libs fast $fast_libs]
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# PORT BUFFERS
# Every switching port meets a buffer alone. The clock and scan_en, which
# is constant in each mode, are left out.
buffer_ports
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net here
# and hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "the clock pin of [$inst getName] is not on the clk net"
    }
    $pin disconnect
    lappend macro_clock_pins $pin
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
puts "clock tree built after [expr {[clock seconds] - $start}] s"

# MACRO CLOCK TAPS
# Each macro gets its own buffer on the input net of the nearest leaf
# buffer that no clock gate is behind, so that it sits at the depth of the
# registers and its 25 fF pin does not load a register leaf.
proc behind_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    error "clock net deeper than 32 stages"
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set output [$inst findITerm Y]
    set registers 0
    foreach iterm [[$output getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    set input [[$inst findITerm A] getNet]
    if {$registers && ![behind_gate $input]} {
        lappend leaves [list $inst $input]
    }
}
puts "[llength $leaves] ungated register leaves"

set tap_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pin $macro_clock_pins {
    set macro [$pin getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set name [string map {\\ "" . _ \[ _ \] _} [$macro getName]]_clock
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [lindex $nearest 1]
    [$tap findITerm Y] connect $tap_net
    $pin connect $tap_net
    # Placed just outside the pin's edge; legalization moves it into a row.
    set offset [expr {[$macro getOrient] eq "MY" ? 2 * [$block getDefUnits] : -2 * [$block getDefUnits]}]
    $tap setLocation [expr {$x + $offset}] [expr {$y - [$tap_master getHeight]}]
    $tap setPlacementStatus PLACED
    puts [format "%-45s on %s, %.1f um from its leaf" [$macro getName] [[lindex $nearest 1] getName] \
        [expr {$best / double([$block getDefUnits])}]]
}
global_connect
detailed_placement

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which the tree
# has now set.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# SCAN CHAIN ORDER
order_scan_chains $block $results/scan_chains_cts.txt
estimate_parasitics -placement

# TIMING REPAIR
# scan_en is freed for the repair so that the shift paths get hold repair,
# and held at 0 again for the reports. Logic is sized and buffered but not
# rebuilt, so that the netlist stays close to the synthesized one for the
# equivalence proof. Hold buffers placed at their loads can leave a long
# wire behind them, which the last repair_design buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_input_delay {*}$at_clk -min [expr {-$eg_ready_hold_margin}] [get_ports eg_ready]
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}$at_clk -min 0 [get_ports eg_ready]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "timing repaired after [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# SAVE
write_db $results/cts.odb

# REPORTS
estimate_parasitics -placement
report_cts -out_file $results/cts_tree.rpt
write_stage_report cts
puts "clock tree stage done after [expr {[clock seconds] - $start}] s"
