source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl

set input_stage [expr {[info exists ::env(ECO_REPAIR_INPUT)] ? $::env(ECO_REPAIR_INPUT) : "e2_spares"}]
load_stage $input_stage $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports
set cells_before [cell_snapshot]
global_route -start_incremental
mark_unrouted_dirty

# TIMING
# New nets are short and have no wires yet, so all nets are timed on
# placement estimates here. The route stage reports the extracted figures.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
read_constraints_after_tree

# ENDPOINTS OF THE CHANGE
# Register inputs of new registers, and those of old registers that a new
# cell drives: the changed D inputs and the scan links around new flops.
set base_cells [read_base_cells $build_dir/base_cells.txt]
set endpoints [change_endpoints $base_cells]
puts "endpoints of the change: [llength $endpoints]"

# HOLD
# Each endpoint below the margin in any mode gets delay buffers at its pin,
# one at a time, so that no other path is touched.
set hold_buffers 0
foreach pin_name $endpoints {
  for {set round 0} {$round < $eco_hold_buffers_max} {incr round} {
    set slack [endpoint_slack $pin_name min]
    if {$slack >= $eco_repair_hold_margin} {
      break
    }
    set pin [get_pins $pin_name]
    set location [pin_location $pin_name]
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins $pin -location $location \
      -buffer_name eco1_hold -net_name eco1_hold_net
    incr hold_buffers
  }
}

# LEGALIZE NEW CELLS
legalize_new_cells $cells_before
check_placement -verbose
connect_supplies
set touched [nets_of_new_cells $cells_before]
unwire_nets $touched
global_route -end_incremental
save_stage e3_repair

# PLACEMENT VIEW
# The floorplan check reads placement alone, as it does at the release 1.0
# placement stage, so a copy of the DEF goes without wires.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $build_dir/e3_placement.def

# REPORT
set report [open $build_dir/reports/e3_repair.rpt w]
puts $report "endpoints of the change  [llength $endpoints]"
puts $report "hold buffers added       $hold_buffers"
puts $report [format "%-58s %9s %9s" endpoint "setup ps" "hold ps"]
set worst_setup {}
set worst_hold {}
foreach pin_name $endpoints {
  set setup [endpoint_slack $pin_name max]
  set hold [endpoint_slack $pin_name min]
  puts $report [format "%-58s %9.1f %9.1f" $pin_name $setup $hold]
}
close $report
set stream [open $build_dir/reports/e3_repair.rpt]
puts [read $stream]
close $stream
foreach pin_name $endpoints {
  if {[endpoint_slack $pin_name max] < $eco_repair_setup_margin} {
    error "setup at $pin_name is under the margin of $eco_repair_setup_margin ps"
  }
}
