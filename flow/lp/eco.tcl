source [file dirname [info script]]/setup.tcl
source $flow_dir/fxe/eco.tcl
