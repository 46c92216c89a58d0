source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eco1/eco_lib.tcl

set input_stage [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "e3_repair"}]
load_stage $input_stage $timing_corners
set block [ord::get_db_block]
file mkdir $build_dir/reports

# INCREMENTAL DETAILED ROUTE
# The edit stages left the changed nets without wires and with new global
# routes, so the router wires those and keeps the rest.
set unrouted [unrouted_nets]
puts "nets to route: [llength $unrouted]"
detailed_route -output_drc $build_dir/reports/e4_route_drc.rpt -top_routing_layer $top_signal_layer
set markers [count_route_markers $build_dir/reports/e4_route_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/e4_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/e4_route_failed.odb
  error "$markers routing violations and $antennas antenna violations left, in $build_dir/reports"
}
set left [unrouted_nets]
if {[llength $left] > 0} {
  error "[llength $left] nets are still without wires: [lrange $left 0 9]"
}
save_stage e4_route
