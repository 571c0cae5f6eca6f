# MACROS AND SUPPLIES
# Every partition lies fixed in the core, unrotated, on its grid and clear of the others,
# and every supply pin of every instance is on a net. Any miss stops the run.
proc check_macros_and_supplies {block master_name {grid_options {}}} {
  set faults 0
  set grid [ord::microns_to_dbu $::partition_grid_x]
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR: $name lies outside the core"
      incr faults
    }
    if {[$inst getOrient] ne "R0"} {
      puts "ERROR: $name is [$inst getOrient], not R0"
      incr faults
    }
    if {![$inst isFixed]} {
      puts "ERROR: $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid != 0} {
      puts "ERROR: $name is off the partition grid"
      incr faults
    }
    foreach other $partitions {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "ERROR: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      puts "ERROR: $net grid: $message"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$faults faults in the partitions or the supplies"
  }
  puts "partitions and supplies: [llength $partitions] partitions legal, every supply pin connected"
}

# FLOP PINS BY NAME
proc flop_pins {block pattern pin} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm $pin] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend pins {*}[get_pins -quiet "[$inst getName]/$pin"]
    }
  }
  return $pins
}

# STRIP CUTS
# Horizontal wires of the global route across vertical cuts of the strip, by layer,
# against the tracks that the strip holds on that layer.
proc report_strip_cuts {block file y_low y_high x_low x_high step} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 &&
        [$layer getRoutingLevel] <= 7} {
      lappend layers [$layer getName]
    }
  }
  set y0 [ord::microns_to_dbu $y_low]
  set y1 [ord::microns_to_dbu $y_high]
  set cuts {}
  for {set x [expr {$x_low + $step / 2.0}]} {$x < $x_high} {set x [expr {$x + $step}]} {
    lappend cuts [ord::microns_to_dbu $x]
  }
  set usage {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {[lsearch -exact $layers $name] < 0} {
        continue
      }
      set box [$guide getBox]
      if {[$box dx] <= [$box dy] || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      set index 0
      foreach cut $cuts {
        if {$cut > [$box xMin] && $cut < [$box xMax]} {
          dict incr usage "$name,$index"
        }
        incr index
      }
    }
  }
  set capacity {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set count 0
    foreach y [$grid getGridY] {
      if {$y >= $y0 && $y < $y1} {
        incr count
      }
    }
    dict set capacity $name $count
  }
  set channel [open $file w]
  puts $channel [format "%-10s %s" "cut_um" [join [lmap name $layers {format "%14s" "$name/[dict get $capacity $name]"}] ""]]
  set worst {}
  set index 0
  foreach cut $cuts {
    set row [format "%-10.1f" [ord::dbu_to_microns $cut]]
    foreach name $layers {
      set used [expr {[dict exists $usage "$name,$index"] ? [dict get $usage "$name,$index"] : 0}]
      set share [expr {100.0 * $used / max(1, [dict get $capacity $name])}]
      append row [format "%8d %4.0f%%" $used $share]
      if {![dict exists $worst $name] || $share > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $share [ord::dbu_to_microns $cut] $used]
      }
    }
    puts $channel $row
    incr index
  }
  foreach name $layers {
    lassign [dict get $worst $name] share x used
    set line [format "worst %s: %d of %d tracks (%.0f%%) at x %.1f um" $name $used [dict get $capacity $name] $share $x]
    puts $channel $line
    puts $line
  }
  close $channel
}
