source flow/port/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wiring on M2 to M6 over the cells and macros, without fillers and supply.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4 M5 M6} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 1400 $::env(PICTURE_PNG)
}
gui::show $view false
