source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl

# Master and location of every cell, by name.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Wire length of every routed signal net, by name.
proc wire_snapshot {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [$wire getLength]
    }
  }
  return $wires
}

# Cells and macros without taps and fill, their area, and the utilization of
# the core with taps counted.
proc cell_figures {} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $::tap_master} {
      set tap_area [expr {$tap_area + $size}]
    } elseif {[$master getName] ni $::fill_cells} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set units [$block getDefUnits]
  set utilization [expr {100.0 * ($area + $tap_area) / (double([$core dx]) * [$core dy])}]
  return [list $count [expr {$area / $units / $units}] $utilization]
}

load_stage 7_route $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_wire_rc -clock -layer $clock_estimate_layer

# PORT BUDGETS
# The reference pins are chosen on placement estimates, as in the routing
# stage, so that the round starts from the budgets that stage repaired to.
estimate_parasitics -placement
read_constraints_after_tree

# EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules_file
write_spef $build_dir/8_eco_start.spef
read_spef $build_dir/8_eco_start.spef
set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
set figures_before [cell_figures]

# HOLD AND LIMITS
global_route -start_incremental
set port_clock_pins [get_pins [port_register_clock_pins]]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $port_hold_uncertainty $port_clock_pins
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $port_clock_pins
}

set limit_violations [list \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
if {[tcl::mathop::+ {*}[dict values $limit_violations]] > 0} {
  repair_design -slew_margin $slew_margin
}

# NAMED EDITS
set edit_counts {}
foreach edit $eco_edits {
  set count [llength [$block getInsts]]
  source $flow_dir/fxe/eco/$edit.tcl
  dict set edit_counts $edit [expr {[llength [$block getInsts]] - $count}]
}

# LEGALIZE NEW CELLS
# Cells that stood before the round with the same master are locked, so that
# only new and resized cells move and the wires of the rest stay valid.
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

# Hold repair can shift a neighbour of a new buffer by a site or two, and the
# nets of that cell keep wires that miss its pins. Those wires are removed, so
# that the router wires the nets again.
set moved_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set moved_nets [$net getName] $net
    }
  }
}
dict for {name net} $moved_nets {
  odb::dbWire_destroy [$net getWire]
}

# INCREMENTAL ROUTE
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 \
        && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -top_routing_layer $top_signal_layer
set markers [count_route_markers $build_dir/reports/8_eco_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/8_eco_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/8_eco_failed.odb
  error "$markers routing violations and $antennas antenna violations left, in $build_dir/reports"
}

# The router's patches are lost in extraction, so the database is saved first.
save_stage 8_eco

# CHANGES
set cells_after [cell_snapshot]
set wires_after [wire_snapshot]
set added {}
set resized {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr added [lindex $cell 0]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set new_nets 0
set rerouted_nets 0
dict for {name length} $wires_after {
  if {![dict exists $wires_before $name]} {
    incr new_nets
  } elseif {[dict get $wires_before $name] != $length} {
    incr rerouted_nets
  }
}

# REPORTS
extract_parasitics -ext_model_file $rc_rules_file
write_spef $build_dir/8_eco.spef
read_spef $build_dir/8_eco.spef
file delete $build_dir/reports/8_eco_clock_latency.rpt
foreach scene $timing_corners {
  report_clock_latency -scenes $scene >> $build_dir/reports/8_eco_clock_latency.rpt
}
report_clock_skew > $build_dir/reports/8_eco_clock_skew.rpt
report_clock_skew -hold >> $build_dir/reports/8_eco_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/8_eco_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/reports/8_eco_timing.rpt
report_wns > $build_dir/reports/8_eco_wns.rpt
report_tns >> $build_dir/reports/8_eco_wns.rpt
report_wns -min >> $build_dir/reports/8_eco_wns.rpt
report_tns -min >> $build_dir/reports/8_eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_eco_limits.rpt

set report [open $build_dir/reports/8_eco.rpt w]
puts $report "cells added        [tcl::mathop::+ 0 {*}[dict values $added]]"
dict for {master count} $added {
  puts $report [format "  %-28s %d" $master $count]
}
puts $report "cells resized      [llength $resized]"
puts $report "cells removed      [llength $removed]"
puts $report "cells moved, nets  [dict size $moved_nets] nets unwired"
dict for {edit count} $edit_counts {
  puts $report "edit $edit          $count cells added"
}
puts $report "limit violations   $limit_violations (before repair_design)"
puts $report "nets to route      $unrouted"
puts $report "nets wired anew    $new_nets"
puts $report "nets rerouted      $rerouted_nets"
puts $report "router violations  $markers"
puts $report "antenna violations $antennas"
foreach label {before after} figures [list $figures_before [cell_figures]] {
  puts $report [format "%-6s cells %d, area %.1f um2 with macros, utilization %.2f%%" $label {*}$figures]
}
foreach mode {func shift} {
  set_mode $mode
  foreach corner $timing_corners {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach {check label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0]
      puts $report [format "%-5s %-3s %-5s WNS %7.1f ps  %s" $mode $corner $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
