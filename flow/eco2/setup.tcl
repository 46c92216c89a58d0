source [file dirname [info script]]/../fxe/setup.tcl

# ECO SETTINGS
# The routed release 1.1 database is the start. Only M1 to M5 may change, so
# a tapped net must have no wire above M5, and the router stays below M6.
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/eco1/pnr"}]
set eco2_top_layer M5
set eco2_layers M2-M5
set eco2_spare_reach 40.0                ;# um, register to spare, Manhattan
set eco2_setup_margin 20.0               ;# ps, an error below it
set eco2_hold_margin 5.0                 ;# ps, an error below it
