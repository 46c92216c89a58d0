source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/geometry.tcl
source $flow_dir/lib/reports.tcl

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Master name without its threshold flavor, which keeps the footprint.
proc footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [area_um2 $area]
}

# Worst setup at SS and hold at FF over both modes, in ps.
proc worst_slacks {} {
  set setup {}
  set hold {}
  foreach mode {func shift} {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : "shift_"}]
    set path [lindex [find_timing_paths -path_delay max -scenes ${prefix}SS -sort_by_slack] 0]
    lappend setup [get_property $path slack]
    set path [lindex [find_timing_paths -path_delay min -scenes ${prefix}FF -sort_by_slack] 0]
    lappend hold [get_property $path slack]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

load_stage 8_eco $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_wire_rc -clock -layer $clock_estimate_layer

# PORT BUDGETS
estimate_parasitics -placement
read_constraints_after_tree

# EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules_file
write_spef $build_dir/9_recover_start.spef
read_spef $build_dir/9_recover_start.spef
set cells_before [cell_snapshot]
set area_before [standard_cell_area]
set slvt_before [report_vt_mix $build_dir/reports/9_recover_vt_before.rpt]
lassign [worst_slacks] setup_before hold_before

# RECOVERY
# Cells on paths with slack are made smaller and SLVT cells take their LVT
# twin, while setup keeps its margin. No cell moves, so the wires of every
# cell that keeps its footprint stay valid.
global_route -start_incremental
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin -skip_cell_moves

# HOLD AFTER RECOVERY
# The port paths keep their own hold uncertainty, as in the routed round.
set port_clock_pins [get_pins [port_register_clock_pins]]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $port_hold_uncertainty $port_clock_pins
}
repair_timing -hold -hold_margin $recover_hold_margin -skip_cell_moves
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $port_clock_pins
}

# LEGALIZE CHANGED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED CELLS
# A cell that changed footprint, moved or is new has pins where no wire
# ends, so its nets lose their wires and are routed again.
set resized 0
set swapped 0
set added 0
set unwired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] old_master old_location
    if {$old_master eq $master && $old_location eq [$inst getLocation]} {
      continue
    }
    if {[footprint $old_master] eq [footprint $master] && $old_location eq [$inst getLocation]} {
      incr swapped
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set unwired [$net getName] $net
    }
  }
}
dict for {name net} $unwired {
  odb::dbWire_destroy [$net getWire]
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# INCREMENTAL ROUTE
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_recover_drc.rpt -top_routing_layer $top_signal_layer
set markers [count_route_markers $build_dir/reports/9_recover_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/9_recover_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/9_recover_failed.odb
  error "$markers routing violations and $antennas antenna violations left, in $build_dir/reports"
}

# The router's patches are lost in extraction, so the database is saved first.
save_stage 9_recover

# CHECKS
extract_parasitics -ext_model_file $rc_rules_file
write_spef $build_dir/9_recover.spef
read_spef $build_dir/9_recover.spef
lassign [worst_slacks] setup_after hold_after
set slvt_after [report_vt_mix $build_dir/reports/9_recover_vt.rpt]

set report [open $build_dir/reports/9_recover.rpt w]
puts $report [format "standard-cell area  %.1f um2 before, %.1f um2 after" $area_before [standard_cell_area]]
puts $report [format "SLVT share          %.1f%% before, %.1f%% after" $slvt_before $slvt_after]
puts $report "cells resized       $resized"
puts $report "cells swapped to another threshold flavor  $swapped"
puts $report "cells added         $added"
puts $report "cells removed       $removed"
puts $report "nets routed again   [dict size $unwired]"
puts $report [format "worst setup at SS   %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts $report [format "worst hold at FF    %.1f ps before, %.1f ps after" $hold_before $hold_after]
close $report
set stream [open $build_dir/reports/9_recover.rpt]
puts [read $stream]
close $stream

report_checks -path_delay max -group_path_count 5 > $build_dir/reports/9_recover_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reports/9_recover_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/9_recover_limits.rpt
source scripts/report_stage_slack.tcl
report_stage_slack $build_dir/reports/9_recover_stage_slack.rpt
if {$setup_after < 0 || $hold_after < 0} {
  error [format "recovery left setup at %.1f ps and hold at %.1f ps" $setup_after $hold_after]
}
