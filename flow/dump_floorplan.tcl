source $::env(CHECK_CONFIG)
package require json::write
json::write indented false

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
    global dbu
    json::write array {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}

proc strings {values} {
    json::write array {*}[lmap value $values {json::write string $value}]
}

proc merge {bounds box} {
    if {$bounds eq ""} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $bounds x0 y0 x1 y1
    list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]
}

proc plain {name} {
    string map {\\ ""} $name
}

# SETTINGS
set settings [json::write object \
    utilization $utilization \
    min_layer [json::write string $min_layer] \
    max_layer [json::write string $max_layer] \
    clock_min_layer [json::write string $clock_min_layer] \
    supply_pin_layer [json::write string $supply_pin_layer] \
    pin_hor_layer [json::write string $pin_hor_layer] \
    pin_ver_layer [json::write string $pin_ver_layer] \
    channel_width $channel_width \
    macro_halo $macro_halo \
    max_chain_length $max_chain_length \
    header_master [json::write string $header_master] \
    descriptor_master [json::write string $descriptor_master] \
    bank_pattern [json::write string $bank_pattern] \
    low_pattern [json::write string $low_pattern] \
    high_pattern [json::write string $high_pattern] \
    north_pins [strings $north_pins] \
    south_pins [strings $south_pins]]

# LAYERS
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName] [$layer getRoutingLevel]
    }
}

# AREAS AND MACROS
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set signal_box ""
        set address_box ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            set signal_box [merge $signal_box $box]
            if {[string match addr_in* [[$iterm getMTerm] getName]]} {
                set address_box [merge $address_box $box]
            }
        }
        lappend macros [json::write object \
            name [json::write string [plain [$inst getName]]] \
            pins [json::write array {*}[lmap value $signal_box {expr {$value / $dbu}}]] \
            address [json::write array {*}[lmap value $address_box {expr {$value / $dbu}}]] \
            master [json::write string [$master getName]] \
            orient [json::write string [$inst getOrient]] \
            status [json::write string [$inst getPlacementStatus]] \
            box [microns [$inst getBBox]]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set areas [json::write object \
    cells $cell_area taps $tap_area macros $macro_area \
    core [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}] \
    cell_count $cells unplaced $unplaced]

# KEEP-OUTS
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [json::write object \
        soft [expr {[$blockage isSoft] ? "true" : "false"}] \
        max_density [$blockage getMaxDensity] \
        box [microns [$blockage getBBox]]]
}
set rows [json::write array {*}[lmap row [$block getRows] {microns [$row getBBox]}]]

# PINS
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [json::write object \
                layer [json::write string [[$box getTechLayer] getName]] \
                box [microns $box]]
        }
    }
    lappend pins [json::write object \
        name [json::write string [plain [$bterm getName]]] \
        sig_type [json::write string [$bterm getSigType]] \
        shapes [json::write array {*}$shapes]]
}

# SIGNAL WIRING
set wire_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        dict set wire_layers [[$shape getTechLayer] getName] 1
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and
# inverters to the next scan input or to a scan_out port.
proc single_input {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [plain [$bterm getName]]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[set output [single_input $inst]] ne ""} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set output [single_input $inst]] ne ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return [plain [$inst getName]]
        }
    }
    return ""
}

set chains {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set clocks {}
    set end ""
    set fault ""
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set fault "[llength $next] scan successors after [llength $flops] flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[llength $flops] > 100000} {
            set fault "loop"
            break
        }
        lappend flops $item
        dict set clocks [clock_root $item] 1
        set net [[$item findITerm QN] getNet]
    }
    set entry [list \
        scan_in [json::write string "scan_in\[$index\]"] \
        scan_out [json::write string $end] \
        fault [json::write string $fault] \
        length [llength $flops] \
        clocks [strings [dict keys $clocks]]]
    if {[llength $flops]} {
        lappend entry first [microns [[lindex $flops 0] getBBox]] last [microns [[lindex $flops end] getBBox]]
    }
    lappend chains [json::write object {*}$entry]
}

# SCAN ENABLE
set enable_open 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        incr enable_open
    }
}

set output [open $::env(CHECK_JSON) w]
puts $output [json::write object \
    settings $settings \
    layers [json::write object {*}$layers] \
    die [microns [$block getDieArea]] \
    core [microns $core] \
    areas $areas \
    macros [json::write array {*}$macros] \
    blockages [json::write array {*}$blockages] \
    rows $rows \
    pins [json::write array {*}$pins] \
    wire_layers [strings [dict keys $wire_layers]] \
    scan_flops $scan_flops \
    scan_enable_open $enable_open \
    chains [json::write array {*}$chains]]
close $output
