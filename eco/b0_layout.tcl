source flow/port/config.tcl
source flow/stage.tcl
set start [clock seconds]
set a0_results $::env(A0_RESULTS)
set patch_file $::env(PATCH)

# READ
read_db $a0_results/final.odb
read_corners [dict create slow $slow_libs fast $fast_libs]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corner_names {
    read_spef -corner $corner $a0_results/final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $patch_file

# DEQUEUE LOOP BEFORE
# The worst path through each A0 net that the patch replaces or reads: the
# dequeue's go term and the loop terms that B0 adds to it.
set replaced_roots [lsort -unique [lmap move $eco_moves {lindex $move 2}]]
set read_nets {}
foreach cell $eco_cells {
    foreach {pin net_name} [lindex $cell 2] {
        if {![string match eco_b0_net_* $net_name]} {
            lappend read_nets $net_name
        }
    }
}
set loop_nets [lsort -unique [concat $replaced_roots $read_nets]]
proc loop_report {label nets} {
    set output [open $::results/eco_loop_$label.rpt w]
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts $output [format "%-16s not in the design" $name]
            continue
        }
        set path [lindex [find_timing_paths -through $net -path_delay max -sort_by_slack] 0]
        if {$path eq ""} {
            puts $output [format "%-16s no timed path" $name]
            continue
        }
        puts $output [format "%-16s %8.1f ps  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $output
}
loop_report a0 $loop_nets
set a0_instances {}
foreach inst [$block getInsts] {
    dict set a0_instances [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# INCREMENTAL ROUTING
# The fillers make way for the new cells; the global router follows the
# nets that the edits touch.
remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the patch is not in the A0 database"
    }
    return $net
}
set touched_nets {}
set new_instances {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    lappend new_instances $inst
    foreach {pin net_name} $pins {
        set net [expr {[string match eco_b0_net_* $net_name] ? [eco_net $net_name] : [existing_net $net_name]}]
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
}

# NEW FLOPS
# Scan twins of the synthesized flops, with the register names of B0.
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master data_net output_pin output_net
    regsub {^DFFHQNx(\d)} $master {SDFHx\1} scan_master
    # Brackets are escaped in the database's names, as the netlist reader stores them.
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name of $scan_master"
    }
    lappend new_instances $inst
    lappend new_flops $inst
    foreach {pin net_name} [list D $data_net QN $output_net] {
        set net [expr {[string match eco_b0_net_* $net_name] ? [eco_net $net_name] : [existing_net $net_name]}]
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
}

# MOVED LOADS
foreach move $eco_moves {
    lassign $move inst_name pin old_name new_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [existing_net $old_name]
    if {[$iterm getNet] ne $old} {
        error "$inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [eco_net $new_name]
    lappend touched_nets $old [eco_net $new_name]
}

# PLACES
# Each new cell starts at the centre of the cells that it connects to, new
# ones once placed, and the legalizer then finds it free sites nearby. Nets
# with many pins (reset and slot enables) would pull it to their centre, so
# they are left out.
set centre_max_pins 12
proc centre_of {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::centre_max_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed $a0_instances
set pending $new_instances
while {[llength $pending]} {
    set left {}
    foreach inst $pending {
        set centre [centre_of $inst $placed]
        if {$centre eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $left] == [llength $pending]} {
        error "[llength $left] new cells connect to nothing placed"
    }
    set pending $left
}

# CLOCK LEAVES AND SCAN ENABLE
# Each new flop joins the leaf of the nearest flop that the tree of clk
# drives, not a clock gate's branch.
proc nearest_leaf {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [$::block getInsts] {
        # Spare flops have their scan enable tied low.
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
            continue
        }
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
set clock_sinks {}
foreach flop $new_flops {
    set neighbour [nearest_leaf $flop]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    lappend touched_nets $leaf

    # The neighbour's branch of the scan enable tree, whose delay holds the
    # enable's hold at the leaf.
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    lappend touched_nets $enable
    lappend clock_sinks [list [$flop getName] [$leaf getName] [$neighbour getName]]
    puts "[$flop getName] joins [$leaf getName] beside [$neighbour getName]"
}

# SCAN CHAIN
# The new flops go into the chain ahead of the nearest chained flop, which
# then takes its scan input from the last of them.
set chain_input [open $a0_results/scan_chains_cts.txt]
set chain_lines [split [string trimright [read $chain_input] "\n"] "\n"]
close $chain_input
set chained {}
foreach line $chain_lines {
    if {![string match "chain *" $line]} {
        dict set chained [string trim $line] 1
    }
}
set first [lindex $new_flops 0]
lassign [$first getLocation] fx fy
set next ""
foreach inst [$block getInsts] {
    if {![dict exists $chained [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$next eq "" || $distance < $next_distance} {
        set next $inst
        set next_distance $distance
    }
}
set scan_net [[$next findITerm SI] getNet]
lappend touched_nets $scan_net
[$next findITerm SI] disconnect
foreach flop $new_flops {
    [$flop findITerm SI] connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
}
[$next findITerm SI] connect $scan_net
lappend touched_nets $scan_net
puts "new flops chained ahead of [$next getName]"

set chain_output [open $results/scan_chains_cts.txt w]
set new_names [lmap flop $new_flops {string map {\\ ""} [$flop getName]}]
set chain_header ""
set chain_members {}
proc write_chain {output header members} {
    if {$header eq ""} {
        return
    }
    if {[llength $members] > $::max_chain_length} {
        error "a chain of [llength $members] flops is over the limit of $::max_chain_length"
    }
    regsub {length \d+} $header "length [llength $members]" header
    puts $output $header
    foreach member $members {
        puts $output "  $member"
    }
}
set inserted 0
foreach line $chain_lines {
    if {[string match "chain *" $line]} {
        write_chain $chain_output $chain_header $chain_members
        set chain_header $line
        set chain_members {}
        continue
    }
    set member [string trim $line]
    if {$member eq [string map {\\ ""} [$next getName]]} {
        lappend chain_members {*}$new_names
        incr inserted
    }
    lappend chain_members $member
}
write_chain $chain_output $chain_header $chain_members
close $chain_output
if {$inserted != 1} {
    error "[$next getName] was found $inserted times in the chain file"
}

# DEAD GATES
# A gate of the old function's cone whose outputs now drive nothing goes,
# and so, in turn, do gates that drove only it.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set candidates {}
foreach name $replaced_roots {
    foreach iterm [[existing_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [$iterm getInst]
        }
    }
}
set swept {}
while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[lsearch -exact $swept [$inst getName]] >= 0 || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] \
            || [string match SDF* [[$inst getMaster] getName]] || ![drives_nothing $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        lappend touched_nets $net
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend candidates [$other getInst]
            }
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
}
puts "dead gates swept: [llength $swept]"

# LEGALIZE
# Every A0 cell is locked while the new ones find legal sites, so that only
# they move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_instances $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES OF THE TOUCHED NETS
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental -congestion_report_file $results/eco_overflow.rpt
puts "[llength $touched_nets] nets rerouted; global route done after [expr {[clock seconds] - $start}] s"

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
# The new terms lengthen the dequeue's go paths. Repair runs on extracted
# routes, where only those paths fail.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
set eco_setup_margin $route_setup_margin
set eco_hold_margin 5
set eco_route_seconds 1200
set eco_repair_hold 0
foreach corner $corner_names {
    if {[worst_slack -corner $corner -min] < 0} {
        set eco_repair_hold 1
    }
}
source tools/hooks/eco_repair.tcl
set_case_analysis 0 [get_ports scan_en]
puts "repair done after [expr {[clock seconds] - $start}] s"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECK
drt::check_drc -output_file $results/route_check.rpt
set markers 0
set input [open $results/route_check.rpt]
foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $input
puts "router check: $markers markers"
source tools/hooks/route_check.tcl

# CHANGES
# Cells that are new, gone, resized or moved against the A0 database.
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $a0_instances $name]} {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            incr added
        }
        continue
    }
    dict set kept $name 1
    lassign [dict get $a0_instances $name] master location
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    if {[$inst getMaster] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set removed 0
dict for {name entry} $a0_instances {
    if {![dict exists $kept $name] && ![string match FILLER* [[lindex $entry 0] getName]]} {
        incr removed
    }
}
set output [open $results/eco_changes.txt w]
puts $output "cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted [llength $touched_nets]"
foreach sink $clock_sinks {
    puts $output "clock sink [lindex $sink 0] on [lindex $sink 1] beside [lindex $sink 2]"
}
puts $output "scan: [join $new_names {, }] ahead of [$next getName]"
puts $output "dead gates swept: [llength $swept]"
close $output
puts [exec cat $results/eco_changes.txt]

# SAVE
write_db $results/route.odb
write_db $results/final.odb
write_def $results/final.def
set physical_cells [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_cells $results/final.v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corner_names {
    read_spef -corner $corner $results/final.spef
}
set new_roots [lsort -unique [lmap move $eco_moves {lindex $move 3}]]
loop_report b0 [lsort -unique [concat $new_roots $read_nets]]
write_stage_report final
puts "ECO done after [expr {[clock seconds] - $start}] s"

if {$markers || $wiring_faults || ![design_is_routed]} {
    error "the ECO leaves $markers rule markers and $wiring_faults wiring faults"
}
