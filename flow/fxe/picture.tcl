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
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE_FILE)
