source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl
source $flow_dir/eco2/eco2_lib.tcl

load_stage p2_route $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports

# CHECKS
# Fill stays as release 1.1 placed it, so no filler step runs here.
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/final_unconstrained.rpt
set unconstrained [count_unconstrained $build_dir/reports/final_unconstrained.rpt]
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, listed in $build_dir/reports/final_unconstrained.rpt"
}
save_stage final

# TIMING AFTER
source $build_dir/spare_patch.tcl
read_constraints_after_tree
set registers [lmap entry $spare_patch {lindex $entry 0}]
set slacks_after [register_slacks $registers $build_dir/final.spef]
set failed {}
dict for {name slack} $slacks_after {
  lassign $slack setup hold
  if {$setup < $eco2_setup_margin || $hold < $eco2_hold_margin} {
    lappend failed "[string map {\\ {}} $name] setup $setup hold $hold"
  }
}

# CHANGES AGAINST RELEASE 1.1
set base_cells [read_cell_snapshot $build_dir/base_cells.txt]
set added {}
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend changed $name
  }
  dict set kept $name 1
}
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $kept $name] ? [continue] : $name}}]
set report [open $build_dir/reports/eco2_changes.rpt w]
puts $report "cells added                 [llength $added]"
puts $report "cells removed               [llength $removed]"
puts $report "cells moved, turned or resized [llength $changed]"
foreach name [lrange [concat $added $removed $changed] 0 19] {
  puts $report "  $name"
}
puts $report "patched registers, worst slack over modes and corners (ps)"
dict for {name slack} $slacks_after {
  puts $report [format "  %-44s setup %7.1f  hold %6.1f" [string map {\\ {}} $name] {*}$slack]
}
puts $report "worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps, all modes and corners"
close $report

# PLACEMENT VIEW
# The floorplan check reads placement alone, as at the release 1.0 placement
# stage, so a copy of the DEF goes without wires and fill. The saved
# database keeps both.
remove_fillers
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $build_dir/placement.def

if {[llength $added] + [llength $removed] + [llength $changed] > 0} {
  error "the base layers changed, in $build_dir/reports/eco2_changes.rpt"
}
if {[llength $failed] > 0} {
  error "patched registers below the margins: $failed"
}
