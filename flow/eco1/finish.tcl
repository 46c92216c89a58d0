source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl

load_stage e4_route
set block [ord::get_db_block]
file mkdir $build_dir/reports

# FILL
filler_placement $fill_cells
connect_supplies

# CHECKS
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
  error "ports without a buffer: [lmap port $unbuffered {$port getName}]"
}
set ::clock_tree_built 1
read_sdc $sdc_file
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/final_unconstrained.rpt
set unconstrained [count_unconstrained $build_dir/reports/final_unconstrained.rpt]
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints, listed in $build_dir/reports/final_unconstrained.rpt"
}
report_vt_mix $build_dir/reports/final_vt.rpt

save_stage final
report_design_area

# CHANGES AGAINST RELEASE 1.0
# Cells of the release 1.0 database without fill, against the final cells
# without fill.
set base_cells [read_base_cells $build_dir/base_cells.txt]
set added {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    dict incr added $master
  } elseif {[dict get $base_cells $name] ne $master} {
    lappend resized $name
  }
  dict set kept $name 1
}
set removed {}
foreach name [dict keys $base_cells] {
  if {![dict exists $kept $name]} {
    lappend removed $name
  }
}
set report [open $build_dir/reports/eco1_changes.rpt w]
puts $report "cells added    [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
  puts $report [format "  %-28s %d" $master [dict get $added $master]]
}
puts $report "cells removed  [llength $removed]"
foreach name $removed {
  puts $report "  $name"
}
puts $report "cells resized  [llength $resized]"
close $report
