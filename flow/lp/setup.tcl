source [file dirname [info script]]/../fxe/setup.tcl

# PATHS
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/lp/pnr"}]
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/lp/synth/fxe.v"}]

# CONSTRAINTS
# Both mode SDCs time scan_en at its port budget when this is set. The levels
# of releases 2.1 to 5.1 source this file, and it must be set before any
# stage reads an SDC.
set ::fxe_scan_en_timed 1

# FLOORPLAN
# Die, core rows and signal pins are copied from the routed release 1.2
# database, so that the block stays a drop-in for it. The 56% that sized the
# outline at RTL freeze is not applied again.
set base_def [expr {[info exists ::env(LP_BASE_DEF)] ? $::env(LP_BASE_DEF) : "build/eco2/pnr/final.def"}]

# SPARE FIELD
# The kinds, tile pitch and regions of release 1.1, placed before global
# placement and held there.
set spare_pitch 30.0                            ;# um, side of a tile
set spare_min_part 5.0                          ;# um, thinner pieces get no cluster
set spare_cluster {
  flop  SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# PLACEMENT
set broadcast_buffer BUFx2_ASAP7_75t_L
set broadcast_mouth_offset 3.0                  ;# um from the mouth into the band, past the halo
set lane_copy_pattern {u_dispatcher[./]g_constants\\?\[LANE\\?\][./]}
set displacement_listed 400                     ;# moves listed in the placement report

# CLOCK TREE
set gate_balance_threshold 10.0                 ;# ps from the neighbours' mean at SS, either way
set gate_lift_levels 4
set bank_strong_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_master ICGx1_ASAP7_75t_L
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set bank_trim_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

# GLOBAL ROUTE
# The routed hold round on extracted wires keeps 5 ps at every endpoint and
# the port paths their own uncertainty. Release 1.0 kept 8 ps on global
# routes before it, which bought hold buffers that the routed round does not
# need, so release 2.0 keeps the routed round's 5 ps there too.
set route_hold_margin 5.0

# RECOVERY
# Recovery keeps 20 ps of setup at SS, and the hold margin and port hold
# uncertainty of the routed round at FF. At 10 ps the repair left paths under
# its margin and was taken back whole, and at 20 ps it recovered the most
# area (run r25).
set recover_percent 100
set recover_setup_margin 20.0                   ;# ps
set recover_hold_margin 5.0

# DERIVED PART
# A part that runs these stages with other macros names its settings here,
# and they are read last.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
