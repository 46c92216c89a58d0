source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wiring would hide the cells.
set hidden {Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
