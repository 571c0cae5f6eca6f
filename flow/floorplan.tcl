source flow/port/config.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    regexp {^([^_]+)_} $name -> base
    if {[dict exists $scan_twins $base]} {
        set name [string map [list $base [dict get $scan_twins $base]] $name]
        set master [[ord::get_db] findMaster $name]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {((1.0 + $routed_growth) / 2.0 * $cell_area + $macro_area) / ($utilization - $tap_share)}]
puts [format "cells %.1f um2 (%d flops at scan size), macros %.1f um2, core %.1f um2" \
    $cell_area $scan_flops $macro_area $core_target]

# OUTLINE
# Bisect on the partition width: the height follows from the top's outline,
# and the core inside the margin must hold the target area.
proc outline_height {width} {
    expr {($::top_partitions * $width + $::top_extra_width) / $::top_aspect - $::top_extra_height}
}
set low 20.0
set high 1000.0
while {$high - $low > 0.001} {
    set width [expr {($low + $high) / 2.0}]
    set core [expr {($width - 2 * $core_margin) * ([outline_height $width] - 2 * $core_margin)}]
    if {$core < $core_target} {
        set low $width
    } else {
        set high $width
    }
}
set core_width [expr {round(($width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(([outline_height $width] - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO ROLES
set headers [dict create]
set descriptor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq $descriptor_master} {
        if {$descriptor ne ""} {
            error "more than one $descriptor_master: $descriptor and $name"
        }
        set descriptor $inst
    } elseif {$master eq $header_master} {
        if {![regexp $bank_pattern $name -> bank]} {
            error "no bank in the name of $name"
        }
        if {[regexp $low_pattern $name]} {
            set half low
        } elseif {[regexp $high_pattern $name]} {
            set half high
        } else {
            error "no low or high half in the name of $name"
        }
        if {[dict exists $headers bank$bank/$half]} {
            error "two macros for bank $bank $half: $name and [[dict get $headers bank$bank/$half] getName]"
        }
        dict set headers bank$bank/$half $inst
    }
}
if {[dict size $headers] != 4 || $descriptor eq ""} {
    error "expected four $header_master and one $descriptor_master, found [dict keys $headers] and '$descriptor'"
}

# MACRO BAND
# West to east: bank 0 low (mirrored), channel, bank 0 high, the control
# column with the descriptor, bank 1 low (mirrored), channel, bank 1 high.
# The low macros are mirrored so that both macros of a bank face their
# channel with their pin edges. The control column takes the rest of the
# width, and the banks stand flush with the core's west and east edges.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc address_level {master} {
    set low ""
    set high ""
    foreach mterm [$master getMTerms] {
        if {[string match addr_in* [$mterm getName]]} {
            set box [$mterm getBBox]
            set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
            set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        }
    }
    expr {($low + $high) / 2.0 / [[ord::get_db_block] getDefUnits]}
}
set header_master_object [[dict get $headers bank0/low] getMaster]
set header_width [expr {[$header_master_object getWidth] / double($dbu)}]
set header_height [expr {[$header_master_object getHeight] / double($dbu)}]
set descriptor_width [expr {[[$descriptor getMaster] getWidth] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set control_width [expr {$core_width - 4 * $header_width - 2 * $channel_width}]
if {$control_width < $descriptor_width + 14.0} {
    error [format "control column of %.2f um leaves no tapped rows beside the descriptor" $control_width]
}

set free_height [expr {$core_height - $header_height}]
set band_y [snap [expr {$core_margin + (1.0 - $north_share) * $free_height}] $band_grid]
set band_top [expr {$band_y + $header_height}]

set bank0_low_x $core_left
set bank0_high_x [expr {$bank0_low_x + $header_width + $channel_width}]
set bank1_high_x [expr {$core_right - $header_width}]
set bank1_low_x [expr {$bank1_high_x - $channel_width - $header_width}]

# The descriptor sits at the east side of the control column, its pins
# facing west into the column, with its address pins level with the header
# macros' address pins (to the nearest M4 track).
set descriptor_x [expr {$bank1_low_x - $descriptor_width}]
set address_offset [expr {[address_level $header_master_object] - [address_level [$descriptor getMaster]]}]
set descriptor_y [expr {$band_y + [snap $address_offset 0.048]}]

set macro_places [list \
    bank0/low  $bank0_low_x  MY \
    bank0/high $bank0_high_x R0 \
    bank1/low  $bank1_low_x  MY \
    bank1/high $bank1_high_x R0]
foreach {role x orient} $macro_places {
    set inst [dict get $headers $role]
    place_macro -macro_name [$inst getName] -location [list $x $band_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-11s %-40s %8.3f %8.3f %s" $role [$inst getName] $x $band_y $orient]
}
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation R0 -exact
$descriptor setPlacementStatus FIRM
puts [format "%-11s %-40s %8.3f %8.3f %s" descriptor [$descriptor getName] $descriptor_x $descriptor_y R0]

# MACRO CHECK
set core_box [$block getCoreArea]
set placed_macros [concat [dict values $headers] [list $descriptor]]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed_macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# Soft blockages keep the placer out of the channels, so that their tracks
# stay for the macro nets. Buffers may still be legalized into them.
foreach bank {0 1} {
    set low [dict get $headers bank$bank/low]
    set high [dict get $headers bank$bank/high]
    set x0 [expr {[[$low getBBox] xMax] / double($dbu)}]
    set x1 [expr {[[$high getBBox] xMin] / double($dbu)}]
    create_blockage -region [list $x0 $band_y $x1 $band_top] -soft
}

# PINS
# Headers come in on the north edge and leave on the south edge. Each bus is
# spread in bit order over its edge, with the control and sideband pins in
# the middle over the control column. The scan pins wait on the west and
# east edges until the chains are stitched.
proc expand_ports {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        if {[$block findBTerm $pattern] ne "NULL"} {
            lappend names $pattern
            continue
        }
        if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
            set bus $pattern
            set low 0
            set high -1
            while {[$block findBTerm "$bus\[[expr {$high + 1}]\]"] ne "NULL"} {
                incr high
            }
            if {$high < 0} {
                error "no port $pattern"
            }
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} {
                error "no port $bus\[$bit\]"
            }
            lappend names "$bus\[$bit\]"
        }
    }
    return $names
}

proc spread_pins {names edge layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {10 * $width}]
    if {$edge in {top bottom}} {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
    } else {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
    }
    set count [llength $names]
    set step [expr {double($high - $low) / $count}]
    set index 0
    foreach name $names {
        set target [expr {$low + ($index + 0.5) * $step}]
        set track [lindex $tracks [expr {int(($target - [lindex $tracks 0]) / ([lindex $tracks 1] - [lindex $tracks 0]))}]]
        set along [expr {$track / double($dbu)}]
        switch $edge {
            top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        set size [expr {$edge in {top bottom} ? [list $width $length] : [list $length $width]}]
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set edges [list \
    top    [expand_ports $north_pins] $pin_ver_layer \
    bottom [expand_ports $south_pins] $pin_ver_layer \
    left   [expand_ports {scan_in}]   $pin_hor_layer \
    right  [expand_ports {scan_out}]  $pin_hor_layer]
set assigned {}
foreach {edge names layer} $edges {
    spread_pins $names $edge $layer
    lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $assigned} {
        error "port [$bterm getName] has no edge"
    }
}

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The core's M5 straps run over the macros and land on their M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $header_master $descriptor_master] -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/floorplan.odb
