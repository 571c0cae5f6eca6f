# LANE REPEATERS
# Each lane bit is one net from its launch register to the select gates of the
# eight taps. Global placement buffers it as it likes; those buffers are taken
# out and every bit is repeated in columns at the spacing of its layer, one
# repeater a column, all of a bit's repeaters at one height, so that the bit
# runs straight along one track from its launch register to the end taps.
# The lane nets and repeaters are then left alone by every later repair.

proc lane_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lane_launch_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp $::lane_launch_pattern [string map {\\ {}} [$inst getName]] -> stream bit]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] $stream $bit]
      }
    }
  }
  return $nets
}

# Buffers that placement put on the lanes: every buffer reached from a launch
# register through buffers only.
proc lane_placement_buffers {block} {
  set found {}
  foreach entry [lane_launch_nets $block] {
    set nets [list [lindex $entry 0]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
          continue
        }
        lappend found [$load getName]
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

set lane_buffers [lane_placement_buffers $block]
puts "lane buffers from global placement: [llength $lane_buffers]"
if {[llength $lane_buffers] > 0} {
  remove_buffers {*}$lane_buffers
}

set core [$block getCoreArea]
set partition_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set lane_low [expr {$partition_top + [ord::microns_to_dbu $lane_edge]}]
set lane_high [expr {[$core yMax] - [ord::microns_to_dbu $lane_edge]}]
set lane_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set lane_entries [lane_launch_nets $block]
set lane_bits [llength $lane_entries]
if {$lane_bits != $lane_bit_count} {
  error "found $lane_bits lane bits, not $lane_bit_count"
}
set lane_repeaters 0
set lane_repeater_names {}
set lane_nets {}

# Heights. The bits of each layer are spread evenly over the strip on their
# own, bit by bit and stream by stream, so that the two layers interleave and
# no stretch of the strip holds more bits of a layer than it has tracks.
set lane_layer_entries [dict create M4 {} M6 {}]
foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $lane_entries]] {
  set layer [expr {([lindex $entry 2] % $lane_m6_period) < $lane_m6_bits ? "M6" : "M4"}]
  dict lappend lane_layer_entries $layer $entry
}
set lane_plan {}
dict for {layer entries} $lane_layer_entries {
  set count [llength $entries]
  set rank 0
  foreach entry $entries {
    set y [expr {$lane_low + int(($rank + 0.5) * ($lane_high - $lane_low) / $count)}]
    lappend lane_plan [list {*}$entry $layer $y]
    incr rank
  }
}

foreach entry $lane_plan {
  lassign $entry net stream bit layer y
  set spacing [ord::microns_to_dbu [dict get $lane_spacing $layer]]
  set column_offset [expr {int([dict get $lane_column_offset $layer] * $spacing)}]
  set driver [$net getFirstOutput]
  set launch_x [lindex [lane_location [$driver getInst]] 0]
  set net_name [$net getName]

  # Loads west and east of the launch register, each with its distance. The
  # next flop of a scan chain stays on the register's own net.
  set loads {west {} east {}}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      continue
    }
    set x [lindex [lane_location [sta::sta_to_db_inst [$pin instance]]] 0]
    set side [expr {$x < $launch_x ? "west" : "east"}]
    dict lappend loads $side [list $pin [expr {abs($x - $launch_x)}]]
  }

  # Columns of this bit's layer that a branch passes. The launch repeater
  # drives both branches up to the nearest column on each side, one spacing
  # in all, like any other stage.
  foreach side {west east} {
    set branch [dict get $loads $side]
    if {[llength $branch] == 0} {
      continue
    }
    set far [lindex [lsort -integer -index 1 $branch] end 1]
    set direction [expr {$side eq "west" ? -1 : 1}]
    set columns {}
    for {set k -20} {$k <= 20} {incr k} {
      set distance [expr {$direction * ($lane_centre + $column_offset + $k * $spacing - $launch_x)}]
      if {$distance > 0 && $distance < $far} {
        lappend columns $distance
      }
    }

    # From the far end back: each repeater drives the loads beyond its column
    # and the next repeater's input.
    set next_input {}
    set limit ""
    foreach column [lsort -integer -decreasing $columns] {
      set pins $next_input
      foreach load $branch {
        lassign $load pin distance
        if {$distance >= $column && ($limit eq "" || $distance < $limit)} {
          lappend pins $pin
        }
      }
      set limit $column
      if {[llength $pins] == 0} {
        continue
      }
      set x [expr {$launch_x + $direction * $column}]
      set repeater [insert_buffer -buffer_cell $lane_repeater_cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name lane_repeater -net_name lane]
      set name [get_full_name $repeater]
      set next_input [get_pins $name/A]
      lappend lane_nets [[[$block findInst $name] findITerm Y] getNet]
      lappend lane_repeater_names $name
      incr lane_repeaters
    }
  }

  # The launch register drives one repeater straight above or below it at
  # the bit's height, which drives both branches. The register's own net
  # keeps only the scan chain, which the clock tree stage may reorder.
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input && lib_pin_name != SI"]
  set repeater [insert_buffer -buffer_cell $lane_repeater_cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $launch_x] [ord::dbu_to_microns $y]] \
    -buffer_name lane_launch -net_name lane]
  set name [get_full_name $repeater]
  lappend lane_nets [[[$block findInst $name] findITerm Y] getNet]
  lappend lane_repeater_names $name
  incr lane_repeaters
}

foreach net $lane_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach name $lane_repeater_names {
  set_dont_touch [get_cells $name]
}
puts "lane bits $lane_bits, repeaters $lane_repeaters, nets [llength $lane_nets]"

# OTHER NETS OF THE STRIP
# Nets between the strip's own cells keep to M2 and M3 with the cells' wiring,
# so that M4 and M6 stay with the lanes and the long nets. Nets of ports,
# partitions and clocks are left free, and so are nets with a pin in the rows
# along the partitions' north edge, where the taps meet the xin_* pins.
set lane_set [dict create]
foreach net $lane_nets {
  dict set lane_set [$net getName] 1
}
set edge_limit [expr {$partition_top + [ord::microns_to_dbu $strip_edge_rows]}]
set strip_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [dict exists $lane_set [$net getName]]} {
    continue
  }
  set keep 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" ||
        ([[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK") ||
        [lindex [lane_location $inst] 1] < $edge_limit} {
      set keep 0
      break
    }
  }
  if {$keep && [llength [$net getITerms]] > 1} {
    lappend strip_nets [$net getName]
  }
}
source tools/hooks/strip_net_layers.tcl
puts "strip nets on $strip_net_layers: [llength $strip_nets]"
