if {$::env(PICTURE_LEVEL) eq "top"} {
    source flow/top/config.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $partition_lef]] {
        read_lef $lef
    }
} else {
    source flow/port/config.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# SPARES AND THEIR USE
# Every spare in one colour, and the spares that a metal-only change took in another.
set used {}
if {[info exists ::env(PICTURE_USED)]} {
    set input [open $::env(PICTURE_USED)]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^\s*\{(spare_\S+)\s} $line -> name]} {
            lappend used $name
        }
    }
    close $input
}
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "spare_*" -highlight 0
    foreach name $used {
        select -type Inst -name $name -highlight 1
    }
    gui::clear_selections
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
