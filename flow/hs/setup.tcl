source [file dirname [info script]]/../lp/setup.tcl

# PATHS
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/hs/pnr"}]
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/hs/synth/fxe.v"}]

# CLOCK
# The functional SDC reads the grade's core period from this variable. The
# stages that release 3.0 shares with release 1.0 source this file first.
set ::fxe_core_period 833

# PLACEMENT
# Release 3.0 repairs setup once the cells are legal, ahead of the tree.
set place_setup_margin 10.0                     ;# ps
