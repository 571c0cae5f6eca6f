source flow/port/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The control column around the new cells, 20 um beyond their extent.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match eco_b0_* [$inst getName]] || [string match {u_bank_ctrl.loss_count*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
}
set margin 20.0
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# Cells and macros without wiring, the ECO's new cells and flops highlighted.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name "eco_b0_*" -highlight 0
    select -type Inst -name "u_bank_ctrl.loss_count*" -highlight 1
    gui::clear_selections
    save_image -area $window -width 1000 $::env(PICTURE_PNG)
}
gui::show $view false
