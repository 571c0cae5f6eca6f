# SCAN FLOP SWAP
# Each DFFHQN of the top becomes the SDFH of the same drive and name, with SE on scan_en
# and SI left open until the chains are stitched.
proc scan_swap {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] disconnect
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# CLOCK OF A FLOP
# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set through NULL
    foreach pin {CLK A} {
      set candidate [$driver_inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set through $candidate
        break
      }
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# STITCH BY LOCATION
# The flops of each clock are laid out in a serpentine along the longer side of their
# spread, in bands of band_width, and cut into chains of at most max_length. Chains take
# the scan ports from 0 up to chain_ports - 1, and each one's ports move to the die edge
# next to its ends: north for the strip, west for the AXI region.
proc scan_stitch {block max_length chain_ports band_width} {
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
  }

  # Each clock gets the fewest chains that keep to max_length, and the ports left over go,
  # one at a time, to the clock whose chains are longest, so that every port carries a chain.
  set counts {}
  foreach clock [dict keys $domains] {
    set count [llength [dict get $domains $clock]]
    dict set counts $clock [expr {($count + $max_length - 1) / $max_length}]
  }
  set spare [expr {$chain_ports - [tcl::mathop::+ {*}[dict values $counts]]}]
  while {$spare > 0} {
    set longest ""
    foreach clock [lsort [dict keys $counts]] {
      set length [expr {double([llength [dict get $domains $clock]]) / [dict get $counts $clock]}]
      if {$longest eq "" || $length > $best} {
        set longest $clock
        set best $length
      }
    }
    dict incr counts $longest
    incr spare -1
  }

  set chain 0
  set report {}
  foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set xs {}
    set ys {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along [expr {$span_x >= $span_y ? 0 : 1}]
    set band [ord::microns_to_dbu $band_width]
    set keyed {}
    foreach inst $flops {
      set location [$inst getLocation]
      set major [lindex $location $along]
      set minor [lindex $location [expr {1 - $along}]]
      set index [expr {$major / $band}]
      if {$index % 2} {
        set minor [expr {-$minor}]
      }
      lappend keyed [list $index $minor $major [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 3 $keyed]]]]
    set count [llength $ordered]
    set chains [dict get $counts $clock]
    set length [expr {($count + $chains - 1) / $chains}]
    for {set start 0} {$start < $count} {incr start $length} {
      if {$chain >= $chain_ports} {
        error "scan: $clock needs more than $chain_ports chains"
      }
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      scan_link_chain $block $chain $members $along
      lappend report [list $chain $clock [llength $members]]
      incr chain
    }
  }
  foreach line $report {
    puts [format "scan chain %2d: %-8s %4d flops" {*}$line]
  }
  return $report
}

proc scan_link_chain {block chain members along} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach member $members {
    set inst [lindex $member 4]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was driven low: free the port and drop the driver that is left idle.
  set out_net [$scan_out getNet]
  $scan_out disconnect
  scan_remove_idle $out_net
  $scan_out connect $previous

  # Ports beside the chain ends.
  set die [$block getDieArea]
  foreach {port member} [list $scan_in [lindex $members 0] $scan_out [lindex $members end]] {
    lassign [[lindex $member 4] getLocation] x y
    if {$along == 0} {
      set edge north
      set layer $::pin_layer_ver
      set coordinate [scan_free_position $block $edge $layer $x]
      set location [list [ord::dbu_to_microns $coordinate] [ord::dbu_to_microns [$die yMax]]]
    } else {
      set edge west
      set layer $::pin_layer_hor
      set coordinate [scan_free_position $block $edge $layer $y]
      set location [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $coordinate]]
    }
    place_pin -pin_name [$port getName] -layer $layer -location $location -force_to_die_boundary
  }
}

# IDLE DRIVERS
# Cells left driving nothing are removed, back along their inputs.
proc scan_remove_idle {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# FREE PLACE ON AN EDGE
# The track nearest to want (dbu along the edge) that keeps two tracks from every pin
# and supply strap that reaches that edge on the same layer.
proc scan_free_position {block edge layer_name want} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set reach [ord::microns_to_dbu 5.0]
  set boxes {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      lappend boxes {*}[$swire getWires]
    }
  }
  set taken {}
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$edge eq "north" && [$box yMax] >= [$die yMax] - $reach} {
      lappend taken [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box xMax] + 2 * $pitch}]]
    } elseif {$edge eq "west" && [$box xMin] <= [$die xMin] + $reach} {
      lappend taken [list [expr {[$box yMin] - 2 * $pitch}] [expr {[$box yMax] + 2 * $pitch}]]
    }
  }
  set first [lindex $tracks 0]
  set index [expr {round(double($want - $first) / $pitch)}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} {
        continue
      }
      set position [lindex $tracks $candidate]
      set clear 1
      foreach interval $taken {
        if {$position > [lindex $interval 0] && $position < [lindex $interval 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $position
      }
    }
  }
  error "scan: no free $layer_name track on the $edge edge near $want"
}
