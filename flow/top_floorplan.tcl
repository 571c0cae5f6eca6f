source [file join [file dirname [info script]] top config.tcl]
source [file join [file dirname [info script]] top procs.tcl]
set_thread_count $thread_count

# READ
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file exists $partition_lib]} {
  read_liberty $partition_lib
}
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# PARTITIONS BY QUERY
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set count [llength $partitions]
if {$count == 0} {
  error "no instance of $partition_master in $design"
}
set master [[ord::get_db] findMaster $partition_master]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# DIE
# The row of partitions sets the length, the 6:1 outline the height, and the strip
# takes what is left above the partitions.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_object $found
  }
}
set row_height [um [$site_object getHeight]]
set pitch [snap_up [expr {$width + $channel_width}] $partition_grid_x]
set channel [expr {$pitch - $width}]
if {$channel > $channel_max} {
  error [format "channel of %.3f um is over %.1f um" $channel $channel_max]
}
set first_x [snap_up [expr {$margin_x + $axi_width}] $partition_grid_x]
set die_width [snap_up [expr {$first_x + ($count - 1) * $pitch + $width + $margin_x}] $partition_grid_x]
set core_height [expr {floor(($die_width / $aspect_ratio - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]
set partition_bottom [expr {$core_lly + $egress_band}]
set partition_top [expr {$partition_bottom + $height}]
set strip_bottom [expr {$partition_top + $row_halo}]
set strip_height [expr {$core_ury - $partition_top}]
puts [format "partition %.3f x %.3f um, %d copies, channel %.3f um" $width $height $count $channel]
puts [format "die %.3f x %.3f um (%.2f:1), strip %.3f um" $die_width $die_height [expr {$die_width / $die_height}] $strip_height]
if {$strip_height < $strip_min} {
  error [format "strip of %.3f um is under %.1f um" $strip_height $strip_min]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION ROW
# West to east in name order, over the egress band.
set partition_x {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$first_x + $index * $pitch}]
  lappend partition_x $x
  place_macro -macro_name [lindex $partitions $index] -location [list $x $partition_bottom] -orientation R0 -exact
}
foreach name $partitions {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Top cells live in the strip, the AXI region and the egress band, so rows beside
# and between the partitions are cut back to the AXI region. The band's rows run
# the full length under the partitions and hold the egress port buffers.
set axi_east [expr {$first_x - $row_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $strip_bottom - 1e-6} {
    continue
  }
  if {[um [$box yMax]] <= $partition_bottom - $row_halo + 1e-6} {
    continue
  }
  set site_width [$row getSpacing]
  set origin [$row getOrigin]
  set sites [expr {int(([::ord::microns_to_dbu $axi_east] - [lindex $origin 0]) / $site_width)}]
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] > $partition_top - 1e-6 && [um [$box yMin]] < $strip_bottom - 1e-6} {
    odb::dbRow_destroy $row
  }
}

# CHANNEL BLOCKAGES
for {set index 0} {$index < $count - 1} {incr index} {
  set x [expr {[lindex $partition_x $index] + $width}]
  create_blockage -region [list $x $partition_bottom [expr {$x + $channel}] $partition_top]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# PLACEMENT GUIDES
# A guide holds the named units and every cell that feeds only them, such as the
# tap's lane select, so that no cell of a unit is left outside its box.
proc guide_units {name patterns box} {
  set members {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {[dict size $members] == 0} {
    puts "guide $name: no instance matches $patterns"
    return
  }
  set named [dict size $members]
  for {set pass 0} {$pass < $::guide_depth} {incr pass} {
    set added 0
    dict for {inst flag} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set candidate [$driver getInst]
        if {[dict exists $members $candidate] || [$candidate isBlock] || [$candidate getGroup] ne "NULL"} {
          continue
        }
        set only_members 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set output_net [$output getNet]
          if {[llength [$output_net getBTerms]] > 0} {
            set only_members 0
          }
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set only_members 0
            }
          }
        }
        if {$only_members} {
          dict set members $candidate 1
          incr added
        }
      }
    }
    if {$added == 0} {
      break
    }
  }
  set members [dict keys $members]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "guide %s: %d named, %d in all, in %.1f %.1f %.1f %.1f" $name $named [llength $members] {*}$box]
}

set guide_low [expr {$strip_bottom + $guide_south * ($core_ury - $strip_bottom)}]
set guide_high [expr {$strip_bottom + $guide_north * ($core_ury - $strip_bottom)}]
set third [expr {$die_width / 3.0}]
set group_width [expr {($third - 3 * $ingress_gap) / 4.0}]
set ingress_x {}
for {set stream 0} {$stream < 4} {incr stream} {
  set x0 [expr {$third + $stream * ($group_width + $ingress_gap)}]
  lappend ingress_x [list $x0 [expr {$x0 + $group_width}]]
}
for {set stream 0} {$stream < 4} {incr stream} {
  lassign [lindex $ingress_x $stream] x0 x1
  guide_units ingress$stream [list [format $ingress_pattern $stream]] [list $x0 $guide_high $x1 $core_ury]
}
for {set index 0} {$index < $count} {incr index} {
  set x0 [expr {$index == 0 ? $first_x : [lindex $partition_x $index] - $channel / 2 + 0.5}]
  set x1 [expr {$index == $count - 1 ? $core_urx : [lindex $partition_x $index] + $width + $channel / 2 - 0.5}]
  set patterns {}
  foreach pattern [list $tap_pattern $regbus_pattern] {
    lappend patterns [format $pattern $index]
  }
  guide_units slice$index $patterns [list $x0 $strip_bottom $x1 $guide_low]
}
guide_units axi [list $axi_pattern] [list $core_llx $core_lly $axi_east $guide_low]

# PINS OVER THE PARTITIONS
# Ports wired straight to a partition pin leave on the nearest north or south edge,
# straight across from that pin and on its layer.
proc partition_iterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      return $iterm
    }
  }
  return NULL
}
set straight_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $centre_pins $name] >= 0} {
    continue
  }
  set iterm [partition_iterm $bterm]
  if {$iterm eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge_y [expr {$y < $die_height / 2 ? 0.0 : $die_height}]
  if {[string match egr* $name] && $edge_y != 0.0} {
    error "$name: partition pin [$iterm getName] is not on the south half"
  }
  set layer $pin_layer_ver
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_layer [$geometry getTechLayer]
      if {$pin_layer ne "NULL" && [$pin_layer getDirection] eq "VERTICAL"} {
        set layer [$pin_layer getName]
      }
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
  incr straight_pins
}
puts "pins straight over partition pins: $straight_pins"

# CLOCK, RESET AND SCAN ENABLE
set centre [expr {$die_width / 2.0}]
set offset [expr {-0.5 * ([llength $centre_pins] - 1)}]
foreach name $centre_pins {
  if {[$block findBTerm $name] ne "NULL"} {
    place_pin -pin_name $name -layer $pin_layer_ver -location [list [expr {$centre + $offset}] $die_height] -force_to_die_boundary
  }
  set offset [expr {$offset + 1.0}]
}

# PIN GROUPS
proc unplaced_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE" && [$pin getPlacementStatus] ne "UNPLACED"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
for {set stream 0} {$stream < 4} {incr stream} {
  lassign [lindex $ingress_x $stream] x0 x1
  set_io_pin_constraint -pin_names [unplaced_ports ing${stream}_*] -region [format "top:%.3f-%.3f" $x0 $x1]
}
set_io_pin_constraint -pin_names [concat [unplaced_ports s_axi_*] [unplaced_ports axi_*]] \
  -region [format "left:%.3f-%.3f" $core_lly $core_ury]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set names [concat [unplaced_ports "scan_in\\\[$chain\\\]"] [unplaced_ports "scan_out\\\[$chain\\\]"]]
  if {$chain < $top_scan_chains / 2} {
    lappend west_chains {*}$names
  } else {
    lappend east_chains {*}$names
  }
}
if {[llength $west_chains] > 0} {
  set_io_pin_constraint -pin_names $west_chains -region [format "top:%.3f-%.3f" [expr {$core_llx + 5}] [expr {$third - 5}]]
}
if {[llength $east_chains] > 0} {
  set_io_pin_constraint -pin_names $east_chains -region [format "top:%.3f-%.3f" [expr {2 * $third + 5}] [expr {$core_urx - 5}]]
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 5

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets VDD -width $strap5_width -pitch [expr {2 * $strap5_pitch}] -offset $strap5_offset
add_pdn_stripe -grid top -layer M5 -nets VSS -width $strap5_width -pitch [expr {2 * $strap5_pitch}] \
  -offset [expr {$strap5_offset + $strap5_pitch}]
add_pdn_stripe -grid top -layer M6 -width $strap6_width -spacing $strap6_spacing -pitch $strap6_pitch -offset $strap6_offset
add_pdn_stripe -grid top -layer M7 -width $strap7_width -spacing $strap7_spacing -pitch $strap7_pitch -offset $strap7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_cut_pitch

# The partitions' supply pins are on M6 under the M7 straps.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch
pdngen

# CHECKS
check_macros_and_supplies $block $partition_master -floorplanning

# SAVE
file mkdir $results_dir
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
