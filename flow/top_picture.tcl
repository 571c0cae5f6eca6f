source [file join [file dirname [info script]] top config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(PICTURE_DEF)

# Cells and partitions only: wires, taps and the grid would hide the strip.
save_image -width 6000 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions false} $::env(PICTURE_PNG)
