proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc input {path} {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        error "flat timing: input $path is missing, unreadable or empty"
    }
    return $path
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
if {$corner ni {SS TT FF}} {
    error "flat timing: unknown corner $corner"
}
set design [setting FLAT_DESIGN hqm]
set block [setting FLAT_BLOCK hqm_port]
set top_run [setting FLAT_TOP_RUN build/signoff/$design]
set block_run [setting FLAT_BLOCK_RUN build/signoff/$block]
set sdc_file [setting FLAT_SDC constraints/$design.$mode.sdc]
set reports [file join [setting FLAT_OUT build/flat] $mode $corner]
file mkdir $reports

# LIBERTY
# Every Vt of the kit at this corner. The SRAMs have a typical view only.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty [input $kit_lib/asap7sc7p5t_$name]
    }
}
set sram_masters {fakeram_256x128 fakeram7_256x32}
foreach master $sram_masters {
    read_liberty [input $kit_lib/$master.lib]
}

# NETLISTS
read_verilog [input $top_run/layout/final.v]
if {$block ne ""} {
    read_verilog [input $block_run/layout/final.v]
}
if {[link_design -no_black_boxes $design] eq "0"} {
    error "flat timing: $design does not link, a cell or module is missing"
}

set blocks {}
if {$block ne ""} {
    set blocks [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]
    if {![llength $blocks]} {
        error "flat timing: $design holds no instance of $block"
    }
}

# PARASITICS
set top_spef [input $top_run/parasitics/$corner.spef]
if {$block ne ""} {
    set block_spef [input $block_run/parasitics/$corner.spef]
}

proc read_parasitics {} {
    read_spef $::top_spef
    foreach instance $::blocks {
        read_spef -path $instance $::block_spef
    }
}
read_parasitics

# ANNOTATION
# A SPEF of another netlist leaves drivers without parasitics, or with only part of them. Drivers
# without a load (unused macro outputs, reserved inputs) have none and are let through.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set file [open $reports/annotation.rpt]
set annotation [read $file]
close $file
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
        set section none
    } elseif {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
        set section partial
    } elseif {$section eq "none" && [regexp {^\s+(\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
            if {![llength $net]} continue
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "flat timing: no driver $name in the design"
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr unannotated
        }
    }
}
if {$unannotated || $partial} {
    error "flat timing: $unannotated loaded drivers have no parasitics and $partial have part, see $reports/annotation.rpt"
}

# CONSTRAINTS
# The port budgets are measured on the built tree, so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc [input $sdc_file]
set_propagated_clock [all_clocks]

# The top's SDC cannot name the SRAMs inside the partitions, which have a typical view only.
# They get the partition's 10% cell derate here, as in its own sign-off.
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Loads set by the SDC after a SPEF are timed wrongly until the SPEF is read again.
read_parasitics
set_cmd_units -time ps

# The port budgets count from this mean, which takes in the partitions' registers here.
set arrivals {}
foreach clock [all_clocks] {
    lappend arrivals [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# SLACK
set failures {}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach {side value} [list setup $setup_wns hold $hold_wns] {
    if {abs($value) > 1e20} {
        lappend failures "$side: no timed path"
    } elseif {$value < 0} {
        lappend failures [format "%s: worst slack %.1f ps" $side $value]
    }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    >> $reports/paths.rpt

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set file [open $reports/unconstrained.rpt]
set text [read $file]
close $file
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}

# BOUNDARY
# Paths through the partitions' pins, by interface, with the eg_* outputs followed to the egr* ports.
# A group without a timed path fails like a negative slack, since its interface would go untimed.
set groups {
    "lanes and taps into partitions"          input  {xin_*}       {}
    "register bus and reset into partitions"  input  {rb_* rst_n}  {}
    "credits out of partitions"               output {xin_credit}  {}
    "register bus out of partitions"          output {rb_*}        {}
    "egress out of partitions to egr ports"   output {eg_*}        egr*
    "egress ready into partitions"            input  {eg_ready}    {}
    "scan into partitions"                    input  {scan_in*}    {}
    "scan out of partitions"                  output {scan_out*}   {}
}
set boundary_lines {}
set boundary_failures {}
close [open $reports/boundary.rpt w]
foreach {label direction names ports} [expr {[llength $blocks] ? $groups : {}}] {
    set patterns {}
    foreach instance $blocks {
        foreach name $names {
            lappend patterns $instance/$name
        }
    }
    set pins [get_pins -quiet -filter "direction == $direction" $patterns]
    if {![llength $pins]} {
        error "flat timing: no pin of $block matches $names"
    }
    set selection [list -through $pins]
    if {$ports ne ""} {
        lappend selection -to [get_ports -filter "direction == output" $ports]
    }

    set line [format "  %-40s" $label]
    set failed {}
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            append line [format "  %-5s no timed path" $check]
            lappend failed $check
            continue
        }
        set worst [lindex $ends 0]
        set slack [get_property $worst slack]
        append line [format "  %-5s %8.1f ps at %s" $check $slack [get_full_name [get_property $worst endpoint]]]
        if {$slack < 0} {
            lappend failed $check
        }

        set file [open $reports/boundary.rpt a]
        puts $file "$label, $check"
        close $file
        report_checks {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $reports/boundary.rpt
    }
    lappend boundary_lines $line
    if {[llength $failed]} {
        lappend boundary_failures "$label ([join $failed {, }])"
    }
}
if {[llength $boundary_failures]} {
    lappend failures "boundary: [join $boundary_failures {, }]"
}

# SUMMARY
set summary [list [format "%-5s %s  %s  setup WNS %.1f ps TNS %.1f ps  hold WNS %.1f ps TNS %.1f ps  unconstrained endpoints %d" \
    $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}] $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]]
if {[llength $blocks]} {
    lappend summary "  $design with [llength $blocks] instances of $block, SDC $sdc_file"
} else {
    lappend summary "  $design alone, SDC $sdc_file, no partition boundary"
}
lappend summary "  mean clock arrival at the registers: [join $arrivals {, }]"
lappend summary {*}$boundary_lines {*}[lmap failure $failures { string cat "  failed: " $failure }]
set file [open $reports/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

if {[llength $failures]} {
    exit 1
}
