source [file dirname [info script]]/../l4/setup.tcl

# PATHS
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/m32/pnr"}]
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/m32/synth/fxe.v"}]

# OUTLINE AND PINS
# The die, the core rows and every signal pin are those of the routed
# release 4.0 database, so that either four-lane part fits the same hole.
set base_def [expr {[info exists ::env(M32_BASE_DEF)] ? $::env(M32_BASE_DEF) : "build/l4/pnr/final.def"}]
source [file dirname [info script]]/settings.tcl
