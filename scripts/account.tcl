set required {ACCOUNT_DB ACCOUNT_SPEF ACCOUNT_SDC ACCOUNT_LIBERTY ACCOUNT_ACTIVITY ACCOUNT_OUT}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "account: $name is not set"
  }
}
foreach file [concat $::env(ACCOUNT_DB) $::env(ACCOUNT_SPEF) $::env(ACCOUNT_SDC) $::env(ACCOUNT_LIBERTY) $::env(ACCOUNT_ACTIVITY)] {
  if {![file readable $file]} {
    error "account: cannot read $file"
  }
}
set out $::env(ACCOUNT_OUT)
file mkdir $out

# Placed cells and partitions, without fill, well taps and end caps.
proc cell_counted {inst} {
  set type [[$inst getMaster] getType]
  expr {$type eq "BLOCK" || ([string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP})}
}

# READ
# Power is taken at the typical corner, the one that sign-off's power check uses.
foreach lib $::env(ACCOUNT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ACCOUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
source $::env(ACCOUNT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ACCOUNT_SPEF)

# ACTIVITY
# The workload's activity file sets ::so::activity(NAME) to {transitions per second, duty},
# with NAME a port or INSTANCE.PIN, and then applies them with commands of the sign-off's own
# power script. Only the settings are taken here. Instance names hold dots of their own, so
# pins are matched by building the same key from the database rather than by parsing it.
namespace eval ::so {}
set input [open $::env(ACCOUNT_ACTIVITY)]
while {[gets $input line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $input
set entries [array size ::so::activity]
if {$entries == 0} {
  error "account: no activity in $::env(ACCOUNT_ACTIVITY)"
}
set clock_period inf
foreach clock [all_clocks] {
  if {[get_property $clock period] < $clock_period} {
    set clock_period [get_property $clock period]
    set fastest $clock
  }
}

# The timer's activity is counted per period of the fastest clock. The SDC gives times in ps,
# which the fastest clock's own port, toggling twice a period, confirms.
set seconds_per_period [expr {$clock_period * 1e-12}]
set clock_port [get_full_name [lindex [get_property $fastest sources] 0]]
if {![info exists ::so::activity($clock_port)]} {
  error "account: no activity for the clock port $clock_port"
}
set clock_activity [expr {[lindex $::so::activity($clock_port) 0] * $seconds_per_period}]
if {abs($clock_activity - 2.0) > 0.05} {
  error "account: $clock_port toggles [format %.3f $clock_activity] times a period, not 2"
}

set annotated 0
set signal_pins 0
foreach inst [$block getInsts] {
  if {![cell_counted $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr signal_pins
    set key "$name.[[$iterm getMTerm] getName]"
    if {![info exists ::so::activity($key)]} {
      continue
    }
    lassign $::so::activity($key) rate duty
    set_power_activity -pins [sta::db_to_sta_pin $iterm] -activity [expr {$rate * $seconds_per_period}] -duty $duty
    incr annotated
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![info exists ::so::activity($name)]} {
    continue
  }
  lassign $::so::activity($name) rate duty
  set_power_activity -input_ports [get_ports $name] -activity [expr {$rate * $seconds_per_period}] -duty $duty
}
puts "activity: $annotated of $signal_pins instance pins from $entries entries"
if {$annotated < 0.95 * $signal_pins} {
  error "account: only $annotated of $signal_pins pins matched the activity file"
}

# INSTANCES
# One row per placed cell or partition: power in watts, area in um2.
set corner [sta::cmd_corner]
set rows [open $out/instances.tsv w]
puts $rows [join {name master type vt area x y sequential internal switching leakage} \t]
set total_power 0.0
foreach inst [$block getInsts] {
  if {![cell_counted $inst]} {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  set sta_inst [sta::db_inst_to_sta $inst]
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
  set total_power [expr {$total_power + $total}]
  set vt -
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  lassign [$inst getLocation] x y
  puts $rows [join [list [string map {\\ {}} [$inst getName]] [$master getName] $type $vt \
    [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$master isSequential] $internal $switching $leakage] \t]
}
close $rows

# CONNECTIONS
# Signal pins with their direction and net, and the design's ports.
set pins [open $out/pins.tsv w]
puts $pins [join {instance pin direction net} \t]
foreach inst [$block getInsts] {
  if {![cell_counted $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : ([$iterm isInputSignal] ? "in" : "inout")}]
    puts $pins [join [list $name [[$iterm getMTerm] getName] $direction [string map {\\ {}} [$net getName]]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "port_in" : "port_out"}]
  puts $pins [join [list [$bterm getName] - $direction [string map {\\ {}} [$net getName]]] \t]
}
close $pins

# SUMMARY
set summary [open $out/power_total.txt w]
puts $summary "activity_pins $annotated"
puts $summary "signal_pins $signal_pins"
puts $summary [format "power_mw %.4f" [expr {$total_power * 1e3}]]
close $summary
puts [format "power: %.3f mW over the instances" [expr {$total_power * 1e3}]]
