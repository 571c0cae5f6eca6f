# The layout shell's own wiring check (opens, dead ends, rings and joints by metal alone), after the router's check.
set wiring_faults [check_wiring]
puts "wiring check: $wiring_faults faults"
