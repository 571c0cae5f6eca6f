# SCAN FLOP SWAP
# Each plain flop becomes its scan twin of the same threshold voltage,
# keeping its name, place and nets. SE goes to scan_en at once, and SI
# stays open until the chains are stitched.
proc swap_scan_flops {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([^_]+)(_.*)$} $master -> base suffix] || ![dict exists $twins $base]} {
            continue
        }
        set twin [$db findMaster [dict get $twins $base]$suffix]
        if {$twin eq "NULL"} {
            error "no scan twin for $master"
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
    return $swapped
}

# CLOCK OF A FLOP
# The clock root is found by walking back from the flop's clock pin through
# buffers, inverters and clock gates to a port or to the first other driver.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return "unclocked"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "unclocked"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "clock of [$flop getName] is deeper than 32 stages"
}

# CHAIN STITCHING
# Flops are grouped by clock, and each clock gets enough chains to keep
# every chain at or under the length limit. Spare scan ports go to the
# clocks with the longest chains. Within a clock, the chains split the flops
# into a north and a south half and then into columns of equal count. Each
# chain runs from its edge down the west half of its column and back up the
# east half, so both of its ends sit next to the same edge. SDFH has only
# QN, so every link inverts.
proc stitch_scan_chains {max_length chain_file} {
    set block [ord::get_db_block]
    set ports 0
    while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
        incr ports
    }

    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        dict lappend domains [clock_root $inst] $inst
    }
    if {[dict exists $domains unclocked]} {
        error "[llength [dict get $domains unclocked]] scan flops have no clock"
    }

    set chain_counts [dict create]
    set used 0
    dict for {clock flops} $domains {
        set count [expr {int(ceil([llength $flops] / double($max_length)))}]
        dict set chain_counts $clock $count
        incr used $count
    }
    if {$used > $ports} {
        error "$used chains of at most $max_length flops need more than $ports scan ports"
    }
    while {$used < $ports} {
        set longest ""
        set longest_length 0
        dict for {clock count} $chain_counts {
            set length [expr {[llength [dict get $domains $clock]] / double($count)}]
            if {$length > $longest_length} {
                set longest $clock
                set longest_length $length
            }
        }
        if {$longest_length <= 1} {
            break
        }
        dict incr chain_counts $longest
        incr used
    }

    set chains {}
    dict for {clock flops} $domains {
        set count [dict get $chain_counts $clock]
        set north_count [expr {($count + 1) / 2}]
        set placed {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            lappend placed [list $flop $x $y]
        }
        set placed [lsort -integer -decreasing -index 2 $placed]
        set split [expr {round([llength $placed] * double($north_count) / $count)}]
        set halves [list north [lrange $placed 0 $split-1] $north_count \
                         south [lrange $placed $split end] [expr {$count - $north_count}]]
        foreach {edge half columns} $halves {
            if {$columns == 0} {
                continue
            }
            set half [lsort -integer -index 1 $half]
            set size [llength $half]
            for {set column 0} {$column < $columns} {incr column} {
                set first [expr {$column * $size / $columns}]
                set last [expr {($column + 1) * $size / $columns - 1}]
                set members [lrange $half $first $last]
                set middle [expr {[llength $members] / 2}]
                set west [lrange $members 0 $middle-1]
                set east [lrange $members $middle end]
                if {$edge eq "north"} {
                    set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -increasing -index 2 $east]]
                } else {
                    set order [concat [lsort -integer -increasing -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
                }
                lappend chains [list $clock [lmap entry $order {lindex $entry 0}]]
            }
        }
    }

    set output [open $chain_file w]
    set index 0
    foreach chain $chains {
        lassign $chain clock flops
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]

        set previous [$scan_in getNet]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set output_pin [$flop findITerm QN]
            set previous [$output_pin getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $output_pin connect $previous
            }
        }

        # The scan output was tied low in the netlist: drop its tie.
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        $scan_out connect $previous

        puts $output "chain $index clock [lindex $chain 0] length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
        foreach flop $flops {
            puts $output "  [string map {\\ ""} [$flop getName]]"
        }
        puts [format {chain %2d  %-6s %4d flops  %s ... %s} $index $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    close $output
    return $chains
}

# SCAN PIN PLACEMENT
# Each chain's scan_in and scan_out go to the die edge nearest the chain's
# first and last flop, on the nearest free track of that edge.
proc place_scan_pins {chains hor_layer ver_layer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]

    set taken {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set index 0
    foreach chain $chains {
        set flops [lindex $chain 1]
        foreach {port flop} [list "scan_in\[$index\]" [lindex $flops 0] "scan_out\[$index\]" [lindex $flops end]] {
            set box [$flop getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                top [expr {[$die yMax] - $y}] bottom [expr {$y - [$die yMin]}] \
                left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

            if {$edge in {top bottom}} {
                set layer [$tech findLayer $ver_layer]
                set along $x
                set low [$die xMin]
                set high [$die xMax]
            } else {
                set layer [$tech findLayer $hor_layer]
                set along $y
                set low [$die yMin]
                set high [$die yMax]
            }
            set grid [$block findTrackGrid $layer]
            set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
            set width [$layer getWidth]
            set length [expr {10 * $width}]
            set clearance [expr {2 * [$layer getPitch]}]

            set candidates {}
            foreach track $tracks {
                if {$track >= $low + $length && $track <= $high - $length} {
                    lappend candidates [list [expr {abs($track - $along)}] $track]
                }
            }
            set best_pin ""
            foreach candidate [lsort -integer -index 0 $candidates] {
                set track [lindex $candidate 1]
                switch $edge {
                    top    { set pin [list [expr {$track - $width / 2}] [expr {[$die yMax] - $length}] [expr {$track + $width / 2}] [$die yMax]] }
                    bottom { set pin [list [expr {$track - $width / 2}] [$die yMin] [expr {$track + $width / 2}] [expr {[$die yMin] + $length}]] }
                    left   { set pin [list [$die xMin] [expr {$track - $width / 2}] [expr {[$die xMin] + $length}] [expr {$track + $width / 2}]] }
                    right  { set pin [list [expr {[$die xMax] - $length}] [expr {$track - $width / 2}] [$die xMax] [expr {$track + $width / 2}]] }
                }
                set free 1
                foreach other $taken {
                    lassign $other x0 y0 x1 y1
                    if {[lindex $pin 0] < $x1 + $clearance && $x0 - $clearance < [lindex $pin 2] &&
                        [lindex $pin 1] < $y1 + $clearance && $y0 - $clearance < [lindex $pin 3]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best_pin $pin
                    break
                }
            }
            if {$best_pin eq ""} {
                error "no free track for $port on the $edge edge"
            }
            lappend taken $best_pin
            lassign $best_pin x0 y0 x1 y1
            place_pin -pin_name $port -layer [$layer getName] \
                -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
                -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] \
                -force_to_die_boundary
        }
        incr index
    }
}
