source [file dirname [info script]]/../lp/setup.tcl

# PATHS
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/l4/pnr"}]
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/l4/synth/fxe.v"}]

# OUTLINE
# The core keeps release 1.2's height, so that the band between the pairs,
# the lane regions in it and the pitch of the 133 pins on each side edge stay
# as in the five-lane parts. The width would give 56% for the routed cell
# area of the first four-lane layout (run r31), but that needs a die of
# 19,807 um2, so the die's ceiling of 19,600 um2 sets the width and
# utilization rises to about 56.6%. The outline is frozen from here on.
set bank_count 8
set core_rows 497                               ;# 134.19 um, release 1.2's core
set cell_area_estimate 4719.0                   ;# routed, run r31
set tap_area_estimate 84.5
set die_area_limit 19600.0
set outline_frozen 1
set used_area [expr {$cell_area_estimate + $tap_area_estimate + $bank_count * $bank_width * $bank_height}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($used_area / ($utilization_target / 100.0) / $core_height / $site_width))}]
set die_sites [expr {int(floor(($die_area_limit / ($core_height + 2 * $core_space) - 2 * $core_space) / $site_width))}]
set core_sites [expr {min($core_sites, $die_sites)}]
set core_width [expr {$core_sites * $site_width}]

# PINS
# Every signal pin keeps its edge, layer, shape and order along the edge from
# the routed release 1.2 database, spread evenly over the stretch of the new
# edge that its side may use.
set base_def [expr {[info exists ::env(LP_BASE_DEF)] ? $::env(LP_BASE_DEF) : "build/eco2/pnr/final.def"}]
