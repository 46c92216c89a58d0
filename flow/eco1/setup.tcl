source [file dirname [info script]]/../fxe/setup.tcl

# ECO SETTINGS
# The release 1.0 database is the start. New nets are timed on placement
# estimates before they are routed, so hold is repaired to a margin that
# covers the wire that the router adds and the extraction's spread.
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/pnr"}]
set eco_repair_hold_margin 12.0                 ;# ps, at every mode and corner
set eco_repair_setup_margin 20.0                ;# ps, an error below it
set eco_hold_buffers_max 6                       ;# delay buffers a pin
set site_reach_rows 40
