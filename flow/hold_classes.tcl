# Counts the hold buffers of a routed database by what they delay, and
# writes one line per class to HOLD_REPORT.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# SOURCE
# Back from the head of a chain of hold buffers through other buffers to an
# input port or the first other driver.
proc chain_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![hold_buffer $inst]} {
            return [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
        }
        set net [input_net $inst]
    }
    error "driver of [$net getName] is more than 64 buffers back"
}

# LOADS
# Forward from a hold buffer through buffers to the pins and ports it
# delays.
proc chain_loads {inst} {
    set loads {}
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend loads output_port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend loads macro_pin
            } elseif {[string match BUF* [$master getName]] || [hold_buffer $load]} {
                lappend nets [output_net $load]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads scan_input
            } elseif {[$master isSequential]} {
                lappend loads register_input
            } else {
                lappend loads logic_input
            }
        }
    }
    return $loads
}

# CLASSES
# Each hold buffer counts once, in the class of its chain: shift paths,
# then ports, then macro pins, then registers fed by logic.
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr total
    set head $inst
    set net [input_net $head]
    while {[$net getFirstOutput] ne "NULL" && [hold_buffer [[$net getFirstOutput] getInst]]} {
        set head [[$net getFirstOutput] getInst]
        set net [input_net $head]
    }
    set source [chain_source $net]
    set loads [chain_loads $inst]
    if {"scan_input" in $loads} {
        set class "shift path"
    } elseif {$source eq "port"} {
        set class "from an input port"
    } elseif {"output_port" in $loads} {
        set class "to an output port"
    } elseif {"macro_pin" in $loads} {
        set class "to a macro or partition pin"
    } elseif {$source eq "register"} {
        set class "register to register"
    } else {
        set class "through logic"
    }
    dict incr classes $class
}

set output [open $::env(HOLD_REPORT) w]
puts $output [format "%-30s %6d" "hold buffers" $total]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $output [format "%-30s %6d" $class $count]
}
close $output
puts "hold buffers: $total, by class in $::env(HOLD_REPORT)"
