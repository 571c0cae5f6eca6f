set required {ACCOUNT_DB ACCOUNT_SPEF ACCOUNT_SDC ACCOUNT_LIBERTY ACCOUNT_PORTS ACCOUNT_HOLD_OUT}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "account: $name is not set"
  }
}
foreach file [concat $::env(ACCOUNT_DB) $::env(ACCOUNT_SPEF) $::env(ACCOUNT_SDC) $::env(ACCOUNT_LIBERTY)] {
  if {![file readable $file]} {
    error "account: cannot read $file"
  }
}

# READ
# Hold at the fast corner, with the flow's own extraction.
foreach lib $::env(ACCOUNT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ACCOUNT_DB)
set ::clock_tree_built 1
source $::env(ACCOUNT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ACCOUNT_SPEF)

# INPUT PORTS
# For each input port, the slack of its shortest path and the delay that its hold cells add on it.
set output [open $::env(ACCOUNT_HOLD_OUT) w]
puts $output [join {kind name slack_ps hold_delay_ps hold_cells} \t]
set ports 0
foreach pattern $::env(ACCOUNT_PORTS) {
  foreach port [get_ports -quiet -filter "direction == input" $pattern] {
    set ends [find_timing_paths -path_delay min -from $port -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set pins [lreverse [[$end path] pins]]
    set hold_delay 0.0
    set hold_cells 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      if {![string match hold* [get_full_name [$pin instance]]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set previous [lindex $pins [expr {$index - 1}]]
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_min_fall]) / 2}]
      set before [expr {([get_property $previous arrival_min_rise] + [get_property $previous arrival_min_fall]) / 2}]
      set hold_delay [expr {$hold_delay + $arrival - $before}]
      incr hold_cells
    }
    puts $output [join [list port [get_full_name $port] [format %.1f [expr {[$end slack] * 1e12}]] \
      [format %.1f $hold_delay] $hold_cells] \t]
    incr ports
  }
}
if {$ports == 0} {
  error "account: no timed input port matches $::env(ACCOUNT_PORTS)"
}

# PARTITION PINS
# At the top, the hold slack of the partitions' input pins against the partition's view.
set partition_pins {}
if {[info exists ::env(ACCOUNT_PARTITION_PINS)]} {
  set partition_pins [get_pins -quiet -filter "direction == input" $::env(ACCOUNT_PARTITION_PINS)]
  if {[llength $partition_pins] == 0} {
    error "account: no partition pin matches $::env(ACCOUNT_PARTITION_PINS)"
  }
  foreach end [find_timing_paths -path_delay min -to $partition_pins -group_path_count [llength $partition_pins] \
      -endpoint_path_count 1] {
    puts $output [join [list partition_pin [get_full_name [get_property $end endpoint]] \
      [format %.1f [expr {[$end slack] * 1e12}]] 0.0 0] \t]
  }
}
close $output
puts "hold: $ports ports and [llength $partition_pins] partition pins"
