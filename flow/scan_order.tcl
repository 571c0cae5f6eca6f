# CHAIN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists, so most links
# join flops on different leaf nets. A hold check across two leaves carries
# the on-chip variation of both branches below their common buffer, which
# cost most of the hold buffers on the shift paths. Once the tree stands,
# each chain keeps its flops and both ends, and its middle is reordered so
# that the flops of one leaf follow each other.
proc scan_chain_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The scan input or the scan output reached from a net through buffers.
proc scan_chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found [list block $iterm]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[scan_chain_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc scan_chain_trace {block port} {
    set net [[$block findBTerm $port] getNet]
    set flops {}
    while {1} {
        set found [scan_chain_next $net]
        if {[llength $found] != 1} {
            error "scan chain from $port forks or ends after [llength $flops] flops"
        }
        lassign [lindex $found 0] kind object
        switch $kind {
            port {
                return [list $flops [$object getName]]
            }
            block {
                return {}
            }
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

proc scan_chain_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest-neighbour walk through one leaf's flops, from the flop nearest to
# the tail of the chain so far.
proc scan_chain_walk {tail members} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            set distance [scan_chain_distance $tail $member]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set tail [lindex $members $best]
        lappend order $tail
        set members [lreplace $members $best $best]
    }
    return $order
}

proc scan_chain_reorder {flops} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set leaves [dict create]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]

    set order [list $first]
    if {[dict exists $leaves $first_leaf]} {
        lappend order {*}[scan_chain_walk $first [dict get $leaves $first_leaf]]
        dict unset leaves $first_leaf
    }
    set final {}
    if {[dict exists $leaves $last_leaf]} {
        set final [dict get $leaves $last_leaf]
        dict unset leaves $last_leaf
    }

    # Next leaf: the one with the flop nearest to the tail.
    while {[dict size $leaves]} {
        set tail [lindex $order end]
        set best ""
        set best_distance -1
        dict for {leaf members} $leaves {
            foreach member $members {
                set distance [scan_chain_distance $tail $member]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        lappend order {*}[scan_chain_walk $tail [dict get $leaves $best]]
        dict unset leaves $best
    }
    lappend order {*}[scan_chain_walk [lindex $order end] $final] $last
    return $order
}

proc scan_chain_links {flops} {
    set links 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr links
        }
        set previous $leaf
    }
    return $links
}

# Buffers left without a load once their scan input moved are removed.
proc scan_chain_drop_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_chain_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc order_scan_chains {block chain_file} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clocks [sta::sta_to_db_inst [$pin instance]] [get_name $clock]
        }
    }

    set output [open $chain_file w]
    set before 0
    set after 0
    set moved 0
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set chain [scan_chain_trace $block "scan_in\[$index\]"]
        if {![llength $chain]} {
            continue
        }
        lassign $chain flops scan_out
        set order [scan_chain_reorder $flops]
        incr before [scan_chain_links $flops]
        incr after [scan_chain_links $order]

        set previous [[lindex $order 0] findITerm QN]
        foreach flop [lrange $order 1 end] {
            set scan_input [$flop findITerm SI]
            set old [$scan_input getNet]
            set new [$previous getNet]
            if {$old ne $new} {
                $scan_input disconnect
                $scan_input connect $new
                scan_chain_drop_unloaded $old
                incr moved
            }
            set previous [$flop findITerm QN]
        }

        set names [lmap flop $order {string map {\\ ""} [$flop getName]}]
        set clock [dict get $clocks [lindex $order 0]]
        puts $output "chain $index clock $clock length [llength $order] scan_in scan_in\[$index\] scan_out $scan_out"
        foreach name $names {
            puts $output "  $name"
        }
    }
    close $output
    puts "scan chains reordered by clock leaf: $before links between leaves before, $after after, $moved scan inputs moved"
}
